# Clock tree figures of a level after clock tree synthesis, at one corner a session.
# Run as: LEVEL=malambo_tile ODB=... CORNER=slow [SPEF=...] openroad -no_init -exit -threads 3 scripts/clock_report.tcl
# with the flow's settings of the level in the environment (DESIGN_NAME, SDC_FILE, SRAM_MACROS, ...).

set corner $::env(CORNER)
set level $::env(LEVEL)
set failures 0

proc limit {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# Limits in ps. The specification sets the clock-net transition and the port registers' window. The
# plan puts the SRAM clock pins about 40 ps ahead of their input registers, and a lead under 30 ps
# fails; more is left to the setup check on the SRAM inputs. Skew and insertion delay have no target,
# so they are reported and pass unless a limit is given (CLOCK_SKEW_PS, INSERTION_DELAY_PS), as the
# bad-input case does.
set transition_limit [limit CLOCK_TRANSITION_PS 60]
set spread_limit [limit PORT_SPREAD_PS 30]
set lead_least [limit SRAM_LEAD_PS 30]
set skew_limit [limit CLOCK_SKEW_PS 1e9]
set insertion_limit [limit INSERTION_DELAY_PS 1e9]

proc key {name ok figure} {
    lappend ::keys [list $name $ok $figure]
}

# Clock nets without parasitics make every figure wrong, so each key fails then.
proc finish {} {
    puts ""
    foreach entry $::keys {
        lassign $entry name ok figure
        if {[llength $::bare]} {
            set ok 0
            append figure "; [llength $::bare] clock nets have no parasitics in $::env(SPEF), first [lindex $::bare 0]"
        }
        if {!$ok} {
            incr ::failures
        }
        puts [format "%s: %s %s" $name [expr {$ok ? "PASS" : "FAIL"}] $figure]
    }
    exit [expr {$::failures > 0}]
}

set keys {}
set bare {}
if {![file readable $::env(ODB)]} {
    foreach name {insertion_delay clock_skew clock_transition sram_clock_lead port_register_spread} {
        key $name 0 "cannot read $::env(ODB)"
    }
    finish
}

# design, with the tree's clocks propagated
set ::env(CORNERS) $corner
source [file dirname [info script]]/../flow/scripts/common.tcl
set ::clock_tree_built 1
load_design $::env(ODB)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics $::env(SPEF)
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}
puts "clocks of $level at the $corner corner, $::env(ODB), parasitics from $parasitics"

# The arrival of a clock pin, midway between its early and late derated arrivals
proc arrival {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend macro_masters [$master getName]
        }
    }
}

# register clock pins by clock and by instance, macros aside
set registers {}
set register_pin {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $macro_masters} {
        continue
    }
    if {![llength [get_property $pin clocks]]} {
        incr unclocked
        continue
    }
    dict set register_pin [get_full_name $cell] $pin
    foreach clock [get_property $pin clocks] {
        dict set registers [get_name $clock] [get_full_name $pin] [arrival $pin]
    }
}

# insertion delay and skew
if {$unclocked} {
    puts "$unclocked registers without a clock are left out"
}
puts "\n[format "%-10s %7s %9s %9s %9s %9s" clock registers "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]"
set worst_insertion {-1e30 -}
set worst_skew {-1e30 -}
set clock_mean {}
dict for {clock pins} $registers {
    set times [dict values $pins]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    dict set clock_mean $clock [mean $times]
    puts [format "%-10s %7d %9.1f %9.1f %9.1f %9.1f" $clock [llength $times] $low [dict get $clock_mean $clock] $high [expr {$high - $low}]]
    if {$high > [lindex $worst_insertion 0]} {
        set worst_insertion [list $high $clock]
    }
    if {$high - $low > [lindex $worst_skew 0]} {
        set worst_skew [list [expr {$high - $low}] $clock]
    }
}
if {![dict size $registers]} {
    key insertion_delay 0 "no clock reaches a register"
    key clock_skew 0 "no clock reaches a register"
} else {
    key insertion_delay [expr {[lindex $worst_insertion 0] <= $insertion_limit}] \
        [format "%.1f ps at most, %s at %s (%s)" {*}$worst_insertion $corner \
            [expr {$insertion_limit < 1e9 ? "limit $insertion_limit ps" : "no target"}]]
    key clock_skew [expr {[lindex $worst_skew 0] <= $skew_limit}] \
        [format "%.1f ps at most, %s at %s (%s)" {*}$worst_skew $corner \
            [expr {$skew_limit < 1e9 ? "limit $skew_limit ps" : "no target"}]]
}

# Clock network: every pin from the clock sources through buffers, inverters and gates to the sinks
set network {}
set queue {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend queue $source
        dict set network [get_full_name $source] $source
    }
}
for {set index 0} {$index < [llength $queue]} {incr index} {
    set driver [lindex $queue $index]
    foreach load [get_fanout -from $driver -pin_levels 1 -flat] {
        if {$load eq $driver || ![sta::is_clock $load] || [dict exists $network [get_full_name $load]]} {
            continue
        }
        dict set network [get_full_name $load] $load
        foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
            if {[sta::is_clock $output] && ![dict exists $network [get_full_name $output]]} {
                dict set network [get_full_name $output] $output
                lappend queue $output
            }
        }
    }
}
# clock nets that the SPEF misses
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set listing [sta::redirect_string_end]
    set drivers {}
    foreach pin $queue {
        dict set drivers [get_full_name $pin] 1
    }
    foreach line [split $listing "\n"] {
        if {![string match " *" $line]} {
            continue
        }
        set object [get_pins -quiet [string trim $line]]
        if {$object eq ""} {
            set object [get_ports -quiet [string trim $line]]
        }
        # a driver with no load (the tree builder's dummy loads) has no wire to annotate
        if {$object ne "" && [dict exists $drivers [get_full_name $object]]
            && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $object]]] > 1} {
            lappend bare [get_full_name $object]
        }
    }
}

