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
# M5 straps would stop at every tile, whose M5 is closed, so the rails go straight up to M7. Each
# stack's pads on M3 to M6 were as wide as the 0.544 um strap, so under each strap the vertical M3
# and M5 tracks met a pad at every rail: about a fifth of M3 in the spine, and the detailed route left
# 430 M3 shorts against VDD and VSS beside the store's SRAMs (run 013). STACK_COLUMNS caps the cuts
# across a strap. Each stack feeds a few to some tens of microamperes, so three cuts a level add well
# under a millivolt against the M1 and M2 rails' 28 ohm/um.
set stack_args {}
if {[env_list STACK_COLUMNS] ne ""} {
  set stack_args [list -max_columns $::env(STACK_COLUMNS)]
}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $v6_pitch {*}$stack_args

define_pdn_grid -name tile -voltage_domains CORE -macro -cells malambo_tile -halo {0 0 0 0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch $v6_pitch

# The grid leaves out the core's stacks inside a macro grid's halo. With 1 um above and below each
# store SRAM, the rails of the rows next to its lower and upper edges, which the placement halo
# (MACRO_HALO, 0.54 um there) leaves open to cells, had no stack along the SRAM's whole width and were
# fed over up to 25 um of M1 and M2 rail: the top's IR drop peaked there (VDD 5.21% at (189.6, 330.8),
# VSS 1.75% at (190.4, 181.4), below store/bank[1] and bank[3], run 013). The grid's halo is now the
# placement halo, less 20 nm: a rail that lies on the halo's edge, as the VSS rail at y 374.22 um
# above store/bank[0] and bank[1] does (373.68 + 0.54), reaches 9 nm into a halo of the full width,
# and the grid then left that rail without a stack over both SRAMs' width, fed only at x 144.2 and
# 165.8 um, 25.5 um from its east end: sign-off's VSS drop outside the tiles, 1.127% (run 023)
lassign $::env(MACRO_HALO) halo_x halo_y
set halo_y [expr {$halo_y - 0.02}]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MACROS) \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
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
