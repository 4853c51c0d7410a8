# Clock tree: a buffer at each clock port, the tree builder's register and SRAM trees, clock gate
# branches balanced against the free registers, the SRAM trees moved ahead of their input registers,
# then setup and hold repair with the SDC read again

source [file dirname [info script]]/common.tcl
load_design $::env(INPUT)
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set sram_lead $::env(SRAM_CLOCK_LEAD)

# Clock port buffers
# Each clock port drives one strong buffer at its pin, since the wire from the pin to the tree's
# root left 254 ps of transition at the root behind the outside driver.
set port_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    set buffer [odb::dbInst_create $block $port_buffer "clock_port_buffer_[$bterm getName]"]
    set buffered [odb::dbNet_create $block "[$bterm getName]_buffered"]
    $buffered setSigType CLOCK
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# Hardened blocks' clock pins off the tree
# The tree builder balanced a block's pin against the top's registers and put 19 delay buffers in
# front of it, so the blocks' registers arrived 800 ps after the top's. Each block gets its clock
# from the root instead, and the top's tree is delayed to meet the block's own insertion delay.
set block_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $::env(SRAM_MACROS)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend block_pins [list $iterm $net]
      $iterm disconnect
    }
  }
}
puts "clock_tree: [llength $block_pins] block clock pins taken off the tree"

# Clock gates
# The RTL's ICGx1 left 105 to 141 ps on the wire to its tree's root at SS (run 011), so every gate
# takes the x4 drive before the tree is built.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
  }
}

# Register and SRAM trees
set clock_buffers [lmap drive {4 6f 8 12f 16f} {format BUFx%s_ASAP7_75t_L $drive}]
estimate_parasitics -placement
# At the top the tree builder's latency balancing put 20 delay buffers ahead of the register tree and
# still clocked the axil_clk gate's registers 435 ps after the others; CTS_ARGS can turn it off,
# and the balancing below then places the gates and SRAMs.
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets {*}[env_list CTS_ARGS]
set_placement_padding -global -left 0 -right 0
legalize
write_db $build_dir/4_cts.tree.odb

# Clock latency from here on comes from the tree, and the port delays from the mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Clock nets over the transition target
# The tree builder's upper levels drive up to 19 leaf buffers, 60 to 79 ps at SS (run 011). A
# buffered net whose loads see more than CLOCK_NET_SLEW gets a twin of its driver for the half of
# its loads along the wider side, or, with fewer than four loads, a repeater halfway to them. Twins
# sit at the same depth, so the balance below is kept.
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found load_x load_y
    incr x [expr {int($load_x) / [llength $iterms]}]
    incr y [expr {int($load_y) / [llength $iterms]}]
  }
  return [list $x $y]
}

proc split_clock_net {net name} {
  set block [ord::get_db_block]
  set inst [[$net getFirstOutput] getInst]
  set points {}
  foreach iterm [clock_loads $net] {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -real -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set kept [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}]
  set moved [lmap point [lrange $points $half end] {lindex $point 0}]

  set twin [odb::dbInst_create $block [$inst getMaster] "${name}_twin"]
  set twin_net [odb::dbNet_create $block "${name}_twin_out"]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $twin_net
  }
  # a gate's roots stay beside the gate, and a port's buffer at its pin, since the wire from the pin
  # has only the outside driver (a split that moved the top's core_clk buffer 128 um away from its pin
  # left 674 ps on that wire, run 015)
  set input [[$inst findITerm A] getNet]
  set source [$input getFirstOutput]
  if {[$input getBTerms] ne {} ||
      ($source ne "NULL" && [string match ICG* [[[$source getInst] getMaster] getName]])} {
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus PLACED
    return
  }
  foreach cell [list $inst $twin] group [list $kept $moved] {
    $cell setLocation {*}[centre $group]
    $cell setPlacementStatus PLACED
  }
}