set worst_transition {-1e30 -}
set over 0
dict for {name pin} $network {
    set slew [get_property $pin slew_max]
    if {$slew > $transition_limit} {
        incr over
    }
    if {$slew > [lindex $worst_transition 0]} {
        set worst_transition [list $slew $name]
    }
}
puts "\nclock network: [dict size $network] pins, worst transition [format "%.1f ps at %s" {*}$worst_transition]"
if {[dict size $network] < 2} {
    key clock_transition 0 "no clock network found"
} else {
    key clock_transition [expr {[lindex $worst_transition 0] <= $transition_limit}] \
        [format "%.1f ps at %s, %d of %d clock pins over, %s (limit %s ps)" [lindex $worst_transition 0] \
            [lindex $worst_transition 1] $over [dict size $network] $corner $transition_limit]
}

# SRAM clock lead: the mean arrival at the registers that drive an SRAM's inputs, less the arrival
# at its clock pins
set leads {}
set sram_count 0
puts "\n[format "%-60s %12s %12s %9s" "SRAM clock pin" "clock (ps)" "inputs (ps)" "lead (ps)"]"
foreach master [split $::env(SRAM_MACROS)] {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
        incr sram_count
        set clock_pins {}
        set data_pins {}
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_clock]} {
                lappend clock_pins $pin
            } else {
                lappend data_pins $pin
            }
        }
        set times {}
        foreach start [get_fanin -to $data_pins -startpoints_only -flat] {
            set owner [get_cells -quiet -of_objects $start]
            if {$owner ne "" && [dict exists $register_pin [get_full_name $owner]]} {
                lappend times [arrival [dict get $register_pin [get_full_name $owner]]]
            }
        }
        foreach pin $clock_pins {
            set name [get_full_name $pin]
            if {![llength $times] || ![llength [get_property $pin clocks]]} {
                dict set leads $name {}
                puts [format "%-60s %s" $name "no clock or no input register"]
                continue
            }
            set lead [expr {[mean $times] - [arrival $pin]}]
            dict set leads $name $lead
            puts [format "%-60s %12.1f %12.1f %9.1f" $name [arrival $pin] [mean $times] $lead]
        }
    }
}
set unmeasured [dict keys [dict filter $leads value {}]]
set measured [dict values [dict filter $leads script {name lead} {expr {$lead ne ""}}]]
if {!$sram_count} {
    key sram_clock_lead 0 "no SRAM of [split $::env(SRAM_MACROS)] found"
} elseif {[llength $unmeasured]} {
    key sram_clock_lead 0 "[llength $unmeasured] SRAM clock pins without a clock or an input register, first [lindex $unmeasured 0]"
} else {
    set least [tcl::mathfunc::min {*}$measured]
    set pin [lindex [dict keys [dict filter $leads value $least]] 0]
    key sram_clock_lead [expr {$least >= $lead_least}] \
        [format "%.1f ps least lead at %s, mean %.1f ps over %d clock pins of %d SRAMs, %s (at least %s ps)" \
            $least $pin [mean $measured] [llength $measured] $sram_count $corner $lead_least]
}

# Port registers: the first registers after the data inputs and the last before the outputs, held
# to the mean arrival of all registers of their clock, from which the SDC counts port budgets
set port_registers {}
set data_inputs {}
foreach port [all_inputs -no_clocks] {
    set pin [sta::get_port_pin $port]
    if {[sta::pin_case_logic_value $pin] eq "X"} {
        lappend data_inputs $port
    }
}
set ends [concat [get_fanout -from $data_inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]]
foreach end $ends {
    set owner [get_cells -quiet -of_objects $end]
    if {$owner ne "" && [dict exists $register_pin [get_full_name $owner]]} {
        dict set port_registers [get_full_name $owner] [dict get $register_pin [get_full_name $owner]]
    }
}
set worst_spread {0 - - 0}
puts ""
dict for {clock pins} $registers {
    set offsets {}
    set names {}
    dict for {name pin} $port_registers {
        set pin_name [get_full_name $pin]
        if {[dict exists $pins $pin_name]} {
            lappend offsets [expr {[dict get $pins $pin_name] - [dict get $clock_mean $clock]}]
            lappend names $pin_name
        }
    }
    if {![llength $offsets]} {
        continue
    }
    puts [format "%-10s %5d port registers, %+6.1f to %+6.1f ps from the clock mean, their own mean %+6.1f ps" \
        $clock [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [mean $offsets]]
    foreach offset $offsets name $names {
        if {abs($offset) > [lindex $worst_spread 0]} {
            set worst_spread [list [expr {abs($offset)}] $clock $name $offset]
        }
    }
}
if {![dict size $port_registers]} {
    key port_register_spread 0 "no register found on a port path"
} else {
    lassign $worst_spread off clock pin offset
    key port_register_spread [expr {$off <= $spread_limit}] \
        [format "%.1f ps from the %s mean at %s (%+.1f ps), %d port registers, %s (limit %s ps)" \
            $off $clock $pin $offset [dict size $port_registers] $corner $spread_limit]
}

finish
