# Transition and hold repair on the routed database against its extracted parasitics: new buffers
# legalized with every other cell locked, the touched nets rerouted, then fill and the views again.
# The result is the final database of its own folder, beside the one it started from.

set ::clock_tree_built 1
source [file dirname [info script]]/common.tcl
# The SDC's port budgets count from the register nearest the mean clock arrival when the SDC is read
# (at_mean_arrival). Sign-off reads the parasitics first; read before them, the SDC took a reference
# 30.4 ps after the mean at the top's hold stage (run 023). ECO_SDC_AFTER_SPEF reads the SDC after the
# extraction, as sign-off does.
if {[env_list ECO_SDC_AFTER_SPEF] eq "1"} {
  read_db $::env(INPUT)
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
  }
  read_sdc $::env(SDC_FILE)
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE_CELLS)
} else {
  load_design $::env(INPUT)
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
  }
}
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
foreach label [array names ::clock_arrival::chosen] {
  puts "eco: port reference $label"
}

# Each cell's master and origin before the repair: a cell that repair resizes or moves has new pins,
# so it is legalized and routed again like a new one
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
}
# and each net's pins: a net whose pins change (a buffer added or removed on it) is routed again
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
proc unchanged {inst} {
  global before
  set name [$inst getName]
  return [expr {[dict exists $before $name] &&
    [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getOrigin]]}]
}

# The layers of the level's own routing stages: without them the router's pin access differs from
# the first route (DRT-1231 on first_row/lane[4].unit/absd_low[3]/SI in the first repair runs) and new
# wires may go above the level's top layer
set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer [expr {[env_list LAYER_ADJUSTMENT] ne "" ? $::env(LAYER_ADJUSTMENT) : 0.25}]

remove_fillers
global_route -start_incremental

