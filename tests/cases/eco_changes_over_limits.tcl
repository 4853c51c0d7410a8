# A stand-in for an ECO's database that misses every limit of scripts/eco_changes.tcl: every 14th
# standard cell (7.1%) moved by one site, BUFx24 cells named as hold repair names its buffers until
# they take 12% of the cell area, the first SRAM moved by one site and one VDD shape removed.
# Run as: INPUT=build/malambo_tile/3_gpl.odb OUTPUT=... openroad -no_init -exit tests/cases/eco_changes_over_limits.tcl

read_db $::env(INPUT)
set block [ord::get_db_block]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

set index 0
set area 0
set moved_macro ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {$moved_macro eq ""} {
      $inst setPlacementStatus PLACED
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $site}] $y
      set moved_macro [$inst getName]
    }
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[incr index] % 14 == 0} {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $site}] $y
  }
}

set buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight]}]
set count [expr {int(ceil(0.12 * $area / 0.88 / $buffer_area))}]
set core [$block getCoreArea]
for {set n 0} {$n < $count} {incr n} {
  set inst [odb::dbInst_create $block $buffer hold[expr {900000 + $n}]]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
set vdd [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_destroy [lindex [$vdd getWires] 0]

puts "moved every 14th of $index standard cells and the macro $moved_macro, added $count hold buffers, removed one VDD shape"
write_db $::env(OUTPUT)
