# Global placement with design repair, then the scan chains stitched by flop location

# Placement repairs setup and transitions, which the slow corner bounds. With the fast corner loaded
# as well, the first repair_design of the tile ran more than three times as long.
set ::env(CORNERS) slow
source [file dirname [info script]]/common.tcl
load_design $::env(INPUT)
set block [ord::get_db_block]

# The flow leaves scan_en free, so that its net is buffered and the shift paths are timed. Sign-off
# holds it at 0 in func mode.
unset_case_analysis [get_ports scan_en]

# A tie cell for each constant load, and a buffer at each port
set ties {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)} $master -> level] && $master ni $ties} {
    lappend ties $master
    repair_tie_fanout -separation 0 $master/[string index $level 0]
  }
}
# At the top a port buffer stands at its edge and drives across a tile to the spine, about 140 um
# At the tile an output's buffer drives the wire to its pin at the east edge and the 4 fF outside:
# the smallest buffer left the cfg_rdata outputs up to 180 ps at SS after routing (run 015), so the
# outputs take OUTPUT_PORT_BUFFER and the routed repair sizes them further on extracted parasitics
if {[env_list PORT_BUFFER] ne ""} {
  buffer_ports -buffer_cell $::env(PORT_BUFFER)
} elseif {[env_list OUTPUT_PORT_BUFFER] ne ""} {
  buffer_ports -inputs
  buffer_ports -outputs -buffer_cell $::env(OUTPUT_PORT_BUFFER)
} else {
  buffer_ports
}
if {[env_list FENCE_TO_ROWS] eq "1"} {
  fence_to_rows
}

# The placer's timing-driven mode rebuffers every net at each reweighting and took about 30 minutes
# on the tile, so the nets are buffered once here and the placement is refined from there.
global_placement -routability_driven -density $::env(PLACE_DENSITY)
if {[env_list FENCE_TO_ROWS] eq "1"} {
  puts "global_place: [pull_port_buffers] port buffers level with their pins"
  puts "global_place: [pull_edge_cells] other cells of the edge fences level with their port buffers"
}
estimate_parasitics -placement
if {[env_list CROSSING_BUFFER] ne ""} {
  drive_tile_crossings
  fence_new_cells
  estimate_parasitics -placement
}
repair_design -slew_margin 10 -cap_margin 10
# repair_design leaves its buffers where it made them, over the tiles too, and the incremental
# placement skips a design whose cells are all placed (GPL-0156): in run 010 the legalizer then
# moved 2,686 such cells to the spine's edges and failed on two. With those cells taken off the die,
# the incremental placement diverged (GPL-0304), and the whole global placement again left setup at
# -365 ps (run 011). So each cell outside its fence moves to the nearest place inside it.
fence_new_cells
set outside [move_into_fences]
puts "global_place: $outside cells moved into their fence"
# The legalizer's placement check fails on a fence where rows are missing, so the fence goes once
# the global placement is done; later cells come onto the rows with legalize
remove_fence

# Clock port behind a flop's clock pin, through clock gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell getFirstInput]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Flops in a serpentine over strips of the core, west to east and back, so that a chain is a
# contiguous piece of the die and each hop is short
proc serpentine {flops} {
  set strip [dbu $::env(SCAN_STRIP)]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $strip}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# With SCAN_COLUMNS=1 each chain takes a strip along the spine with an equal share of its flops, from