proc repeat_clock_net {net name} {
  set block [ord::get_db_block]
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  set loads [clock_loads $net]
  lassign [centre $loads] load_x load_y
  set repeater [odb::dbInst_create $block $::port_buffer "${name}_repeater"]
  set out [odb::dbNet_create $block "${name}_repeater_out"]
  $out setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $out
  $repeater setLocation [expr {int($driver_x + $load_x) / 2}] [expr {int($driver_y + $load_y) / 2}]
  $repeater setPlacementStatus PLACED
}

proc repair_clock_slew {prefix} {
  set changed 0
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set loads [clock_loads $net]
    set worst 0.0
    foreach iterm $loads {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst <= $::env(CLOCK_NET_SLEW)} {
      continue
    }
    if {[llength $loads] >= 4} {
      split_clock_net $net ${prefix}_$changed
    } else {
      repeat_clock_net $net ${prefix}_$changed
    }
    incr changed
  }
  legalize
  estimate_parasitics -placement
  puts "clock_tree: $changed clock nets over $::env(CLOCK_NET_SLEW) ps split or repeated"
  return $changed
}

for {set round 0} {$round < 3} {incr round} {
  if {[repair_clock_slew clock_split_$round] == 0} {
    break
  }
}

# Each gate's roots beside the gate, since the wire from a gate to a root that the tree builder put
# among the registers was 28 to 51 um long
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach iterm [clock_loads [[$inst findITerm GCLK] getNet]] {
    set root [$iterm getInst]
    if {[string match BUF* [[$root getMaster] getName]]} {
      $root setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
      $root setPlacementStatus PLACED
    }
  }
}
legalize
estimate_parasitics -placement

set delay_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Registers below a tree net through buffers, stopping at clock gates
proc tree_sinks {net} {
  set sinks {}
  set front [list $net]
  while {$front ne {}} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          set output [$inst getFirstOutput]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
          lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    set front $next
  }
  return $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

# Tree net that a port drives, up through buffers
proc tree_root {net} {
  while {[$net getBTerms] eq {}} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return {}
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Delay buffers from a pin's net to the pin; an existing chain is taken out first
proc set_delay_chain {iterm root chain length prefix} {
  set block [ord::get_db_block]
  $iterm disconnect
  foreach delay $chain {
    set net [[$delay findITerm Y] getNet]
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
  }
  set chain {}
  set driver_net $root
  lassign [$iterm getAvgXY] found x y
  for {set k 0} {$k < $length} {incr k} {
    set delay [odb::dbInst_create $block $::delay_buffer "${prefix}_delay_$k"]
    [$delay findITerm A] connect $driver_net
    set driver_net [odb::dbNet_create $block "${prefix}_delay_${k}_out"]
    $driver_net setSigType CLOCK
    [$delay findITerm Y] connect $driver_net
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    lappend chain $delay
  }
  $iterm connect $driver_net
  return $chain
}

# Blocks from the root, and the top's tree behind delay buffers until its registers' mean arrival
# meets the blocks' registers: the block pin's arrival plus the insertion delay that its slow view
# states
proc view_insertion {master} {
  set view [open $::env(BLOCK_DIR)/${master}_slow.lib]
  set text [read $view]
  close $view
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
    error "clock_tree: no clock tree path in the slow view of $master"
  }
  return $value
}