# Transition misses by the extracted parasitics, which repair_design does not read (it estimates
# its own, and found none of the misses at the output ports in run 008): the driver of each pin
# over the limit takes the next larger buffer or inverter of its kind, for a few rounds. This comes
# ahead of hold repair: sized behind it in run 008, the faster drivers left new hold misses.
proc slew_violators {} {
  with_output_to_variable report {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      if {$pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  return $pins
}
proc next_size {master} {
  if {![regexp {^(BUF|INV)x([0-9p]+)(f?)_ASAP7_75t_(\w+)$} $master -> kind size suffix vt]} {
    return ""
  }
  set ladder [dict get {BUF {2 3 4 5 6f 8 10 12 12f 16f 24} INV {1 2 3 4 5 6 8 11 12 13}} $kind]
  set here [lsearch -exact $ladder "$size$suffix"]
  set lib_cells {}
  foreach step [lrange $ladder [expr {$here + 1}] end] {
    set name ${kind}x${step}_ASAP7_75t_$vt
    if {[[ord::get_db] findMaster $name] ne "NULL" && ![string match "*xp*" $name]} {
      return $name
    }
  }
  return ""
}
set ::slew_sized [dict create]
# numbered on from the buffers of an earlier round
set ::driver_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^slew_buffer_([0-9]+)$} [$inst getName] -> number] && $number > $::driver_buffers} {
    set ::driver_buffers $number
  }
}
set ::wire_cut [dict create]
proc wire_split {net bterm load_name inst driver} {
  global block
  if {[env_list ECO_WIRE_SLEW] eq "" || $bterm ne "NULL" || [llength [$net getITerms]] != 2 || [[$inst getMaster] isBlock]} {
    return 0
  }
  set driver_pin [get_pins -quiet "[$inst getName]/[[$driver getMTerm] getName]"]
  set load_pin [get_pins -quiet $load_name]
  if {$driver_pin eq "" || $load_pin eq ""} {
    return 0
  }
  set drop [expr {[get_property $load_pin slew_max] - [get_property $driver_pin slew_max]}]
  if {$drop <= $::env(ECO_WIRE_SLEW)} {
    return 0
  }
  set load [[sta::sta_to_db_pin $load_pin] getInst]
  lassign [$load getLocation] load_x load_y
  dict set ::wire_cut [$net getName] 1
  # a lone buffer on the wire moves halfway between its own driver and the load
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master] && [$inst getPlacementStatus] ne "FIRM"} {
    set input [[$inst findITerm A] getNet]
    set source [expr {$input eq "NULL" ? "NULL" : [$input getFirstOutput]}]
    if {$source ne "NULL" && [llength [$input getITerms]] == 2} {
      lassign [[$source getInst] getLocation] x y
      $inst setLocation [expr {($x + $load_x) / 2}] [expr {($y + $load_y) / 2}]
      $inst setPlacementStatus PLACED
      dict set ::wire_cut [$input getName] 1
      puts "eco: $load_name: [format %.1f $drop] ps over its wire, [$inst getName] moved to the midpoint"
      return 1
    }
  }
  if {[env_list ECO_DRIVER_BUFFER] eq ""} {
    return 0
  }
  lassign [$inst getLocation] x y
  set name slew_buffer_[incr ::driver_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_DRIVER_BUFFER)] $name]
  set stub [odb::dbNet_create $block slew_net_$::driver_buffers]
  set load_iterm [sta::sta_to_db_pin $load_pin]
  $load_iterm disconnect
  $load_iterm connect $stub
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $stub
  $buffer setLocation [expr {($x + $load_x) / 2}] [expr {($y + $load_y) / 2}]
  $buffer setPlacementStatus PLACED
  dict set ::wire_cut slew_net_$::driver_buffers 1
  puts "eco: $load_name: [format %.1f $drop] ps over its wire, $name at the midpoint"
  return 1
}
for {set round 1} {$round <= [expr {[env_list ECO_SLEW_ROUNDS] ne "" ? $::env(ECO_SLEW_ROUNDS) : 0}]} {incr round} {
  set resized 0
  set buffered 0
  set pins [slew_violators]
  foreach name $pins {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
    } else {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    # At the top, the launch buffers of the wires across the tiles keep their cell
    # (ECO_KEEP_CROSSINGS): those nets are dont_touch, and their transition is the wire's (run 020)
    if {[env_list ECO_KEEP_CROSSINGS] ne "" && [$net isDoNotTouch]} {
      continue
    }
    set bigger [next_size [[$inst getMaster] getName]]
    # A pin whose transition comes from its wire rather than its driver (ECO_WIRE_SLEW: the pin's
    # transition exceeds the driver's by more than that many ps) gains nothing from a larger driver:
    # a BUFx6f beside a NOR2x2 still gave 197 ps at a flop 39 um away over 152 um of detoured wire
    # (run 019). The wire is cut in two instead, by a buffer at the midpoint between the driver and
    # the load; where the driver is itself a lone buffer, that buffer moves to the midpoint between
    # its own driver and the load. A net is cut once per stage, since the extracted parasitics stay
    # those of the old wire.
    if {[dict exists $::wire_cut [$net getName]]} {
      continue
    }
    if {[wire_split $net $bterm $name $inst $driver]} {
      incr buffered
      continue
    }
    if {$bigger ne "" && ![dict exists $::slew_sized [$inst getName]]} {
      replace_cell [$inst getName] $bigger
      dict set ::slew_sized [$inst getName] 1
      incr resized
    } elseif {$bigger eq "" && [env_list ECO_DRIVER_BUFFER] ne "" && ![[$inst getMaster] isBlock] &&
              ![dict exists $::slew_sized [$inst getName]]} {
      # A driver with no larger size of its kind (a NOR2x2 or a flop's QN on a long wire, run 019)
      # gets a buffer beside it that drives the wire; the next round sizes that buffer if need be
      # (insert_buffer crashed in the database's name uniquifier, so the cell and net are made here)
      lassign [$inst getLocation] x y
      set name slew_buffer_[incr ::driver_buffers]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_DRIVER_BUFFER)] $name]
      set stub [odb::dbNet_create $block slew_net_$::driver_buffers]
      $driver disconnect
      $driver connect $stub
      [$buffer findITerm A] connect $stub
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      dict set ::slew_sized [$inst getName] 1
      incr buffered
    }
  }
  puts "eco: slew round $round: [llength $pins] pins over, $resized drivers sized up, $buffered buffered"
  set ::slew_sized [dict create]
  if {$resized == 0 && $buffered == 0} {
    break
  }
}

