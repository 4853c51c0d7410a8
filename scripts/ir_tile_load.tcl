# Static IR drop of the top with each hardened tile's current spread along its supply straps.
#
# The tile's abstract has one M6 pin shape for each supply strap, 132 um long, fed by the top's V6 vias
# every 5.4 um. A static solver that takes a macro's power at the centre of each pin shape draws all of
# a strap's current through the one M6 segment between its centre and the nearest via, which measures
# that segment rather than the grid (run 022). This check splits each of the tile's M6 supply shapes
# into pieces of SEGMENT_UM, so the tile's power enters the grid evenly along its straps, as the
# tile's cells draw it through their M5 straps. The top's own cells take the power of POWER_TSV, a
# table of instance and watts (the power report of a sign-off run, power/instances.tsv), or without it
# what OpenSTA gives them with its default activity. With SEGMENT_UM=0 the shapes stay whole: the model of the sign-off
# command, and the case on which this check is seen to fail. The verdict is the worst drop at the
# tiles' nodes against LIMIT_PCT; the top's own cells are left to sign-off's ir check, and the worst
# node elsewhere is printed for information (run 022: it differs from sign-off's, cause not found).
#
# The SRAMs' Liberty views carry no usable power, so each SRAM master takes the estimate of the top's
# limits file ([power] macro_mw) from MACRO_MW, a list of master and milliwatts.
#
# Usage: ODB=... TILE_POWER_MW=... MACRO_MW='fakeram_256x64 1.5' [SEGMENT_UM=0.9] [LIMIT_PCT=1.0] \
#        [POWER_TSV=file] [SUPPLY_V=0.7] [OUT=dir] openroad -no_init -threads 4 -exit scripts/ir_tile_load.tcl
# Needs the flow's environment for the libraries (DESIGN_NAME, SDC_FILE, ...), as flow/scripts do.
# Prints 'ir_tile_load_vdd: PASS|FAIL figure' and the same for VSS, then a summary line; exits 1 on a
# fail or on anything it cannot read ('ir_tile_load: FAIL reason').

proc fail {reason} {
  puts "ir_tile_load: FAIL $reason"
  exit 1
}
foreach name {ODB TILE_POWER_MW MACRO_MW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set segment_um [expr {[info exists ::env(SEGMENT_UM)] ? $::env(SEGMENT_UM) : 0.9}]
set limit_pct [expr {[info exists ::env(LIMIT_PCT)] ? $::env(LIMIT_PCT) : 1.0}]
set supply_v [expr {[info exists ::env(SUPPLY_V)] ? $::env(SUPPLY_V) : 0.7}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "."}]
set tile_w [expr {$::env(TILE_POWER_MW) / 1000.0}]
file mkdir $out

set ::clock_tree_built 1
source [file dirname [info script]]/../flow/scripts/common.tcl
if {[catch {load_design $::env(ODB)} message]} {
  fail "cannot read $::env(ODB): $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]

# The tiles, and their supply shapes on M6, split along their length
set tiles [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "malambo_tile" ? $inst : [continue]}}]
if {[llength $tiles] != 4} {
  fail "[llength $tiles] instances of malambo_tile in the database, not 4"
}
set master [[lindex $tiles 0] getMaster]
set whole 0
set pieces 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set long {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $m6} {
        lappend long [list $mpin $box]
      }
    }
  }
  if {![llength $long]} {
    fail "[$mterm getName] of malambo_tile has no M6 shape"
  }
  incr whole [llength $long]
  if {$segment_um <= 0} {
    continue
  }
  set step [expr {round($segment_um * $dbu)}]
  foreach entry $long {
    lassign $entry mpin box
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    odb::dbBox_destroy $box
    for {set x $x0} {$x < $x1} {incr x $step} {
      set piece [odb::dbMPin_create $mterm]
      odb::dbBox_create $piece $m6 $x $y0 [expr {min($x + $step, $x1)}] $y1
      incr pieces
    }
  }
}
puts "ir_tile_load: $whole M6 supply shapes of malambo_tile, [expr {$segment_um > 0 ? "split into $pieces pieces of $segment_um um" : "kept whole"}]"