set block_clock_pins [dict create]
set root_delays [dict create]
foreach entry $block_pins {
  lassign $entry iterm net
  set inst [$iterm getInst]
  set buffer [odb::dbInst_create $block $port_buffer "block_clock_buffer_[$inst getName]"]
  set buffered [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]"]
  $buffered setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $iterm connect $buffered
  lassign [$iterm getAvgXY] found x y
  set core [$block getCoreArea]
  set x [expr {min(max($x - [$port_buffer getWidth] / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict lappend block_clock_pins $net [list [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
    [view_insertion [[$inst getMaster] getName]] $buffer]
}
legalize
estimate_parasitics -placement

# A trunk from each root to its blocks
# The top's clock pin is on the die's south edge, 230 to 330 um from the tiles' clock pins, and the
# unbuffered wire from its port buffer to the tiles' buffers had 645 ps of transition at them (run
# 013); a split of that net moved the port buffer away from its pin instead (674 ps on the port's own
# wire, at the first clock tree of run 015). The blocks' buffers now hang on a trunk of repeaters, one
# every TRUNK_STEP um on the line from the root's driver to their centre, and the balance below counts
# the trunk's delay.
set trunk_step [expr {[env_list TRUNK_STEP] ne "" ? $::env(TRUNK_STEP) : 50}]
set trunk_heads [dict create]
dict for {net blocks} $block_clock_pins {
  set buffers [lmap entry $blocks {lindex $entry 2}]
  lassign [[$net getFirstOutput] getAvgXY] found x0 y0
  lassign [centre [lmap buffer $buffers {$buffer findITerm A}]] x1 y1
  set count [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / [dbu $trunk_step])}]
  set driver_net $net
  for {set k 1} {$k <= $count} {incr k} {
    set repeater [odb::dbInst_create $block $port_buffer "[$net getName]_trunk_$k"]
    if {$k == 1} {
      dict set trunk_heads $net $repeater
    }
    [$repeater findITerm A] connect $driver_net
    set driver_net [odb::dbNet_create $block "[$net getName]_trunk_${k}_out"]
    $driver_net setSigType CLOCK
    [$repeater findITerm Y] connect $driver_net
    set share [expr {double($k) / ($count + 1)}]
    $repeater setLocation [expr {int($x0 + $share * ($x1 - $x0))}] [expr {int($y0 + $share * ($y1 - $y0))}]
    $repeater setPlacementStatus PLACED
  }
  foreach buffer $buffers {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $driver_net
  }
  puts "clock_tree: [$net getName], $count trunk repeaters to [llength $buffers] block clock buffers"
}
legalize
estimate_parasitics -placement

# The rest of a root net's loads move behind a chain of delay buffers
proc block_registers_mean {blocks} {
  set sum 0.0
  foreach entry $blocks {
    lassign $entry pin insertion
    set sum [expr {$sum + [get_property $pin arrival_max_rise] + $insertion}]
  }
  return [expr {$sum / [llength $blocks]}]
}

dict for {net blocks} $block_clock_pins {
  # the blocks' clock buffers, or the trunk that feeds them, stay on the root net
  if {[dict exists $trunk_heads $net]} {
    set keep [list [dict get $trunk_heads $net]]
  } else {
    set keep [lmap entry $blocks {lindex $entry 2}]
  }
  set moved {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $keep} {
      lappend moved $iterm
    }
  }
  set sinks [tree_sinks $net]
  set early [expr {[block_registers_mean $blocks] - [mean_arrival $sinks]}]
  puts [format "clock_tree: %s, blocks' registers %.1f ps after the top's" [$net getName] $early]
  set tree_net [odb::dbNet_create $block "[$net getName]_tree"]
  $tree_net setSigType CLOCK
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $tree_net
  }
  # the chain stands by the loads it drives, which are the tree builder's root buffers
  set x 0
  set y 0
  foreach iterm $moved {
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x [expr {$load_x / [llength $moved]}]
    incr y [expr {$load_y / [llength $moved]}]
  }
  set chain {}
  set length [expr {max(1, round($early / 20.0))}]
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach delay $chain {
      set out [[$delay findITerm Y] getNet]
      odb::dbInst_destroy $delay
      if {$out ne $tree_net} {
        odb::dbNet_destroy $out
      }
    }
    set chain {}
    set driver_net $net
    for {set k 0} {$k < $length} {incr k} {
      set delay [odb::dbInst_create $block $port_buffer "[$net getName]_tree_delay_$k"]
      [$delay findITerm A] connect $driver_net
      if {$k == $length - 1} {
        set driver_net $tree_net
      } else {
        set driver_net [odb::dbNet_create $block "[$net getName]_tree_delay_${k}_out"]
        $driver_net setSigType CLOCK
      }
      [$delay findITerm Y] connect $driver_net
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      lappend chain $delay
    }
    legalize
    estimate_parasitics -placement
    set early [expr {[block_registers_mean $blocks] - [mean_arrival $sinks]}]
    puts [format "clock_tree: %s, %d delay buffers, blocks' registers %.1f ps after the top's" \
      [$net getName] $length $early]
    set next [expr {max(1, $length + round($early / 20.0))}]
    if {abs($early) <= 10.0 || $next == $length} {
      break
    }
    set length $next
  }
  dict set root_delays [$net getName] [llength $chain]
}

