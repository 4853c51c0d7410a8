# What an ECO changed in a level's routed database, against the specification's limits for an ECO.
# Run as: LEVEL=malambo_tile START=build/malambo_tile/eco4/6_final.odb FINAL=build/malambo_tile/b0/6_final.odb
#   openroad -no_init -exit -threads 3 scripts/eco_changes.tcl

set level $::env(LEVEL)
set touched_limit [expr {[info exists ::env(TOUCHED_PCT)] ? $::env(TOUCHED_PCT) : 6.0}]
set hold_limit [expr {[info exists ::env(HOLD_BUFFER_PCT)] ? $::env(HOLD_BUFFER_PCT) : 10.0}]
# repair_timing -hold names its buffers hold<n>, and the B0 ECO its delay cells on short branches
# hold_branch<n> (flow/scripts/eco_b0.tcl)
set hold_names [expr {[info exists ::env(HOLD_NAMES)] ? $::env(HOLD_NAMES) : {^hold[0-9]+$ ^hold_branch[0-9]+$}}]

proc fail {key reason} {
    puts "$key: FAIL $::level: $reason"
    exit 1
}

# Standard cells by name with master, origin and orientation; macros alike; the area of the cells
# and of the hold buffers among them; and every shape of the supply nets. Fill and taps are left out,
# since an ECO places fill again under new names.
proc survey {path} {
    if {![file readable $path]} {
        fail eco_cells "no readable database at $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set chip [$db getChip]
    if {$chip eq "NULL"} {
        fail eco_cells "no design in $path"
    }
    set block [$chip getBlock]
    set units [$block getDbUnitsPerMicron]
    set cells [dict create]
    set macros [dict create]
    set area 0.0
    set hold_area 0.0
    set hold_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set place [list [$master getName] {*}[$inst getOrigin] [$inst getOrient]]
        if {[$master isBlock]} {
            dict set macros [$inst getName] $place
            continue
        }
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
            continue
        }
        dict set cells [$inst getName] $place
        set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        set area [expr {$area + $cell_area}]
        set name [lindex [split [$inst getName] /] end]
        set hold [regexp {^HB\d} [$master getName]]
        foreach pattern $::hold_names {
            if {[regexp $pattern $name]} {
                set hold 1
            }
        }
        if {$hold} {
            set hold_area [expr {$hold_area + $cell_area}]
            incr hold_count
        }
    }
    set supply {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    set layer [expr {$via ne "NULL" ? [$via getName] : [[$box getBlockVia] getName]}]
                } else {
                    set layer [[$box getTechLayer] getName]
                }
                lappend supply "[$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    odb::dbDatabase_destroy $db
    if {[dict size $cells] == 0} {
        fail eco_cells "no standard cells in $path"
    }
    return [dict create cells $cells macros $macros area $area hold_area $hold_area hold_count $hold_count \
        supply $supply]
}

set start [survey $::env(START)]
set final [survey $::env(FINAL)]
puts "$level: $::env(START) against $::env(FINAL)"

# Standard cells
set counts [dict create added 0 removed 0 resized 0 moved 0]
set examples [dict create added {} removed {} resized {} moved {}]
proc note {kind name} {
    dict incr ::counts $kind
    if {[llength [dict get $::examples $kind]] < 5} {
        dict lappend ::examples $kind $name
    }
}
set start_cells [dict get $start cells]
set final_cells [dict get $final cells]
dict for {name place} $final_cells {
    if {![dict exists $start_cells $name]} {
        note added $name
    } elseif {[lindex [dict get $start_cells $name] 0] ne [lindex $place 0]} {
        note resized $name
    } elseif {[dict get $start_cells $name] ne $place} {
        note moved $name
    }
}
dict for {name place} $start_cells {
    if {![dict exists $final_cells $name]} {
        note removed $name
    }
}
dict for {kind count} $counts {
    puts [format "  %-8s %6d  %s" $kind $count [join [dict get $examples $kind] " "]]
}

# Macros and the supply grid are frozen
set frozen_misses {}
dict for {name place} [dict get $start macros] {
    if {![dict exists [dict get $final macros] $name]} {
        lappend frozen_misses "macro $name removed"
    } elseif {[dict get $final macros $name] ne $place} {
        lappend frozen_misses "macro $name moved or changed ([dict get $final macros $name])"
    }
}
foreach name [dict keys [dict get $final macros]] {
    if {![dict exists [dict get $start macros] $name]} {
        lappend frozen_misses "macro $name added"
    }
}
set shapes [dict create]
foreach shape [dict get $start supply] {
    dict incr shapes $shape
}
foreach shape [dict get $final supply] {
    dict incr shapes $shape -1
}
set shape_changes 0
dict for {shape count} $shapes {
    if {$count != 0} {
        incr shape_changes [expr {abs($count)}]
        if {$shape_changes <= 5} {
            lappend frozen_misses "supply shape [expr {$count > 0 ? "removed" : "added"}]: $shape"
        }
    }
}

# Verdicts
set touched [expr {[dict get $counts added] + [dict get $counts removed] + [dict get $counts resized] + [dict get $counts moved]}]
set share [expr {100.0 * $touched / [dict size $start_cells]}]
set cells_figure [format "%.2f%% of %d standard cells touched: %d added, %d removed, %d resized, %d moved (at most %s%%)" \
    $share [dict size $start_cells] [dict get $counts added] [dict get $counts removed] [dict get $counts resized] \
    [dict get $counts moved] $touched_limit]
set hold_share [expr {100.0 * [dict get $final hold_area] / [dict get $final area]}]
set hold_figure [format "%.2f%% of the cell area: %d hold buffers, %.1f of %.1f um2 (%d and %.1f um2 before the ECO; at most %s%%)" \
    $hold_share [dict get $final hold_count] [dict get $final hold_area] [dict get $final area] \
    [dict get $start hold_count] [dict get $start hold_area] $hold_limit]
set frozen_figure [format "%d macros and %d supply shapes" [dict size [dict get $start macros]] \
    [llength [dict get $start supply]]]

set failed 0
if {$share > $touched_limit} {
    puts "eco_cells: FAIL $level: $cells_figure"
    set failed 1
} else {
    puts "eco_cells: PASS $level: $cells_figure"
}
if {$hold_share > $hold_limit} {
    puts "eco_hold_buffers: FAIL $level: $hold_figure"
    set failed 1
} else {
    puts "eco_hold_buffers: PASS $level: $hold_figure"
}
if {[llength $frozen_misses]} {
    puts "eco_frozen: FAIL $level: $frozen_figure, $shape_changes supply shapes differ; [join $frozen_misses {; }]"
    set failed 1
} else {
    puts "eco_frozen: PASS $level: $frozen_figure unchanged"
}
exit $failed
