# Port registers on a routed level, against their clock's mean arrival

# The registers behind the input ports and ahead of the output ports (scan_en aside), by clock pin.
# A hardened block's clock pin is none: delayed as one, the top's first trial clocked tile_3 some
# 250 ps late and missed hold at its inputs by 512 ps (run 017).
proc port_register_pins {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en}} {
      lappend inputs $port
    }
  }
  set ends [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]]
  set pins [dict create]
  foreach end $ends {
    set cell [get_cells -quiet -of_objects $end]
    if {$cell eq "" || [string match fake* [get_property $cell ref_name]] ||
        [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  return [dict values $pins]
}

# Mean clock arrival of every register of each clock, SRAMs aside
proc clock_means {} {
  set sums [dict create]
  set counts [dict create]
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fake* [get_property $cell ref_name]] || ![llength [get_property $pin clocks]]} {
      continue
    }
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    dict incr counts $clock
    dict set sums $clock [expr {([dict exists $sums $clock] ? [dict get $sums $clock] : 0.0) + [get_property $pin arrival_max_rise]}]
  }
  set means [dict create]
  dict for {clock sum} $sums {
    dict set means $clock [expr {$sum / [dict get $counts $clock]}]
  }
  return $means
}

# A port register more than `late` ps behind its clock's mean loses the last buffer of the delay
# chain that the clock tree stage put in front of its clock pin, one buffer at a time, while the
# register's data inputs keep that buffer's delay plus `margin` ps of setup slack. The clock tree
# stage counts a chain buffer at 15 ps on placement estimates; routed, the result registers with
# three of them stood up to 66.1 ps behind the mean at SS (run 020).
proc trim_port_register_chains {late margin} {
  set means [clock_means]
  set trimmed 0
  set kept 0
  foreach pin [port_register_pins] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
      continue
    }
    set mean [dict get $means [get_name [lindex $clocks 0]]]
    set iterm [sta::sta_to_db_pin $pin]
    set cell [get_cells -of_objects $pin]
    while {[get_property $pin arrival_max_rise] - $mean > $late} {
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength [$net getITerms]] != 2 ||
          ![string match port_register_*_delay_* [[$driver getInst] getName]]} {
        break
      }
      set buffer [$driver getInst]
      set delay [expr {[get_property $pin arrival_max_rise] -
        [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
      set slack 1e30
      foreach data [get_pins -of_objects $cell -filter "direction == input"] {
        if {![get_property $data is_register_clock]} {
          set value [get_property $data slack_max]
          if {[string is double -strict $value]} {
            set slack [expr {min($slack, $value)}]
          }
        }
      }
      if {$slack < $delay + $margin} {
        incr kept
        break
      }
      set upstream [[$buffer findITerm A] getNet]
      $iterm disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      $iterm connect $upstream
      incr trimmed
    }
  }
  puts "port registers: $trimmed delay buffers taken out of the chains of registers over $late ps behind their clock's mean, $kept registers kept theirs for setup"
}
