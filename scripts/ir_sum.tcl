#!/usr/bin/env tclsh
# Static IR drop of each rail through both levels: the tile's worst drop plus the top's, against 3%.
# Usage: tclsh scripts/ir_sum.tcl [TILE_OUT [TOP_OUT [LIMIT_PCT]]]
# Each OUT is a folder of a signoff run with its report.json (default build/signoff/LEVEL).

package require json

set tile_out [expr {$argc > 0 ? [lindex $argv 0] : "build/signoff/malambo_tile"}]
set top_out [expr {$argc > 1 ? [lindex $argv 1] : "build/signoff/malambo_top"}]
set limit_pct [expr {$argc > 2 ? [lindex $argv 2] : 3.0}]

proc fail {reason} {
    puts "ir_sum: FAIL $reason"
    exit 1
}

# The worst drop of each supply net in one run, in percent of the supply. signoff names each item
# drop/NET and begins its text with the figure.
proc drops {out} {
    set path $out/report.json
    if {![file readable $path]} {
        fail "no report at $path"
    }
    set file [open $path]
    set report [json::json2dict [read $file]]
    close $file
    if {![dict exists $report checks ir items]} {
        fail "$path has no ir check"
    }
    set found {}
    foreach item [dict get $report checks ir items] {
        set name [dict get $item name]
        set text [dict get $item text]
        if {![regexp {^drop/(.+)$} $name -> net]} {
            continue
        }
        if {[dict get $item status] ni {pass fail} || ![regexp {^([-+0-9.eE]+) %} $text -> percent]} {
            fail "$path, $name: [dict get $item status], $text"
        }
        dict set found $net $percent
    }
    if {![dict size $found]} {
        fail "$path has no drop/NET item under ir"
    }
    return $found
}

set tile [drops $tile_out]
set top [drops $top_out]

puts "static IR drop per rail, tile ($tile_out) plus top ($top_out)"
puts [format "%-8s %9s %9s %9s %9s" rail "tile (%)" "top (%)" "sum (%)" "limit (%)"]
set over {}
set rows {}
foreach net [lsort -unique [concat [dict keys $tile] [dict keys $top]]] {
    if {![dict exists $tile $net] || ![dict exists $top $net]} {
        fail "$net is analysed at [expr {[dict exists $tile $net] ? "the tile" : "the top"}] alone"
    }
    set sum [expr {[dict get $tile $net] + [dict get $top $net]}]
    puts [format "%-8s %9.3f %9.3f %9.3f %9.2f" $net [dict get $tile $net] [dict get $top $net] $sum $limit_pct]
    lappend rows [format "%s %.2f%% + %.2f%% = %.2f%%" $net [dict get $tile $net] [dict get $top $net] $sum]
    if {$sum > $limit_pct} {
        lappend over $net
    }
}

set figure "[join $rows ", "] (at most $limit_pct% each)"
if {[llength $over]} {
    fail $figure
}
puts "ir_sum: PASS $figure"
