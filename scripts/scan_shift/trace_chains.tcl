# Scan chains traced through a gate netlist and compared with the flow's chain list
# Usage: tclsh trace_chains.tcl -netlist V -chains TXT -out TABLE [-block V -block_chains TXT] [-clock K=PORT]

set options [dict create -block {} -block_chains {} -clock {}]
foreach {key value} $argv {
  if {$key eq "-clock"} {
    dict lappend options -clock $value
  } else {
    dict set options $key $value
  }
}
foreach key {-netlist -chains -out} {
  if {![dict exists $options $key]} {
    puts stderr "trace_chains: $key is missing"
    exit 2
  }
}

# Net and instance names without Verilog or odb escapes
proc plain {name} {
  return [string map {\\ {}} [string trim $name]]
}

# Ports, instances and their connections of the one module in a netlist written by OpenROAD
proc read_netlist {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel

  set module {}
  set ports [dict create]
  set instances [dict create]
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^module\s+(\S+)} $statement -> name]} {
      set module $name
      continue
    }
    if {[regexp {^(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\S+)$} $statement -> direction - msb lsb name]} {
      if {$msb eq ""} {
        dict set ports $name [list $direction {}]
      } else {
        dict set ports $name [list $direction [list $msb $lsb]]
      }
      continue
    }
    if {[regexp {^(wire|endmodule|assign)\M} $statement] || $statement eq ""} {
      if {[string match assign* $statement]} {
        error "$file: assign statements are not handled: $statement"
      }
      continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s*\((.*)\)$} $statement -> master name body]} {
      error "$file: cannot read statement: [string range $statement 0 80]"
    }
    set pins [dict create]
    foreach {- pin connection} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
      set connection [string trim $connection]
      if {[string index $connection 0] eq "\{"} {
        set bits [lmap bit [split [string range $connection 1 end-1] ","] {plain $bit}]
      } elseif {$connection eq ""} {
        set bits {}
      } else {
        set bits [list [plain $connection]]
      }
      dict set pins $pin $bits
    }
    dict set instances [plain $name] [list $master $pins]
  }
  return [list $module $ports $instances]
}

# Output pins of the kit's cells and the SRAM macros
proc is_output {master pin} {
  if {[info exists ::block_outputs($master)]} {
    return [expr {$pin in $::block_outputs($master)}]
  }
  return [expr {$pin in {Y QN GCLK H L CON SN rd_out rdata_out}}]
}

# Loads and drivers of every net bit; a bus pin's bits run from its msb down, as written
proc index_nets {level} {
  upvar #0 $level design
  dict for {name instance} $design(instances) {
    lassign $instance master pins
    dict for {pin bits} $pins {
      set width [llength $bits]
      set position $width
      foreach net $bits {
        incr position -1
        set terminal [expr {$width > 1 || [info exists ::block_widths($master,$pin)] ? "$pin\[$position\]" : $pin}]
        if {[is_output $master $pin]} {
          set design(driver,$net) [list $name $master $terminal]
        } else {
          lappend design(load,$net) [list $name $master $terminal]
        }
      }
    }
  }
}

# Net bit on one pin of an instance
proc pin_net {level name terminal} {
  upvar #0 $level design
  lassign [dict get $design(instances) $name] master pins
  if {[regexp {^(\w+)\[(\d+)\]$} $terminal -> pin bit]} {
    set bits [dict get $pins $pin]
    return [lindex $bits [expr {[llength $bits] - 1 - $bit}]]
  }
  if {![dict exists $pins $terminal]} {
    return {}
  }
  return [lindex [dict get $pins $terminal] 0]
}

# Port or cell behind a net, through buffers, inverters and clock gates
proc source_of {level net {inversions 0}} {
  upvar #0 $level design
  for {set depth 0} {$depth < 200} {incr depth} {
    if {$net eq ""} {
      return [list unconnected $inversions]
    }
    if {[info exists design(input,$net)]} {
      return [list $net $inversions]
    }
    if {![info exists design(driver,$net)]} {
      return [list "undriven $net" $inversions]
    }
    lassign $design(driver,$net) name master terminal
    if {[regexp {^(BUF|HB)} $master]} {
      set net [pin_net $level $name A]
    } elseif {[string match INV* $master]} {
      set net [pin_net $level $name A]
      incr inversions
    } elseif {[string match ICG* $master] && $terminal eq "GCLK"} {
      set net [pin_net $level $name CLK]
    } else {
      return [list "$master $name" $inversions]
    }
  }
  return [list "loop at $net" $inversions]
}