# Power: the tiles' from their own sign-off, the top's cells' from OpenSTA
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $supply_v
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}
foreach tile $tiles {
  psm::set_inst_power $tile [sta::cmd_scene] $tile_w
}
set listed 0
set table_w [dict create]
if {[info exists ::env(POWER_TSV)] && $::env(POWER_TSV) ne ""} {
  set by_name [dict create]
  foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
  }
  if {[catch {open $::env(POWER_TSV)} channel]} {
    fail "cannot read POWER_TSV: $channel"
  }
  set head [split [gets $channel] \t]
  set column [lsearch -exact $head total_w]
  if {[lindex $head 0] ne "instance" || $column < 0} {
    fail "$::env(POWER_TSV): no instance and total_w columns"
  }
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    set watts [lindex $fields $column]
    if {[llength $fields] != [llength $head] || ![string is double -strict $watts]} {
      fail "$::env(POWER_TSV): unparsed line '$line'"
    }
    set name [lindex $fields 0]
    if {![dict exists $by_name $name]} {
      fail "$::env(POWER_TSV): instance $name is not in the database"
    }
    set inst [dict get $by_name $name]
    dict set table_w $inst $watts
    if {[[$inst getMaster] getName] ne "malambo_tile"} {
      psm::set_inst_power $inst [sta::cmd_scene] $watts
      incr listed
    }
  }
  close $channel
  if {$listed == 0} {
    fail "$::env(POWER_TSV) lists no instance"
  }
}
set macro_mw [dict create {*}$::env(MACRO_MW)]
set macros 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $macro_mw $name]} {
    set watts [expr {[dict get $macro_mw $name] / 1000.0 + ([dict exists $table_w $inst] ? [dict get $table_w $inst] : 0.0)}]
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    incr macros
  } elseif {[[$inst getMaster] isBlock] && $name ne "malambo_tile"} {
    fail "macro $name has no power in MACRO_MW"
  }
}
puts "ir_tile_load: 4 tiles at $::env(TILE_POWER_MW) mW, $macros SRAMs from MACRO_MW, [expr {$listed ? "$listed instances from POWER_TSV" : "the other instances from OpenSTA"}]"
set tile_names [lmap tile $tiles {$tile getName}]

set status PASS
foreach net {VDD VSS} {
  set file $out/ir_tile_load.$net.csv
  if {[catch {analyze_power_grid -net $net -source_type FULL -voltage_file $file} message]} {
    fail "analysis of $net: $message"
  }
  if {![file readable $file]} {
    fail "no voltage file for $net"
  }
  set channel [open $file]
  gets $channel
  set worst ""
  set per_tile [dict create]
  set lines 0
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      fail "$file: unparsed line '$line'"
    }
    lassign $fields inst terminal layer x y volts
    set drop [expr {$net eq "VDD" ? $supply_v - $volts : $volts}]
    if {$worst eq "" || $drop > [lindex $worst 0]} {
      set worst [list $drop $inst $x $y]
    }
    if {$inst in $tile_names && (![dict exists $per_tile $inst] || $drop > [dict get $per_tile $inst])} {
      dict set per_tile $inst $drop
    }
    incr lines
  }
  close $channel
  if {!$lines} {
    fail "$file has no node"
  }
  if {[dict size $per_tile] != 4} {
    fail "$file has nodes of [dict size $per_tile] of the 4 tiles"
  }
  # The verdict is the tiles' nodes, where the two models differ; the top's own cells are sign-off's
  # figure, and the worst node elsewhere is printed for information only
  set tile_worst [tcl::mathfunc::max {*}[dict values $per_tile]]
  set percent [expr {100.0 * $tile_worst / $supply_v}]
  set tiles_text [join [lmap name [lsort [dict keys $per_tile]] {format "%s %.3f%%" $name [expr {100.0 * [dict get $per_tile $name] / $supply_v}]}] ", "]
  set verdict [expr {$percent <= $limit_pct ? "pass" : "fail"}]
  if {$verdict eq "fail"} {
    set status FAIL
  }
  lassign $worst drop inst x y
  puts [format "ir_tile_load_%s: %s %.3f%% at the tiles' nodes (%s) against %.1f%%; worst node of the whole net %.3f%% (%.1f mV) at %s (%s, %s), for information" \
    [string tolower $net] [string toupper $verdict] $percent $tiles_text $limit_pct [expr {100.0 * $drop / $supply_v}] [expr {1000.0 * $drop}] $inst $x $y]
}
puts "ir_tile_load: $status at the tiles' nodes"
exit [expr {$status eq "PASS" ? 0 : 1}]