# Gated branches against the free registers of their root
# The tree builder balances the clock gates' branches only coarsely. A gate whose registers arrive
# early gets delay buffers in front of its clock pin, so that the port registers, which sit on
# every branch, stay within 30 ps of their mean, and input hold needs no buffers.
report_wns -digits 1
set gates [dict create]
set targets [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set root [tree_root [$clock_pin getNet]]
  if {$root eq {}} {
    continue
  }
  if {![dict exists $targets $root]} {
    dict set targets $root [mean_arrival [tree_sinks $root]]
  }
  set sinks [tree_sinks [[$inst findITerm GCLK] getNet]]

  # At the top, a gate whose registers arrive late moves up the tree by at least the lateness
  set late [expr {[mean_arrival $sinks] - [dict get $targets $root]}]
  if {[env_list MOVE_LATE_GATES] eq "1" && $late > 8.0} {
    set pin_arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    set net [$clock_pin getNet]
    while {[$net getBTerms] eq {}} {
      set driver [$net getFirstOutput]
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set gain [expr {$pin_arrival - [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]}]
      if {$gain >= $late} {
        break
      }
    }
    $clock_pin disconnect
    $clock_pin connect $net
    puts [format "clock_tree: %s moved up the tree, %.1f ps late" [$inst getName] $late]
  }
  dict set gates [$inst getName] [list $clock_pin [$clock_pin getNet] $sinks [dict get $targets $root] {} 15.0]
}
for {set pass 0} {$pass < 4} {incr pass} {
  set changed 0
  dict for {name entry} $gates {
    lassign $entry clock_pin net sinks target chain step
    set early [expr {$target - [mean_arrival $sinks]}]
    set length [llength $chain]
    set wanted [expr {max(0, $length + round($early / $step))}]
    if {abs($early) > 8.0 && $wanted != $length} {
      set prefix "clock_gate_[lsearch -exact [dict keys $gates] $name]"
      set chain [set_delay_chain $clock_pin $net $chain $wanted $prefix]
      incr changed
    }
    dict set gates $name [list $clock_pin $net $sinks $target $chain $step]
  }
  legalize
  estimate_parasitics -placement
  puts "clock_tree: balance pass $pass, $changed gates changed"
  if {$changed == 0} {
    break
  }
}
set report [open $build_dir/4_cts.gates.rpt w]
puts $report [format "%-48s %8s %8s %6s" "clock gate" "mean" "target" "delays"]
dict for {name entry} $gates {
  lassign $entry clock_pin net sinks target chain
  puts $report [format "%-48s %8.1f %8.1f %6d" $name [mean_arrival $sinks] $target [llength $chain]]
}
close $report
puts [exec cat $build_dir/4_cts.gates.rpt]

# Mean slow-corner arrival at the clock pins of the registers behind a set of pins
proc driver_arrival {pins} {
  set clock_pins {}
  foreach register [get_fanin -to $pins -startpoints_only -only_cells -flat] {
    if {[string match fake* [get_property $register ref_name]]} {
      continue
    }
    foreach pin [get_pins -of_objects $register -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} {
        lappend clock_pins $pin
      }
    }
  }
  if {$clock_pins eq {}} {
    return {}
  }
  set sum 0.0
  foreach pin $clock_pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $clock_pins]}]
}