# south to north. The top's scan pins are on the south edge under the spine, and with strips across it
# chain 7 began 370 um north of its pin, behind a repair buffer at the pin (962 ps of transition at its
# first SI, run 016). Flops at an edge, outside the spine, join the end of the nearest chain.
proc spine_columns {flops count} {
  lassign [spine_span] low high
  set inside {}
  set edges {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    if {$x >= $low && $x <= $high} {
      lappend inside [list $x $y $flop]
    } else {
      lappend edges [list $x $y $flop]
    }
  }
  set inside [lsort -integer -index 0 $inside]
  set total [llength $inside]
  set pieces {}
  for {set k 0} {$k < $count} {incr k} {
    set piece [lrange $inside [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    lappend pieces [lmap item [lsort -integer -index 1 $piece] {lindex $item 2}]
  }
  foreach item [lsort -integer -decreasing -index 1 $edges] {
    set k [expr {[lindex $item 0] < $low ? 0 : $count - 1}]
    lset pieces $k [concat [lindex $pieces $k] [list [lindex $item 2]]]
  }
  return $pieces
}

# A chain runs from whichever of its two ends lies nearer its scan input
proc orient_chain {chain start} {
  set box [$start getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances {}
  foreach flop [list [lindex $chain 0] [lindex $chain end]] {
    lassign [$flop getLocation] flop_x flop_y
    lappend distances [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
  }
  if {[lindex $distances 1] < [lindex $distances 0]} {
    return [lreverse $chain]
  }
  return $chain
}

# First stages of the synchronizers must never drive a scan output
proc move_off_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i > 0 && [string match *first_stage* [[lindex $chain $i] getName]]} {incr i -1} {}
  if {$i == $last} {
    return $chain
  }
  set flop [lindex $chain $i]
  return [linsert [lreplace $chain $i $i] end $flop]
}

# The scan input feeds the first SI and each QN the next SI. The last QN drives the end: the buffer
# of a scan_out port, whose tie goes, or the scan input of the first hardened block.
proc stitch {chain start end} {
  set block [ord::get_db_block]
  if {[$end getObjectType] == $::odb::dbBTermObj} {
    set driver [[$end getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set end [[$driver getInst] findITerm A]
    }
  }
  set old [$end getNet]
  $end disconnect
  remove_dangling_driver $old
  set net [$start getNet]
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $net
    }
  }
  $end connect $net
}

# A port buffer or tie cell left driving nothing, and whatever drove it in turn
proc remove_dangling_driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
    return
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dangling_driver $input
  }
}

# Flops by clock port
set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops [clock_root $inst] $inst
  }
}
set own_chains [dict create {*}[env_list SCAN_CLOCK_CHAINS]]
set core_flops {}
dict for {clock members} $flops {
  if {![dict exists $own_chains $clock]} {
    lappend core_flops {*}$members
  }
}

# Chains 0 to SCAN_CHAINS-1 share the core flops in balanced pieces of the serpentine
set chains [dict create]
set count $::env(SCAN_CHAINS)
if {[env_list SCAN_COLUMNS] eq "1"} {
  set pieces [spine_columns $core_flops $count]
} else {
  set ordered [serpentine $core_flops]
  set total [llength $ordered]
  set pieces {}
  for {set k 0} {$k < $count} {incr k} {
    lappend pieces [lrange $ordered [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
  }
}
for {set k 0} {$k < $count} {incr k} {
  set piece [lindex $pieces $k]
  if {[info exists ::env(SCAN_FIRST_BLOCK)]} {
    set end [[$block findInst $::env(SCAN_FIRST_BLOCK)] findITerm "scan_in\[$k\]"]
  } else {
    set end [$block findBTerm "scan_out\[$k\]"]
  }
  set start [$block findBTerm "scan_in\[$k\]"]
  if {[env_list SCAN_COLUMNS] ne "1"} {
    set piece [orient_chain $piece $start]
  }
  dict set chains $k [list [move_off_end $piece] $start $end]
}

# A clock of its own gets a chain of its own
dict for {clock k} $own_chains {
  set start [$block findBTerm "scan_in\[$k\]"]
  set piece [orient_chain [serpentine [dict get $flops $clock]] $start]
  dict set chains $k [list [move_off_end $piece] $start [$block findBTerm "scan_out\[$k\]"]]
}

set report [open $build_dir/3_gpl.chains.txt w]
puts $report "# chain position instance; every SDFH has only QN, so each hop inverts"
dict for {k chain} $chains {
  lassign $chain members start end
  stitch $members $start $end
  set position 0
  foreach flop $members {
    puts $report "$k [incr position] [$flop getName]"
  }
}
close $report

# buffers from the repairs take their supplies by the rules that the grid stage stored
global_connect
write_db $::env(OUTPUT)
estimate_parasitics -placement
set lengths [lmap {k chain} $chains {llength [lindex $chain 0]}]
report_stage 3_gpl [list "scan chains" [dict size $chains] "chain lengths" [join $lengths " "]]
