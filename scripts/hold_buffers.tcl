# Area of hold buffers in a level's database, against the specification's 10% of the cell area.
# Run as: ODB=build/malambo_tile/6_final.odb openroad -no_init -exit -threads 3 scripts/hold_buffers.tcl

set limit_pct [expr {[info exists ::env(HOLD_BUFFER_PCT)] ? $::env(HOLD_BUFFER_PCT) : 10.0}]

# repair_timing -hold names its buffers hold<n>. An ECO that names its own passes its patterns
# (regular expressions) in HOLD_NAMES.
set patterns [expr {[info exists ::env(HOLD_NAMES)] ? $::env(HOLD_NAMES) : {^hold[0-9]+$}}]

proc fail {reason} {
    puts "hold_buffer_area: FAIL $reason"
    exit 1
}

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    fail "no readable database in ODB"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $::units / $::units}]
}

set total 0.0
set cells 0
set hold_area 0.0
set hold_count 0
set by_master {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    set total [expr {$total + [area $master]}]
    incr cells

    # inserted hold buffers by name, and delay cells wherever they came from
    set name [lindex [split [$inst getName] /] end]
    set inserted 0
    foreach pattern $patterns {
        if {[regexp $pattern $name]} {
            set inserted 1
        }
    }
    if {$inserted || [regexp {^HB\d} [$master getName]]} {
        set hold_area [expr {$hold_area + [area $master]}]
        incr hold_count
        dict incr by_master [$master getName]
    }
}
if {$cells == 0} {
    fail "no standard cells in $::env(ODB)"
}

puts "hold buffers in $::env(ODB) (names $patterns, and delay cells)"
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $by_master] {
    puts [format "  %-24s %6d" $master $count]
}
set share [expr {100.0 * $hold_area / $total}]
set figure [format "%.2f%% of the cell area: %d hold buffers, %.1f um2 of %.1f um2 in %d cells (at most %s%%)" \
    $share $hold_count $hold_area $total $cells $limit_pct]
if {$share > $limit_pct} {
    fail $figure
}
puts "hold_buffer_area: PASS $figure"