# A buffer at each SRAM clock pin
# The tree builder's SRAM leaves drove four to six 25 fF clock pins across the frame buffer, 80 to
# 140 ps at SS (run 011). Each pin now gets its own BUFx12f just outside the macro's halo.
set pin_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(SRAM_MACROS)} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $pin_buffer "sram_clock_buffer_$count"]
    set out [odb::dbNet_create $block "sram_clock_buffer_${count}_out"]
    $out setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $iterm connect $out
    lassign [$iterm getAvgXY] found x y
    if {$x - [$box xMin] < [$box xMax] - $x} {
      set x [expr {[$box xMin] - 1500 - [$pin_buffer getWidth]}]
    } else {
      set x [expr {[$box xMax] + 1500}]
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    incr count
  }
}
legalize
estimate_parasitics -placement

# SRAM trees ahead of their input registers
# The SRAMs have 50 ps of hold on every input, so each tree that holds SRAMs alone is started
# earlier than the registers that feed its SRAMs by about the lead: its root buffer moves up the
# tree, and delay buffers in front of it take up any excess. The tree builder puts the clock gates
# on the SRAMs' tree too, and those stay where they are.
proc sram_only {net} {
  set front [list $net]
  while {$front ne {}} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          set output [$inst getFirstOutput]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        } elseif {$master ni $::env(SRAM_MACROS)} {
          return 0
        }
      }
    }
    set front $next
  }
  return 1
}

# A strong buffer beside the driver of a net, between it and an SRAM tree's root; an earlier tap
# of the same root is taken out first
proc set_sram_tap {iterm net tap prefix} {
  set block [ord::get_db_block]
  $iterm disconnect
  if {$tap ne {}} {
    set out [[$tap findITerm Y] getNet]
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $out
  }
  set tap [odb::dbInst_create $block $::port_buffer "${prefix}_tap"]
  set out [odb::dbNet_create $block "${prefix}_tap_out"]
  $out setSigType CLOCK
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $out
  $iterm connect $out
  lassign [[$net getFirstOutput] getAvgXY] found x y
  $tap setLocation [expr {int($x)}] [expr {int($y)}]
  $tap setPlacementStatus PLACED
  return $tap
}

proc group_lead {group} {
  lassign $group clock_pins inputs
  return [expr {[driver_arrival $inputs] - [mean_arrival $clock_pins]}]
}

# SRAM clock pins and inputs by the root of the tree that holds them alone
set sram_groups [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(SRAM_MACROS)} {
    continue
  }
  set clock_pins {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend clock_pins $pin
      set clock_iterm $iterm
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $pin
    }
  }
  set net [$clock_iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "clock_tree: the clock of [$inst getName] has no buffered root"
    }
    set root_input [[$driver getInst] findITerm A]
    if {![sram_only [$root_input getNet]]} {
      break
    }
    set net [$root_input getNet]
  }
  set key [[$root_input getInst] getName]
  if {![dict exists $sram_groups $key]} {
    dict set sram_groups $key [list {} {} $root_input]
  }
  lassign [dict get $sram_groups $key] group_clocks group_inputs
  dict set sram_groups $key [list [concat $group_clocks $clock_pins] [concat $group_inputs $inputs] $root_input]
}

