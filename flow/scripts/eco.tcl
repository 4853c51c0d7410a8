# Transition and hold repair on the routed database against its extracted parasitics: new buffers
# legalized with every other cell locked, the touched nets rerouted, then fill and the views again.
# The result is the final database of its own folder, beside the one it started from.

set ::clock_tree_built 1
source [file dirname [info script]]/common.tcl
load_design $::env(INPUT)
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

remove_fillers
global_route -start_incremental

# Transition misses that global-route repair left, and those that extraction shows
repair_design -slew_margin 5 -cap_margin 5
foreach clock [env_list HOLD_UNREPAIRED_CLOCKS] {
  set_false_path -hold -to [get_clocks $clock]
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 2
repair_timing -setup -sequence "sizeup,swap,buffer" -max_passes 50

# Only the new buffers move
set added {}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend added $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The nets of the new buffers lose their old wires and are routed again
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# A new buffer can take the access points of its neighbours' pins, and the router then stops on
# them (DRT-1231), so the nets of the cells beside each new buffer are routed again too
set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
foreach inst $added {
  set box [$inst getBBox]
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry low high neighbour
    if {$high >= [$box xMin] - $reach && $low <= [$box xMax] + $reach} {
      foreach iterm [$neighbour getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $added] cells added, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $build_dir/6_final.drc
check_antennas -report_file $build_dir/6_final.antenna.rpt

filler_placement [concat {*}[lmap name {FILLER FILLERxp5} {lmap vt {L R SL} {format %s_ASAP7_75t_%s $name $vt}}]]
global_connect
check_placement -verbose
write_db $::env(OUTPUT)

# Views
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
