# Share of SLVT cells in a placed or routed database, taps and fill aside, against the specification's 25% per level.
# Usage: ODB=build/malambo_tile/3_place.odb openroad -no_init -exit scripts/vt_share.tcl

set limit_pct 25.0
read_db $::env(ODB)

set counts [dict create SL 0 L 0 R 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    incr total
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
        puts "FAIL vt_share: no threshold flavour in [$master getName]"
        exit 1
    }
    dict incr counts $flavour
}
if {$total == 0} {
    puts "FAIL vt_share: no standard cells in $::env(ODB)"
    exit 1
}

foreach {flavour label} {SL SLVT L LVT R RVT} {
    puts [format "%-5s %7d %5.1f%%" $label [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit_pct} {
    puts [format "FAIL vt_share: %.1f%% of %d cells are SLVT, limit %.0f%%" $share $total $limit_pct]
    exit 1
}
puts [format "PASS vt_share: %.1f%% of %d cells are SLVT, limit %.0f%%" $share $total $limit_pct]
