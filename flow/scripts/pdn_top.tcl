# Top power grid: M1/M2 rails, M7 straps as the supply pins, joined to the rails, the tiles' M6 straps
# and the store SRAMs' M4 rails

source [file dirname [info script]]/common.tcl
load_design $::env(INPUT)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# pdngen puts the V6 cuts of a via array 34 nm apart, and the DRC deck asks for 45 nm
set v6_pitch 0.078

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch $::env(M7_STRAP_PITCH) \
  -offset [expr {$::env(M7_STRAP_PITCH) / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
# M5 straps would stop at every tile, whose M5 is closed, so the rails go straight up to M7
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $v6_pitch

define_pdn_grid -name tile -voltage_domains CORE -macro -cells malambo_tile -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch $v6_pitch

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MACROS) -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M7} -cut_pitch $v6_pitch

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# Standard cells in the spine, and port buffers along the west and east edges. The channels between
# the tiles carry the buses that cross to the edges; logic placed there pulled the stream and AXI4-Lite
# wiring into the channel between the west tiles, which overflowed at global route (run 007). So the
# rows that run across a channel between the tiles, or along the die's north and south edges, go now,
# after the grid's check, which needs them (a row cut to the spine's width got no supply vias); their
# rails stay in the grid. The rows beside the tiles at the die's west and east edges stay for the
# port buffers, and global placement fences every other cell into the spine (fence_to_rows).
set block [ord::get_db_block]
lassign [spine_span] spine_low spine_high
foreach row [$block getRows] {
  set box [$row getBBox]
  if {([$box xMin] < $spine_low && [$box xMax] > $spine_low) ||
      ([$box xMin] < $spine_high && [$box xMax] > $spine_high)} {
    odb::dbRow_destroy $row
  }
}
remove_unrowed_taps

write_db $::env(OUTPUT)
report_stage 3_pdn