# The one chain element that a net reaches through buffers and inverters: a flop's scan input, a
# block's scan input or a scan output port
proc next_element {level net} {
  upvar #0 $level design
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {[info exists design(output,$net)] && [string match scan_out* $net]} {
      lappend found [list port $net $inversions]
    }
    if {![info exists design(load,$net)]} {
      continue
    }
    foreach load $design(load,$net) {
      lassign $load name master terminal
      if {[string match SDFH* $master] && $terminal eq "SI"} {
        lappend found [list flop $name $inversions]
      } elseif {[info exists ::block_chains($master)] && [regexp {^scan_in\[(\d+)\]$} $terminal -> k]} {
        lappend found [list block $name $inversions $k]
      } elseif {[regexp {^(BUF|HB)} $master] && $terminal eq "A"} {
        lappend queue [list [pin_net $level $name Y] $inversions]
      } elseif {[string match INV* $master] && $terminal eq "A"} {
        lappend queue [list [pin_net $level $name Y] [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}

# Reads a netlist into the global array named by level
proc load_level {level file} {
  upvar #0 $level design
  lassign [read_netlist $file] design(module) ports design(instances)
  set design(ports) $ports
  dict for {port declaration} $ports {
    lassign $declaration direction range
    if {$range eq ""} {
      set design($direction,$port) 1
    } else {
      lassign $range msb lsb
      for {set bit $lsb} {$bit <= $msb} {incr bit} {
        set design($direction,$port\[$bit\]) 1
      }
    }
  }
  index_nets $level
}

# Chain list written by the flow: chain, position, instance
proc read_chains {file} {
  set chains [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line k position name
    dict lappend chains $k [plain $name]
  }
  close $channel
  return $chains
}

# Walks every chain of a level from scan_in[k]. Each result holds the chain's own flops in order, the
# blocks it passes with their chain, the inversions outside flops, its clock sources and any fault.
proc trace_level {level chain_count} {
  upvar #0 $level design
  set results [dict create]
  set seen [dict create]
  for {set k 0} {$k < $chain_count} {incr k} {
    set flops {}
    set blocks {}
    set inversions 0
    set clocks {}
    set fault {}
    set net "scan_in\[$k\]"
    if {![info exists design(input,$net)]} {
      dict set results $k [list {} {} 0 {} "no port $net"]
      continue
    }
    while {1} {
      set found [next_element $level $net]
      if {[llength $found] == 0} {
        set fault "ends at net $net after [llength $flops] flops"
        break
      }
      if {[llength $found] > 1} {
        set fault "net $net reaches [llength $found] scan inputs after [llength $flops] flops"
        break
      }
      lassign [lindex $found 0] kind name hops block_chain
      incr inversions $hops
      if {$kind eq "port"} {
        if {$name ne "scan_out\[$k\]"} {
          set fault "ends at port $name"
        }
        break
      }
      if {$kind eq "block"} {
        lassign [dict get $design(instances) $name] master
        if {$block_chain != $k} {
          set fault "enters $name on scan_in\[$block_chain\]"
          break
        }
        set block_clock [lindex [source_of $level [pin_net $level $name $::block_clock($master)]] 0]
        dict set clocks $block_clock 1
        lappend blocks [list $name $master]
        set net [pin_net $level $name "scan_out\[$k\]"]
        continue
      }
      if {[dict exists $seen $name]} {
        set fault "$name is reached twice"
        break
      }
      dict set seen $name $k
      lappend flops $name
      dict set clocks [lindex [source_of $level [pin_net $level $name CLK]] 0] 1
      set net [pin_net $level $name QN]
    }
    dict set results $k [list $flops $blocks $inversions [dict keys $clocks] $fault]
  }
  return $results
}

# Scan enable of every scan flop, clock gate and block, which must come from scan_en without inversion
proc check_enables {level} {
  upvar #0 $level design
  set faults {}
  set checked 0
  dict for {name instance} $design(instances) {
    lassign $instance master
    if {[string match SDFH* $master] || [string match ICG* $master]} {
      set pin SE
    } elseif {[info exists ::block_chains($master)]} {
      set pin scan_en
    } else {
      continue
    }
    incr checked
    lassign [source_of $level [pin_net $level $name $pin]] source inversions
    if {$source ne "scan_en" || $inversions % 2} {
      lappend faults "$name/$pin from $source"
    }
  }
  return [list $checked $faults]
}

proc count_flops {level} {
  upvar #0 $level design
  set count 0
  dict for {name instance} $design(instances) {
    if {[string match SDFH* [lindex $instance 0]]} {
      incr count
    }
  }
  return $count
}

# Compares a traced chain with the listed one
proc compare_lists {traced listed} {
  if {$traced eq $listed} {
    return {}
  }
  set count [expr {min([llength $traced], [llength $listed])}]
  for {set i 0} {$i < $count && [lindex $traced $i] eq [lindex $listed $i]} {incr i} {}
  if {$i < $count} {
    return "position [expr {$i + 1}] is [lindex $traced $i] in the netlist and [lindex $listed $i] in the list"
  }
  return "[llength $traced] flops in the netlist and [llength $listed] in the list"
}

set status 0

# Block first, so that the level sees each block chain's length, inversions and clock
array set block_chains {}
array set block_outputs {}
set block_file [dict get $options -block]
if {$block_file ne ""} {
  load_level block $block_file
  set block_name $block(module)
  set block_chains($block_name) {}
  set block_outputs($block_name) {}
  dict for {port declaration} $block(ports) {
    lassign $declaration direction range
    if {$direction eq "output"} {
      lappend block_outputs($block_name) $port
    }
    if {$range ne ""} {
      set block_widths($block_name,$port) 1
    }
  }
  set block_clock($block_name) core_clk
  set listed [read_chains [dict get $options -block_chains]]
  set count [dict size $listed]
  set traced [trace_level block $count]
  set block_total 0
  dict for {k result} $traced {
    lassign $result flops blocks inversions clocks fault
    set problem [expr {$fault ne "" ? $fault : [compare_lists $flops [dict get $listed $k]]}]
    if {$problem eq "" && $clocks ne "core_clk"} {
      set problem "clocked by [join $clocks {, }]"
    }
    set block_chains($block_name) [dict merge $block_chains($block_name) \
      [dict create $k [list [llength [dict get $listed $k]] [llength $flops] $inversions $problem]]]
    incr block_total [llength $flops]
    puts [format "%-12s chain %d: %5d flops listed, %5d traced, %s" $block_name $k \
      [llength [dict get $listed $k]] [llength $flops] [expr {$problem eq "" ? "PASS" : "FAIL $problem"}]]
    if {$problem ne ""} {
      set status 1
    }
  }
  set flop_count [count_flops block]
  if {$block_total != $flop_count} {
    puts "$block_name: FAIL [expr {$flop_count - $block_total}] of $flop_count scan flops are on no chain"
    set status 1
  }
  lassign [check_enables block] checked faults
  puts "$block_name: $checked scan enables, [llength $faults] not from scan_en"
  foreach fault [lrange $faults 0 9] {
    puts "  $fault"
  }
  if {[llength $faults] > 0} {
    set status 1
  }
  array unset block
}

# The level
load_level level [dict get $options -netlist]
set module $level(module)
set listed [read_chains [dict get $options -chains]]
set expected_clock [dict create]
foreach assignment [dict get $options -clock] {
  lassign [split $assignment =] k port
  dict set expected_clock $k $port
}
set traced [trace_level level [dict size $listed]]
set table [open [dict get $options -out] w]
set level_total 0
dict for {k result} $traced {
  lassign $result flops blocks inversions clocks fault
  set own_listed [dict get $listed $k]
  set listed_length [llength $own_listed]
  set traced_length [llength $flops]
  set problem [expr {$fault ne "" ? $fault : [compare_lists $flops $own_listed]}]
  set path [expr {[llength $flops] > 0 ? [list $module] : {}}]

  # The listed length counts the chain of every block that has one, in instance order, and the
  # traced length the blocks that the trace passed.
  set instances [lsort -dictionary [dict keys [dict filter $level(instances) script {name instance} {
    set master [lindex $instance 0]
    expr {[info exists ::block_chains($master)] && [dict exists $::block_chains($master) $k]}
  }]]]
  foreach name $instances {
    set master [lindex [dict get $level(instances) $name] 0]
    incr listed_length [lindex [dict get $block_chains($master) $k] 0]
  }
  set block_names {}
  foreach block $blocks {
    lassign $block name master
    lassign [dict get $block_chains($master) $k] block_listed block_traced block_inversions block_problem
    incr traced_length $block_traced
    incr inversions $block_inversions
    lappend block_names $name
    lappend path $name
    if {$problem eq "" && $block_problem ne ""} {
      set problem "$name: $block_problem"
    }
  }
  if {$problem eq "" && $block_names ne $instances} {
    set problem "passes the blocks [join $block_names { }] instead of [join $instances { }]"
  }

  # clock
  set clock [expr {[dict exists $expected_clock $k] ? [dict get $expected_clock $k] : "core_clk"}]
  if {$problem eq "" && $clocks ne [list $clock]} {
    set problem "clocked by [join $clocks {, }] instead of $clock"
  }
  if {$problem eq "" && $traced_length != $listed_length} {
    set problem "$traced_length flops traced against $listed_length listed"
  }
  incr level_total [llength $flops]

  # The bench expects the traced polarity of a chain that passed here, else one inversion per flop.
  set invert [expr {$problem eq "" ? ($traced_length + $inversions) % 2 : $listed_length % 2}]
  puts $table "$k $listed_length $invert $clock"
  puts [format "%-12s chain %d: %5d flops listed, %5d traced, %d inverters, %s, %s, %s" $module $k \
    $listed_length $traced_length $inversions $clock [join $path +] [expr {$problem eq "" ? "PASS" : "FAIL $problem"}]]
  if {$problem ne ""} {
    set status 1
  }
}
close $table

set flop_count [count_flops level]
if {$level_total != $flop_count} {
  puts "$module: FAIL [expr {$flop_count - $level_total}] of $flop_count scan flops are on no chain"
  set status 1
}
lassign [check_enables level] checked faults
puts "$module: $checked scan enables, [llength $faults] not from scan_en"
foreach fault [lrange $faults 0 9] {
  puts "  $fault"
}
if {[llength $faults] > 0} {
  set status 1
}
exit $status