# Clock nets whose loads see more than ECO_CLOCK_SLEW ps by the extracted parasitics: the driving
# buffer gets a twin of its own cell for the half of its loads along the wider side, placed at their
# centre, as the clock tree stage does on placement estimates (clock_tree.tcl). Twins sit at the same
# depth, so the tree's balance is kept. After routing, one BUFx16f drove ten leaf buffers of a frame
# buffer bank group and nine of them saw 70 to 87 ps at SS (run 020).
if {[env_list ECO_CLOCK_SLEW] ne ""} {
  set split 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" ||
        ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set points {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm $x $y]
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst <= $::env(ECO_CLOCK_SLEW)} {
      continue
    }
    # A driver of a single load is sized up instead: a repeater would add its delay to that branch
    # of the balanced tree
    set inst [$driver getInst]
    if {[llength $points] == 1} {
      set bigger [next_size [[$inst getMaster] getName]]
      if {$bigger ne ""} {
        replace_cell [$inst getName] $bigger
        puts "eco: [$net getName]: [format %.1f $worst] ps, [$inst getName] sized to $bigger"
        incr split
      }
      continue
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -real -index $axis $points]
    set moved [lrange $points [expr {[llength $points] / 2}] end]
    set name clock_eco_$split
    set twin [odb::dbInst_create $block [$inst getMaster] "${name}_twin"]
    set twin_net [odb::dbNet_create $block "${name}_twin_out"]
    $twin_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
      $twin_net setNonDefaultRule [$net getNonDefaultRule]
    }
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    set x 0
    set y 0
    foreach point $moved {
      lassign $point iterm load_x load_y
      $iterm disconnect
      $iterm connect $twin_net
      incr x [expr {int($load_x) / [llength $moved]}]
      incr y [expr {int($load_y) / [llength $moved]}]
    }
    # beside a driver fed from a port or a clock gate, whose input wire has no other driver (clock_tree.tcl)
    set input [[$inst findITerm A] getNet]
    set source [$input getFirstOutput]
    if {[$input getBTerms] ne {} ||
        ($source ne "NULL" && [string match ICG* [[[$source getInst] getMaster] getName]])} {
      lassign [$inst getLocation] x y
    }
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    puts "eco: [$net getName]: [format %.1f $worst] ps, [llength $moved] of [llength $points] loads to ${name}_twin"
    incr split
  }
  puts "eco: $split clock nets over $::env(ECO_CLOCK_SLEW) ps split or their driver sized"
}

