# Tile power grid: M1/M2 rails, M5 straps over rows and macros, M6 straps as the supply pins

source [file dirname [info script]]/common.tcl
load_design $::env(INPUT)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(M5_STRAP_PITCH) -offset 0.300
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM supply pins are M4 rails under the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MACROS) -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# M6 straps on the tile's own tracks, as the supply pins. The floorplan closes two of every three M6
# tracks and leaves the third free for the top's wires across the tile. A pair of 0.288 um straps with
# its spacing covered 13 tracks, four of them free ones (48 of the 1,326 free tracks of run 015), so
# each strap is now one minimum-width wire on a closed track: VDD and VSS on the two closed tracks
# between two free ones, which keeps the LEF's 0.032 um spacing on both sides. The pairs come every
# M6_STRAP_PITCH um (a whole number of three-track groups), so that the current from the top's M7
# straps meets an M5 strap within a few microns anywhere, the frame buffer's channels included (IR
# drop at the SRAM clock buffers there, run 015). At 2.304 um the global router took the straps'
# tracks out of so much M6 capacity over the frame buffer that an SRAM clock net went round it and
# held its SRAMs 132 ps short at FF (a trial of run 017); at 4.608 um the path holds. pdngen
# builds no via from a 0.12 um M5 strap to a 0.032 um M6 wire (its generated rules fit a 0.288 um M6
# strap or a 0.024 um M5 wire, and it rejects the kit's VIA56 on the M6 end-of-line enclosure), so
# the straps, their one-cut VIA56 at each M5 strap of the same net, and the pins are made here. The
# last pair stays 0.5 um inside the core, where the M5 straps still reach.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set via56 [$tech findVia VIA56]
set m6_pitch [$m6 getPitch]
set half [expr {[$m6 getWidth] / 2}]
set group [expr {3 * $m6_pitch}]
set pitch [dbu $::env(M6_STRAP_PITCH)]
if {$pitch % $group} {
  error "pdn: M6_STRAP_PITCH $::env(M6_STRAP_PITCH) is not a multiple of [um $group] um"
}
set closed [lsort -integer [[$block findTrackGrid $m6] getGridY]]
# the lower track of a closed pair
set first [lindex $closed 0]
if {[lindex $closed 1] - $first != $m6_pitch} {
  set first [lindex $closed 1]
}
set die [$block getDieArea]
set core [$block getCoreArea]
# the first pair half a pitch above the core's lower edge, the last below its upper edge
set first [expr {$first + $group * (([$core yMin] + $pitch / 2 - $first) / $group)}]
set straps 0
set cuts 0
foreach name {VDD VSS} offset [list 0 $m6_pitch] {
  set net [$block findNet $name]
  set swire [lindex [$net getSWires] 0]
  set m5_boxes {}
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m5} {
      lappend m5_boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  for {set y [expr {$first + $offset}]} {$y + [dbu 0.5] <= [$core yMax]} {incr y $pitch} {
    odb::dbSBox_create $swire $m6 [$die xMin] [expr {$y - $half}] [$die xMax] [expr {$y + $half}] STRIPE
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m6 [$die xMin] [expr {$y - $half}] [$die xMax] [expr {$y + $half}]
    $bpin setPlacementStatus FIRM
    incr straps
    # the via's M5 pad reaches 27 nm above and below the track
    foreach box $m5_boxes {
      lassign $box x0 x1 y0 y1
      if {$y0 <= $y - 27 && $y1 >= $y + 27} {
        odb::dbSBox_create $swire $via56 [expr {($x0 + $x1) / 2}] $y STRIPE
        incr cuts
      }
    }
  }
}
puts "pdn: $straps M6 straps of [um [$m6 getWidth]] um on closed tracks every $::env(M6_STRAP_PITCH) um a net, $cuts VIA56 cuts to the M5 straps"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT)
report_stage 3_pdn
