# Utilization of a level's core: standard cells, taps and macros over the core area.
# Run as: LEVEL=malambo_tile ODB=build/malambo_tile/6_final.odb openroad -no_init -exit -threads 3 scripts/utilization.tcl

set level $::env(LEVEL)

# The tile is sized to 48% within a point. The top's outline is set by the tiles and their
# channels, so it has no target and its figure is printed for the record.
set targets {malambo_tile {48.0 1.0}}
if {[info exists ::env(TARGET_PCT)]} {
    dict set targets $level [list $::env(TARGET_PCT) [expr {[info exists ::env(TOLERANCE_PCT)] ? $::env(TOLERANCE_PCT) : 1.0}]]
}

proc fail {reason} {
    puts "utilization: FAIL $reason"
    exit 1
}

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    fail "no readable database in ODB"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc um2 {width height} {
    return [expr {double($width) * $height / $::units / $::units}]
}

set areas [dict create cells 0.0 taps 0.0 macros 0.0]
set counts [dict create cells 0 taps 0 macros 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch -- [$master getType] {
        CORE_SPACER - CORE_ANTENNACELL {
            continue
        }
        CORE_WELLTAP {
            set kind taps
        }
        default {
            set kind [expr {[$master isBlock] ? "macros" : "cells"}]
        }
    }
    dict set areas $kind [expr {[dict get $areas $kind] + [um2 [$master getWidth] [$master getHeight]]}]
    dict incr counts $kind
}
set core [$block getCoreArea]
set core_area [um2 [$core dx] [$core dy]]
if {$core_area <= 0 || [dict get $counts cells] == 0} {
    fail "no core or no standard cells in $::env(ODB)"
}

puts "utilization of $level, $::env(ODB)"
puts [format "  %-8s %8s %12s" "" count "area (um2)"]
foreach kind {cells taps macros} {
    puts [format "  %-8s %8d %12.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts [format "  %-8s %8s %12.1f (%.3f x %.3f um)" core "" $core_area [expr {double([$core dx]) / $units}] [expr {double([$core dy]) / $units}]]

set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set percent [expr {100.0 * $used / $core_area}]
if {![dict exists $targets $level]} {
    puts [format "utilization: PASS %.2f%% of the core (no target for %s)" $percent $level]
    exit 0
}
lassign [dict get $targets $level] target tolerance
set figure [format "%.2f%% of the core in cells, taps and macros (target %s%% within %s)" $percent $target $tolerance]
if {abs($percent - $target) > $tolerance} {
    fail $figure
}
puts "utilization: PASS $figure"