# Transition misses that global-route repair left, and those that extraction shows. ECO_SIZE_ONLY
# leaves repair_design out and lets setup repair only size cells and swap pins: at the top,
# repair_design and buffering moved buffers off the tiles and lengthened the result wires (run 016)
if {[env_list ECO_SIZE_ONLY] ne "1"} {
  repair_design -slew_margin 5 -cap_margin 5
}
# Port registers behind their clock's mean by the extracted parasitics (PORT_REGISTER_LATE, ps),
# ahead of the hold repair, which then sees their earlier launch
if {[env_list PORT_REGISTER_LATE] ne ""} {
  source [file dirname [info script]]/port_registers.tcl
  trim_port_register_chains $::env(PORT_REGISTER_LATE) $::env(PORT_REGISTER_SETUP)
}
foreach clock [env_list HOLD_UNREPAIRED_CLOCKS] {
  set_false_path -hold -to [get_clocks $clock]
  set_false_path -hold -from [get_clocks $clock]
}
# Flat timing over both levels takes core_clk's port reference from every register, the tiles'
# included, where the top alone sees only its own: the reference was a tile register whose early
# arrival lay 18.8 ps before the top's at FF, and scan_in[5] missed hold there by 5.7 ps with
# +13.1 ps here (run 023). FLAT_REFERENCE_OFFSET (ps) starts the hold paths from the ports in
# FLAT_REFERENCE_PORTS that much earlier for the repair.
if {[env_list FLAT_REFERENCE_OFFSET] ne ""} {
  set reference $::clock_arrival::chosen([lindex [array names ::clock_arrival::chosen core_clk,*] 0])
  set_input_delay -clock core_clk -reference_pin $reference -min -$::env(FLAT_REFERENCE_OFFSET) \
    [get_ports [env_list FLAT_REFERENCE_PORTS]]
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 2
repair_timing -setup -sequence [expr {[env_list ECO_SIZE_ONLY] eq "1" ? "sizeup,swap" : "sizeup,swap,buffer"}] -max_passes 50 \
  -setup_margin [expr {[env_list SETUP_MARGIN] ne "" ? $::env(SETUP_MARGIN) : 0}]

# Only the new and resized cells move
set added {}
set locked {}
foreach inst [$block getInsts] {
  if {[unchanged $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend added $inst
  }
}
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# Cells that legalization moved after all
set listed [dict create]
foreach inst $added {
  dict set listed [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {![unchanged $inst] && ![dict exists $listed [$inst getName]]} {
    lappend added $inst
  }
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

foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $pins_before [$net getName]] ||
      [dict get $pins_before [$net getName]] ne [net_pins $net])} {
    dict set touched [$net getName] $net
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
proc add_neighbour_nets {inst} {
  global rows reach touched
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} {
    return
  }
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
foreach inst $added {
  add_neighbour_nets $inst
}
# ECO_ACCESS_INSTS: cells on which an earlier run of this stage stopped with DRT-1231; their nets and
# their neighbours' are routed again from the start, since a second detailed route in one session does
# not take up the first's state (run 022's top: 2,709 violations after the first pass, then 18,025
# after the restart and still 1,976 nine passes on)
foreach name [env_list ECO_ACCESS_INSTS] {
  # names as the netlist writes them; the database keeps bus brackets escaped
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: ECO_ACCESS_INSTS names $name, which is not in the database"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
  add_neighbour_nets $inst
}
# ECO_REROUTE=all routes every signal net again from its guides; ECO_REROUTE=data does so but keeps
# the wires of the clock nets whose pins did not change: with every clock net routed again, the second
# round of run 008 clocked an SRAM 72 ps after its input register at FF and lost 25.7 ps of hold there
if {[env_list ECO_REROUTE] in {all data}} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && !([env_list ECO_REROUTE] eq "data" && [$net getSigType] eq "CLOCK")} {
      dict set touched [$net getName] $net
    }
  }
}
# The nets that the detailed route left in violation (its report in ROUTE_DRC) lose their wires too,
# so that the router takes them up again; VDD and VSS keep theirs. A clock net whose wire breaks the
# spacing to a block's M6 obstructions loses its non-default rule: its double spacing fits no open
# track over a block, between closed ones (fab_clk_buffered over tile_0, run 016).
if {[env_list ROUTE_DRC] ne ""} {
  set file [open $::env(ROUTE_DRC)]
  set report [read $file]
  close $file
  set violated 0
  set unruled 0
  foreach entry [lrange [split [string map {"violation type:" \x01} $report] \x01] 1 end] {
    if {![regexp {srcs:([^\n]*)} $entry -> sources]} {
      error "eco: no sources in a violation of $::env(ROUTE_DRC): $entry"
    }
    set block_source 0
    # as words, not a list: names keep their escaped brackets (store_read_data\[87\])
    set sources [regexp -all -inline {\S+} $sources]
    foreach source $sources {
      if {[regexp {^inst:(.*)$} $source -> name]} {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
          set block_source 1
        }
      }
    }
    foreach source $sources {
      if {![regexp {^net:(.*)$} $source -> name] || $name in {VDD VSS}} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: net $name of $::env(ROUTE_DRC) is not in the database"
      }
      if {![dict exists $touched $name]} {
        incr violated
      }
      dict set touched $name $net
      if {$block_source && [$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr unruled
      }
    }
  }
  puts "eco: $violated nets in the route's violations routed again, $unruled of them without their non-default rule"
  # ECO_CUT_STACKS: a violation against VDD or VSS on M2 to M5 sits at a via stack from an M7 strap
  # down to a row's M2 rail, whose 3-cut landings are wider than an M3 track (the top's spine, beside
  # the store's SRAMs: item 7 of run 016, 14 violations in run 022's route). That stack goes: every
  # supply shape centred within the stack's M6-M7 via in x and its rail in y, but not the rail or the
  # strap. The rail keeps the stacks of its other straps.
  if {[env_list ECO_CUT_STACKS] ne ""} {
    set cut 0
    set dbu [$block getDbUnitsPerMicron]
    foreach entry [lrange [split [string map {"violation type:" \x01} $report] \x01] 1 end] {
      if {![regexp {srcs:([^\n]*)} $entry -> sources] ||
          ![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $entry -> x0 y0 x1 y1 layer]} {
        error "eco: a violation of $::env(ROUTE_DRC) without sources or box: $entry"
      }
      if {$layer ni {M2 M3 M4 M5}} {
        continue
      }
      lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] x0 y0 x1 y1
      foreach source [regexp -all -inline {\S+} $sources] {
        if {![regexp {^net:(VDD|VSS)$} $source -> supply]} {
          continue
        }
        set boxes {}
        set stacks {}
        foreach swire [[$block findNet $supply] getSWires] {
          foreach box [$swire getWires] {
            lappend boxes $box
            if {[$box getTechLayer] eq "NULL" && [$box getBlockVia] ne "NULL" && [string match {VIA[234][345]_*} [[$box getBlockVia] getName]] &&
                [$box xMin] <= $x1 + 100 && [$box xMax] >= $x0 - 100 && [$box yMin] <= $y1 + 100 && [$box yMax] >= $y0 - 100} {
              lappend stacks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
          }
        }
        # each shape once, though two violations may name the same stack
        set doomed [dict create]
        foreach stack [lsort -unique $stacks] {
          lassign $stack sx sy
          foreach box $boxes {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] ni {M3 M4 M5 M6}} {
              continue
            }
            if {abs(([$box xMin] + [$box xMax]) / 2 - $sx) <= 300 && abs(([$box yMin] + [$box yMax]) / 2 - $sy) <= 30} {
              dict set doomed $box 1
            }
          }
        }
        foreach box [dict keys $doomed] {
          odb::dbSBox_destroy $box
          incr cut
        }
      }
    }
    puts "eco: $cut supply shapes of via stacks at the route's supply violations taken out"
  }
}
proc destroy_wires {} {
  global touched
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
destroy_wires
puts "eco: [llength $added] cells added, resized or moved, [dict size $touched] nets routed again"
global_route -end_incremental {*}[env_list GLOBAL_ROUTE_ARGS]
if {[env_list STRAIGHT_CROSSINGS] eq "1"} {
  source [file dirname [info script]]/crossing_guides.tcl
  straighten_west_crossings
}
if {[env_list ECO_STOP] eq "route"} {
  write_db $build_dir/6_eco_placed.odb
  exit
}
# The last optimization pass: 64 by default, or DRT_END_ITER where a level's route must end in a known
# time (the top's)
set end_iter [expr {[env_list DRT_END_ITER] ne "" ? $::env(DRT_END_ITER) : 64}]
# The router can stop in its pin access with DRT-1231 on a pin whose cell and net the repair did not
# touch, where a new or moved cell took its access points (a scan input in run 008). Such a pin's
# cell then has its nets and its neighbours' routed again, from a new incremental global route, up
# to ECO_ACCESS_RETRIES times; every other stop is an error.
set retries [expr {[env_list ECO_ACCESS_RETRIES] ne "" ? $::env(ECO_ACCESS_RETRIES) : 3}]
set closures {}
if {[env_list CHANNEL_M6_CLOSED] ne ""} {
  source [file dirname [info script]]/grt_regions.tcl
  set closures [close_channel_m6]
}
for {set attempt 0} {1} {incr attempt} {
  if {![catch {detailed_route -droute_end_iter $end_iter -verbose 1 -output_drc $build_dir/6_final.drc} message]} {
    break
  }
  if {$attempt >= $retries || ![string match "*DRT-1231*" $message]} {
    error "eco: detailed route stopped: $message"
  }
  # The error carries only its code, so the pin comes from the stage's log, which has the router's
  # line: "[ERROR DRT-1231] Pin NAME does not have access point" (run 017)
  set log_file [expr {[env_list ECO_LOG] ne "" ? $::env(ECO_LOG) : "$build_dir/6_final.log"}]
  if {[file readable $log_file]} {
    set file [open $log_file]
    foreach line [split [read $file] \n] {
      if {[string match "*DRT-1231*" $line]} {
        set message $line
      }
    }
    close $file
  }
  # the pin's name as inst/pin, with the instance name's escapes as in the database
  set cells {}
  foreach word [regexp -all -inline {[^\s()]+/[^\s()/]+} $message] {
    set slash [string last / $word]
    set inst [$block findInst [string range $word 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $word 0 [expr {$slash - 1}]]]]
    }
    if {$inst ne "NULL"} {
      lappend cells $inst
    }
  }
  if {![llength $cells]} {
    error "eco: detailed route stopped on a pin that is not found in the database: $message"
  }
  global_route -start_incremental
  set touched [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
    add_neighbour_nets $inst
  }
  destroy_wires
  puts "eco: pin access failed on [join [lmap inst $cells {$inst getName}] {, }]; [dict size $touched] nets of it and its neighbours routed again"
  global_route -end_incremental {*}[env_list GLOBAL_ROUTE_ARGS]
}
foreach closure $closures {
  odb::dbObstruction_destroy $closure
}
check_antennas -report_file $build_dir/6_final.antenna.rpt

write_filled_database