set report [open $build_dir/4_cts.sram.rpt w]
puts $report [format "%-40s %6s %8s %8s %6s" "SRAM tree root" "pins" "before" "lead" "delays"]
set index 0
dict for {key group} $sram_groups {
  lassign $group clock_pins inputs root_input
  set before [group_lead $group]

  # Earlier nets up the tree, each with the arrival at its driver
  set above {}
  set net [$root_input getNet]
  while {[$net getBTerms] eq {}} {
    set driver [$net getFirstOutput]
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    lappend above [list $net [get_property $pin arrival_max_rise]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set root_arrival [get_property [get_pins $key/A] arrival_max_rise]

  set short [expr {$sram_lead - $before}]
  set root_net [$root_input getNet]
  if {$short > 0} {
    foreach entry $above {
      lassign $entry root_net arrival
      if {$root_arrival - $arrival >= $short} {
        break
      }
    }
  }
  if {[env_list SRAM_ROOT_TAP] eq "1" && $short > 0} {
    # At the top the move above counts from the driver of the net that the root joins, and the
    # wire from there to the root left bank[1] 26 ps short of the lead (run 023). The root now
    # hangs on a tap buffer beside that driver, so that the tree net gains no long wire, and it
    # climbs one net at a time, measured after each, until the lead is met.
    set level [lsearch -index 0 -exact $above $root_net]
    set tap {}
    while {1} {
      set tap [set_sram_tap $root_input [lindex $above $level 0] $tap sram_tree_$index]
      estimate_parasitics -placement
      if {[group_lead $group] >= $sram_lead - 8.0 || $level == [llength $above] - 1} {
        break
      }
      incr level
    }
    set root_net [[$tap findITerm Y] getNet]
    set chain {}
  } else {
    set chain [set_delay_chain $root_input $root_net {} 0 sram_tree_$index]
  }
  estimate_parasitics -placement
  for {set pass 0} {$pass < 4} {incr pass} {
    set excess [expr {[group_lead $group] - $sram_lead}]
    set length [expr {max(0, [llength $chain] + round($excess / 15.0))}]
    if {abs($excess) <= 8.0 || $length == [llength $chain]} {
      break
    }
    set chain [set_delay_chain $root_input $root_net $chain $length sram_tree_$index]
    legalize
    estimate_parasitics -placement
  }
  puts $report [format "%-40s %6d %8.1f %8.1f %6d" $key [llength $clock_pins] $before [group_lead $group] \
    [llength $chain]]
  incr index
}

# Leads as built
puts $report ""
puts $report [format "%-70s %8s %8s %8s" "SRAM clock pin" "clock" "drivers" "lead"]
dict for {key group} $sram_groups {
  foreach pin [lindex $group 0] {
    set cell [get_cells -of_objects $pin]
    set arrival [driver_arrival [get_pins -of_objects $cell -filter "direction == input && name !~ *clk*"]]
    set clock [get_property $pin arrival_max_rise]
    puts $report [format "%-70s %8.1f %8.1f %8.1f" [get_full_name $pin] $clock $arrival [expr {$arrival - $clock}]]
  }
}
close $report
puts [exec cat $build_dir/4_cts.sram.rpt]

# The SRAM trees' new roots
for {set round 0} {$round < 2} {incr round} {
  if {[repair_clock_slew sram_split_$round] == 0} {
    break
  }
}
legalize
estimate_parasitics -placement

# Port registers to their clock's mean
# The port budgets count from the mean arrival of all registers of a clock, and the specification
# holds every port register within 30 ps of it. The gate balance above keeps each branch's mean
# there, but single registers still stood 49.1 ps off on the routed tile (run 015) and 48.4 ps at the
# top (merger/res_data[126], run 016). A port register more than PORT_REGISTER_WINDOW ps early gets
# delay buffers in front of its clock pin; one that late moves to the clock net within 30 um whose
# registers arrive nearest the mean, where one is nearer by at least 5 ps. The estimates here are
# placement ones, so the window is kept below the specification's.
source [file dirname [info script]]/port_registers.tcl

# The clock gate or port above a clock net, up through the tree's buffers: a register moves only
# between nets under the same one
proc gate_of {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}
set window [expr {[env_list PORT_REGISTER_WINDOW] ne "" ? $::env(PORT_REGISTER_WINDOW) : 20.0}]
# Delay counted for each buffer of a chain (ps). The top's chain buffers take 21.4 ps each at SS on
# placement estimates, and counted at 15 ps the result registers with three of them stood 22.7 to
# 44.7 ps behind the mean by the end of this stage (run 021).
set chain_step [expr {[env_list PORT_CHAIN_BUFFER_PS] ne "" ? $::env(PORT_CHAIN_BUFFER_PS) : 15.0}]
set means [clock_means]
# clock nets with register loads, by driver location
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
        ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks]} {
    lassign [[$net getFirstOutput] getAvgXY] found net_x net_y
    lappend leaf_nets [list $net $net_x $net_y $sinks [gate_of $net]]
  }
}
proc sinks_mean {sinks} {
  set pins {}
  foreach iterm $sinks {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return [mean_arrival $pins]
}
set early 0
set late 0
set moved 0
set taken [dict create]
set reach [dbu 30.0]
foreach pin [port_register_pins] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    continue
  }
  set mean [dict get $means [get_name [lindex $clocks 0]]]
  set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
  set iterm [sta::sta_to_db_pin $pin]
  if {$offset < -$window} {
    incr early
    set length [expr {max(1, round(-$offset / $chain_step))}]
    set_delay_chain $iterm [$iterm getNet] {} $length "port_register_$early"
  } elseif {$offset > $window} {
    incr late
    lassign [$iterm getAvgXY] found x y
    set gate [gate_of [$iterm getNet]]
    set best {}
    foreach entry $leaf_nets {
      lassign $entry net net_x net_y sinks net_gate
      if {$net eq [$iterm getNet] || $net_gate ne $gate || $gate eq {} ||
          abs($net_x - $x) + abs($net_y - $y) > $reach ||
          ([dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 2)} {
        continue
      }
      set candidate [expr {abs([sinks_mean $sinks] - $mean)}]
      if {$best eq {} || $candidate < [lindex $best 0]} {
        set best [list $candidate $net]
      }
    }
    if {$best ne {} && [lindex $best 0] < $offset - 5.0} {
      $iterm disconnect
      $iterm connect [lindex $best 1]
      dict incr taken [[lindex $best 1] getName]
      incr moved
    } elseif {[env_list PORT_REGISTER_CLIMB] eq "1"} {
      # With no nearer net, the register climbs its own branch past tree buffers, one at a time and
      # measured after each, and goes back one where it would pass the window's early side. At the
      # top the result buffer's registers at the die's south edge came 44.6 ps late behind a leaf
      # 100 um from its parent (run 023).
      set climbed 0
      while {$offset > $window} {
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] ||
            [string match *_delay_* [[$driver getInst] getName]]} {
          break
        }
        set upper [[[$driver getInst] findITerm A] getNet]
        if {[$upper getBTerms] ne {}} {
          break
        }
        $iterm disconnect
        $iterm connect $upper
        estimate_parasitics -placement
        set climbed_offset [expr {[get_property $pin arrival_max_rise] - $mean}]
        if {$climbed_offset < -$window} {
          $iterm disconnect
          $iterm connect $net
          estimate_parasitics -placement
          break
        }
        set offset $climbed_offset
        set climbed 1
      }
      if {$climbed} {
        incr moved
      }
    }
  }
}
# each clock net takes at most two moved registers, and the nets are split again where they are over
estimate_parasitics -placement
repair_clock_slew port_split
legalize
estimate_parasitics -placement
puts "clock_tree: port registers over $window ps from their clock's mean: $early early, delayed; $late late, $moved of them moved to a nearer clock net"

# Timing repair on the built tree, both corners
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -max_passes [expr {[env_list SETUP_PASSES] ne "" ? $::env(SETUP_PASSES) : 200}]
# With both corners loaded, OpenSTA gives a divided clock the slow corner's latency up to its gate
# at the fast corner too: the top's axil_clk registers showed 230 ps of hold misses that a session
# with the fast corner alone does not have, and the paths from axil_clk to core_clk took 1,654 hold
# buffers that left them 204 to 240 ps over at FF alone (run 009). Hold to and from the clocks listed
# in HOLD_UNREPAIRED_CLOCKS is left to sign-off, which loads one corner at a time.
foreach clock [env_list HOLD_UNREPAIRED_CLOCKS] {
  set_false_path -hold -to [get_clocks $clock]
  set_false_path -hold -from [get_clocks $clock]
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
legalize
check_placement -verbose
estimate_parasitics -placement
global_connect

write_db $::env(OUTPUT)
set fast [sta::find_scene fast]
report_stage 4_cts [list "hold WNS (fast)" \
  [format "%.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $fast min]]] \
  "hold WNS (slow)" \
  [format "%.1f ps" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]]]
report_clock_skew >> $build_dir/4_cts.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/4_cts.rpt
