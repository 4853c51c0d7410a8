# Flat timing of malambo_top with the four tile copies as netlists, one mode and one corner a session.
# Run as: TOP_NETLIST=... TILE_NETLIST=... TOP_SPEF=... TILE_SPEF=... SDC=constraints/malambo_top.func.sdc \
#         MODE=func CORNER=slow sta -no_init -exit -threads 3 scripts/flat_timing.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set key flat_timing_${mode}_$corner

proc fail {reason} {
    puts "$::key: FAIL $reason"
    exit 1
}

proc input {name} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        fail "$name is not given or cannot be read[expr {[info exists ::env($name)] ? " ($::env($name))" : ""}]"
    }
    return $::env($name)
}

set top_netlist [input TOP_NETLIST]
set tile_netlist [input TILE_NETLIST]
set top_spef [input TOP_SPEF]
set tile_spef [input TILE_SPEF]
set sdc [input SDC]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "build/views"}]
if {$corner ni {slow fast}} {
    fail "CORNER is $corner, not slow or fast"
}

# The same message filters as the flow's stages
suppress_msg 1212 1111

# libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set kit_corner [dict get {slow SS fast FF} $corner]
set work_dir [expr {[info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : "build/reports/liberty"}]
file mkdir $work_dir
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$date.lib.gz
    }

    # OpenSTA passes no rising edge through a clock gate whose ENA or SE is held at 1, as in shift,
    # because the condition on the gate's falling-only arc disables its default arc. The sequential
    # view is read from a copy without that condition.
    set name asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
    set file [open $lib_dir/$name]
    set text [read $file]
    close $file
    if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
        fail "no clock-gate arc condition found in $name"
    }
    set file [open $work_dir/$name w]
    puts -nonewline $file $text
    close $file
    read_liberty $work_dir/$name
}
foreach macro {fakeregfile_64x64 fakeram7_128x64 fakeram_256x64} {
    if {![file readable $view_dir/$macro.lib]} {
        fail "no SRAM view $view_dir/$macro.lib (scripts/sram_views.tcl writes it)"
    }
    read_liberty $view_dir/$macro.lib
}

# netlists and parasitics
read_verilog $tile_netlist
read_verilog $top_netlist
if {![link_design malambo_top]} {
    fail "malambo_top does not link"
}
set tiles [get_cells -filter "ref_name == malambo_tile" *]
if {[llength $tiles] != 4} {
    fail "[llength $tiles] instances of malambo_tile in the top netlist, not 4"
}
read_spef $top_spef
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
}

# Constraints. The SDC propagates the clocks once a tree is built. IDEAL_CLOCKS=1 keeps them ideal
# for netlists without a tree.
set ideal [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS)}]
set ::clock_tree_built [expr {!$ideal}]
source $sdc

# The top SDC derates only the store SRAMs. The tile SRAMs take the tile SDC's 10% each way, since
# they too have only a typical view.
set tile_srams [get_lib_cells {*/fakeregfile_64x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $tile_srams
set_timing_derate -late -cell_delay 1.10 $tile_srams

puts "flat timing of malambo_top, $mode mode, $corner corner[expr {$ideal ? ", ideal clocks" : ""}]"
puts "netlists: $top_netlist, $tile_netlist"
puts "parasitics: $top_spef, and $tile_spef at [lmap tile $tiles {get_full_name $tile}]"

# A net that a SPEF misses is timed as a bare wire, so a name or path that doesn't match shows up
# here. Drivers without loads need no parasitics, and ideal clock nets none either.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set listing [sta::redirect_string_end]
set bare {}
foreach line [split $listing "\n"] {
    if {![string match " *" $line]} {
        continue
    }
    set name [string trim $line]
    set driver [get_pins -quiet $name]
    if {$driver eq "" && [get_ports -quiet $name] ne ""} {
        set driver [sta::get_port_pin [get_ports $name]]
    }
    if {$driver eq ""} {
        lappend bare $name
        continue
    }
    if {$ideal && [sta::is_clock $driver]} {
        continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net in {"" NULL}} {
        continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend bare [get_full_name $driver]
    }
}
puts "loaded nets without parasitics: [llength $bare][expr {[llength $bare] ? " ([lrange $bare 0 4])" : ""}]"

# slack
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
if {abs($setup_wns) > 1e6 || abs($hold_wns) > 1e6} {
    fail "no setup or no hold path is timed"
}
puts ""
puts [format "%-6s %10s %12s" check "WNS (ps)" "TNS (ps)"]
puts [format "%-6s %10.1f %12.1f" setup $setup_wns $setup_tns]
puts [format "%-6s %10.1f %12.1f" hold $hold_wns $hold_tns]

# worst paths
foreach {side check} {max setup min hold} {
    set ends [lrange [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack] 0 4]
    puts "\n$check, worst paths"
    puts [format "%9s  %-10s %-60s %s" "slack" "clock" "endpoint" "startpoint"]
    foreach end $ends {
        set clock [get_property $end endpoint_clock]
        puts [format "%9.1f  %-10s %-60s %s" [get_property $end slack] \
            [expr {$clock eq "" ? "-" : [get_name $clock]}] \
            [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
    }
    if {[llength $ends]} {
        report_checks -path_delay $side -to [get_property [lindex $ends 0] endpoint] \
            -format full_clock_expanded -digits 1
    }
}

# unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listing [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $listing -> unconstrained
puts "unconstrained endpoints: $unconstrained"
if {$unconstrained} {
    puts [join [lrange [split [string trim $listing] "\n"] 1 10] "\n"]
}

set figure [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps; %d unconstrained endpoints" \
    $setup_wns $setup_tns $hold_wns $hold_tns $unconstrained]
if {[llength $bare]} {
    append figure "; [llength $bare] loaded nets without parasitics"
}
if {$setup_wns < 0 || $hold_wns < 0 || $unconstrained > 0 || [llength $bare]} {
    fail $figure
}
puts "$key: PASS $figure"
