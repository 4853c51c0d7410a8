# Floorplan and scan targets of a placed level, held against its database and the flow's settings.
# Run as: LEVEL=malambo_tile ODB=build/malambo_tile/3_gpl.odb SETTINGS=Makefile \
#         openroad -exit scripts/check_floorplan.tcl
# Later settings files override earlier ones, so a case under tests/cases/ can change one value.
# A miss that signoff/pending lists under check_floorplan/LEVEL/ITEM is printed as open and passes.

set level $::env(LEVEL)
set failures 0
set passes 0

# open items of this script
set pending {}
if {[file readable signoff/pending]} {
    set file [open signoff/pending]
    foreach line [split [read $file] "\n"] {
        if {[regexp "^check_floorplan/$level/(\\S+)\\s+(.*)$" $line -> item reason]} {
            dict set pending $item $reason
        }
    }
    close $file
}
set seen {}

proc result {name ok detail} {
    lappend ::seen $name
    if {$ok && [dict exists $::pending $name]} {
        incr ::failures
        puts "FAIL $name: $detail, but signoff/pending still lists it"
    } elseif {$ok} {
        incr ::passes
        puts "PASS $name: $detail"
    } elseif {[dict exists $::pending $name]} {
        incr ::passes
        puts "OPEN $name: $detail ([dict get $::pending $name])"
    } else {
        incr ::failures
        puts "FAIL $name: $detail"
    }
}

proc finish {} {
    foreach name [dict keys $::pending] {
        if {$name ni $::seen} {
            incr ::failures
            puts "FAIL $name: listed in signoff/pending, but no such item was checked"
        }
    }
    puts "check_floorplan $::level: $::passes passed, $::failures failed"
    exit [expr {$::failures > 0}]
}

# targets, and the settings that hold them

set targets {
    malambo_tile {
        utilization_pct 48.0
        aspect 2.0
        top_layer M6
        chains 8
    }
    malambo_top {
        top_layer M7
        chains 9
        channel_um 12.0
    }
}
if {![dict exists $targets $level]} {
    result level 0 "no targets for $level"
    finish
}
set target [dict get $targets $level]

set settings {}
foreach path $::env(SETTINGS) {
    if {![file readable $path]} {
        result settings 0 "cannot read $path"
        continue
    }
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^(?:export\s+)?([A-Z][A-Z0-9_]*)\s*(?:\?=|:=|=)\s*([^#]*?)\s*(?:#.*)?$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $file
}

proc setting {name} {
    if {![dict exists $::settings $name]} {
        result setting/$name 0 "not set in $::env(SETTINGS)"
        return ""
    }
    return [dict get $::settings $name]
}

set top_layer [dict get $target top_layer]
set prefix [expr {$level eq "malambo_tile" ? "TILE" : "TOP"}]
set value [setting ${prefix}_MAX_ROUTING_LAYER]
if {$value ne ""} {
    result setting/${prefix}_MAX_ROUTING_LAYER [expr {$value eq $top_layer}] "$value (target $top_layer)"
}

if {$level eq "malambo_tile"} {
    set value [setting TILE_UTILIZATION]
    if {$value ne ""} {
        set percent [expr {$value > 1.0 ? $value : 100.0 * $value}]
        set wanted [dict get $target utilization_pct]
        result setting/TILE_UTILIZATION [expr {abs($percent - $wanted) < 0.01}] "$value (target $wanted%)"
    }
    set value [setting TILE_ASPECT]
    if {$value ne ""} {
        set wanted [dict get $target aspect]
        result setting/TILE_ASPECT [expr {abs($value - $wanted) < 0.001}] "$value (height over width, target $wanted)"
    }
    set value [setting SCAN_CHAINS]
    if {$value ne ""} {
        set wanted [dict get $target chains]
        result setting/SCAN_CHAINS [expr {$value == $wanted}] "$value (target $wanted)"
    }
}

# database

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]

proc um {dbu} {
    return [expr {double($dbu) / $::units}]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# Output-pin boxes of a master, to find the edge that an SRAM's pins sit on
proc pin_side {inst} {
    set box [$inst getBBox]
    set xs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [$iterm getBBox]
        lappend xs [expr {([$pins xMin] + [$pins xMax]) / 2}]
    }
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set mean [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    return [expr {$mean > $middle ? "east" : "west"}]
}

# Every macro of the given master has its pins facing another one's across a channel
proc check_facing {master_name most_channel} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend macros $inst
        }
    }
    if {![llength $macros]} {
        result macros/$master_name 0 "no instance"
        return
    }
    set lonely {}
    set widest 0.0
    foreach inst $macros {
        set box [$inst getBBox]
        set side [pin_side $inst]
        set partner ""
        foreach other $macros {
            if {$other eq $inst || [pin_side $other] eq $side} {
                continue
            }
            set far [$other getBBox]
            if {[$far yMax] <= [$box yMin] || [$far yMin] >= [$box yMax]} {
                continue
            }
            set gap [expr {$side eq "east" ? [$far xMin] - [$box xMax] : [$box xMin] - [$far xMax]}]
            if {$gap >= 0 && [um $gap] <= $most_channel} {
                set partner $other
                set widest [expr {max($widest, [um $gap])}]
            }
        }
        if {$partner eq ""} {
            lappend lonely [$inst getName]
        }
    }
    result macros/$master_name [expr {![llength $lonely]}] \
        "[llength $macros] placed in facing pairs, channels up to [format %.2f $widest] um (at most $most_channel)[expr {[llength $lonely] ? ", alone: [lrange $lonely 0 3]" : ""}]"
}

# Routing layers: no pin, strap or wire of the level lies above its top layer
set highest [[$tech findLayer $top_layer] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $highest} {
                dict set above [[$box getTechLayer] getName] 1
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
                dict set above [$layer getName] 1
            }
        }
    }
}
result layers/database [expr {![dict size $above]}] \
    "pins and straps up to $top_layer[expr {[dict size $above] ? ", also on [dict keys $above]" : ""}]"

# Macros lie inside the core and apart from each other, ahead of the cells' legalization
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set misplaced {}
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend misplaced "[$inst getName] outside the core"
    }
}
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        set one [$first getBBox]
        set two [$second getBBox]
        if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
            lappend misplaced "[$first getName] over [$second getName]"
        }
    }
}
result macros/placed [expr {[llength $macros] && ![llength $misplaced]}] \
    "[llength $macros] macros placed in the core without overlap[expr {[llength $misplaced] ? ", but: [lrange $misplaced 0 2]" : ""}]"

# Scan chains: trace each scan_in port through buffers and flops to its scan_out port
proc passes_through {master} {
    return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[passes_through $master]} {
            foreach out [$inst getITerms] {
                if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                    lappend found {*}[sinks [$out getNet]]
                }
            }
        } elseif {$pin eq "SI" || ([$master isBlock] && [string match scan_in* $pin])} {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found $bterm
        }
    }
    return $found
}

proc clock_root {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate getIoType] eq "OUTPUT"} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set source [$driver getInst]
        set next ""
        foreach pin {A CLK} {
            if {[$source findITerm $pin] ne "NULL"} {
                set next [$source findITerm $pin]
                break
            }
        }
        if {$next eq ""} {
            return ""
        }
        set iterm $next
    }
    return ""
}

set chain_flops {}
proc trace_chain {index} {
    set block [ord::get_db_block]
    set start [$block findBTerm [format {scan_in[%d]} $index]]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
        return [list 0 "scan_in\[$index\] is not connected"]
    }
    set net [$start getNet]
    set flops 0
    set last ""
    set clocks {}
    for {set step 0} {$step < 200000} {incr step} {
        set next [sinks $net]
        if {[llength $next] != 1} {
            return [list 0 "[llength $next] scan loads after $flops flops[expr {$last ne "" ? " (at [$last getName])" : ""}]"]
        }
        set next [lindex $next 0]
        if {[string match *BTerm* $next]} {
            set name [$next getName]
            if {$name ne [format {scan_out[%d]} $index]} {
                return [list 0 "reaches $name"]
            }
            if {$last ne "" && [string match *first_stage* [$last getName]]} {
                return [list 0 "ends on the synchronizer first stage [$last getName]"]
            }
            if {$flops == 0} {
                return [list 0 "reaches $name through no flop of this level"]
            }
            if {[llength $clocks] > 1} {
                return [list 0 "$flops flops on the clocks $clocks"]
            }
            return [list 1 "$flops flops on [expr {[llength $clocks] ? $clocks : {no clock}}], ends on [expr {$last eq "" ? "nothing" : [$last getName]}]"]
        }
        set inst [$next getInst]
        if {[[$inst getMaster] isBlock]} {
            set out [$inst findITerm [format {scan_out[%d]} $index]]
            if {$out eq "NULL" || [$out getNet] eq "NULL"} {
                return [list 0 "[$inst getName] has no scan_out\[$index\] connection"]
            }
            set last ""
            set net [$out getNet]
            continue
        }
        if {[dict exists $::chain_flops [$inst getName]]} {
            return [list 0 "loops back to [$inst getName]"]
        }
        dict set ::chain_flops [$inst getName] $index
        incr flops
        set last $inst
        set root [clock_root $inst]
        if {$root ni $clocks} {
            lappend clocks $root
        }
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            return [list 0 "[$inst getName] drives nothing"]
        }
    }
    return [list 0 "no end after $step flops"]
}

set chains [dict get $target chains]
for {set index 0} {$index < $chains} {incr index} {
    lassign [trace_chain $index] ok detail
    result chain/$index $ok $detail
}
if {[$block findBTerm [format {scan_in[%d]} $chains]] ne "NULL"} {
    result chains 0 "scan_in\[$chains\] exists, but the target is $chains chains"
}
set unstitched {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chain_flops [$inst getName]]} {
        lappend unstitched [$inst getName]
    }
}
result chains/every_flop [expr {[dict size $chain_flops] && ![llength $unstitched]}] \
    "[dict size $chain_flops] scan flops on $chains chains, [llength $unstitched] on none[expr {[llength $unstitched] ? " ([lrange $unstitched 0 2])" : ""}]"

# Pins: the side and layer of every signal pin
proc pin_edges {names} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set edges {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set matched 0
        foreach pattern $names {
            if {[string match $pattern [$bterm getName]]} {
                set matched 1
            }
        }
        if {!$matched} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                set edge inside
                if {[$box xMax] >= [$die xMax]} {
                    set edge east
                } elseif {[$box xMin] <= [$die xMin]} {
                    set edge west
                } elseif {[$box yMax] >= [$die yMax]} {
                    set edge north
                } elseif {[$box yMin] <= [$die yMin]} {
                    set edge south
                }
                dict lappend edges "$edge $layer" [$bterm getName]
            }
        }
    }
    return $edges
}

# M6 shapes of a set of boxes that would stop a minimum wire on the given track
proc blocked_tracks {tracks boxes} {
    set m6 [[[ord::get_db] getTech] findLayer M6]
    set clearance [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]
    set blocked {}
    foreach box $boxes {
        set low [expr {[lindex $box 0] - $clearance}]
        set high [expr {[lindex $box 1] + $clearance}]
        foreach track $tracks {
            if {$track > $low && $track < $high} {
                dict set blocked $track 1
            }
        }
    }
    return $blocked
}

if {$level eq "malambo_tile"} {
    # outline and utilization
    set width [um [$core dx]]
    set height [um [$core dy]]
    set aspect [dict get $target aspect]
    result outline [expr {abs($height / $width - $aspect) <= 0.01 * $aspect}] \
        [format "core %.3f x %.3f um, %.3f high per wide (target %.1f within 1%%)" $width $height [expr {$height / $width}] $aspect]

    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
            continue
        }
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    # The target holds for the routed tile. Before routing, the clock tree and hold repair still
    # add about three points (46.90% placed and 48.69% routed in run 008).
    set utilization [expr {100.0 * $used / ($width * $height)}]
    set wanted [dict get $target utilization_pct]
    set routed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    set low [expr {$wanted - ($routed ? 1.0 : 3.0)}]
    result utilization [expr {$utilization >= $low && $utilization <= $wanted + 1.0}] \
        [format "%.2f%% of the core in cells, taps and macros, %s (target %.0f%%, %.0f%% to %.0f%% here)" $utilization \
            [expr {$routed ? "routed" : "before routing"}] $wanted $low [expr {$wanted + 1.0}]]

    # pins
    set edges [pin_edges *]
    set wrong [dict remove $edges "east M4"]
    result pins [expr {![dict size $wrong] && [dict exists $edges "east M4"]}] \
        "[expr {[dict exists $edges "east M4"] ? [llength [dict get $edges "east M4"]] : 0}] pin shapes on the east edge on M4[expr {[dict size $wrong] ? ", others: [dict keys $wrong]" : ""}]"
    set lowest_result ""
    set highest_other ""
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set y [[$bterm getBBox] yMin]
        if {[string match out_* [$bterm getName]]} {
            set lowest_result [expr {$lowest_result eq "" ? $y : min($lowest_result, $y)}]
        } else {
            set highest_other [expr {$highest_other eq "" ? $y : max($highest_other, $y)}]
        }
    }
    result pins/order [expr {$lowest_result ne "" && $highest_other ne "" && $lowest_result > $highest_other}] \
        "result pins from [um $lowest_result] um, the others up to [um $highest_other] um"

    # macros: frame-buffer pairs face a channel, context SRAMs face east from the west end
    check_facing fakeregfile_64x64 9.0
    set contexts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
            lappend contexts $inst
        }
    }
    set astray {}
    foreach inst $contexts {
        if {[pin_side $inst] ne "east" || [um [expr {[[$inst getBBox] xMin] - [$core xMin]}]] > 1.0} {
            lappend astray "[$inst getName] [$inst getOrient]"
        }
    }
    result macros/fakeram7_128x64 [expr {[llength $contexts] && ![llength $astray]}] \
        "[llength $contexts] at the west edge with pins east[expr {[llength $astray] ? ", astray: $astray" : ""}]"

    # Every third M6 track is free: the grid leaves it out and no M6 shape of the tile covers it
    set m6 [$tech findLayer M6]
    set pitch [$m6 getPitch]
    set grid [$block findTrackGrid $m6]
    set tracks [expr {$grid eq "NULL" ? {} : [lsort -integer -unique [$grid getGridY]]}]
    set residues {}
    foreach y $tracks {
        dict incr residues [expr {($y - [lindex $tracks 0]) % (3 * $pitch)}]
    }
    set free {}
    if {[dict size $residues] == 2 && [lsort -integer [dict keys $residues]] eq [list 0 $pitch]} {
        for {set y [expr {[lindex $tracks 0] + 2 * $pitch}]} {$y < [$die yMax]} {incr y [expr {3 * $pitch}]} {
            lappend free $y
        }
    }
    set all_tracks [expr {[llength $tracks] + [llength $free]}]
    # a third of all M6 tracks free, to the one track that the die's height leaves over
    result keepout/grid [expr {[llength $free] > 0 && 3 * [llength $free] >= $all_tracks - 2}] \
        [format "%d M6 tracks in %d of every 3, %d free: %.1f%% of all %d" [llength $tracks] [dict size $residues] \
            [llength $free] [expr {$all_tracks ? 100.0 * [llength $free] / $all_tracks : 0}] $all_tracks]
    set boxes {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] eq $m6} {
                    lappend boxes [list [$box yMin] [$box yMax]]
                }
            }
        }
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $m6} {
            lappend boxes [list [$box yMin] [$box yMax]]
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $m6} {
                    lappend boxes [list [$box yMin] [$box yMax]]
                }
            }
        }
    }
    set blocked [blocked_tracks $free $boxes]
    result keepout/shapes [expr {[llength $free] > 0 && ![dict size $blocked]}] \
        "[llength $boxes] M6 shapes, [dict size $blocked] of [llength $free] free tracks covered[expr {[dict size $blocked] ? " (first at [um [lindex [dict keys $blocked] 0]] um)" : ""}]"
} else {
    # tiles: orientation by quadrant, channels to each other and to the die edge
    set wanted {tile_0 {R0 west north} tile_1 {MX west south} tile_2 {MY east north} tile_3 {R180 east south}}
    set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set boxes {}
    dict for {name place} $wanted {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            result tiles/$name 0 "not found"
            continue
        }
        lassign $place orient side half
        set box [$inst getBBox]
        dict set boxes $name $box
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set at [list [expr {$x < $die_middle_x ? "west" : "east"}] [expr {$y > $die_middle_y ? "north" : "south"}]]
        result tiles/$name [expr {[$inst getOrient] eq $orient && $at eq [list $side $half]}] \
            "[$inst getOrient] at the $at (target $orient at the $side $half)"
    }
    set most [dict get $target channel_um]
    if {[dict size $boxes] == 4} {
        set gaps [dict create \
            "west tiles" [expr {[[dict get $boxes tile_0] yMin] - [[dict get $boxes tile_1] yMax]}] \
            "east tiles" [expr {[[dict get $boxes tile_2] yMin] - [[dict get $boxes tile_3] yMax]}] \
            "west edge" [expr {min([[dict get $boxes tile_0] xMin], [[dict get $boxes tile_1] xMin]) - [$die xMin]}] \
            "east edge" [expr {[$die xMax] - max([[dict get $boxes tile_2] xMax], [[dict get $boxes tile_3] xMax])}] \
            "north edge" [expr {[$die yMax] - max([[dict get $boxes tile_0] yMax], [[dict get $boxes tile_2] yMax])}] \
            "south edge" [expr {min([[dict get $boxes tile_1] yMin], [[dict get $boxes tile_3] yMin]) - [$die yMin]}]]
        dict for {between gap} $gaps {
            result channel/[string map {" " _} $between] [expr {$gap >= 0 && [um $gap] <= $most}] \
                [format "%.2f um (at most %.0f)" [um $gap] $most]
        }
    }

    # pins: stream and AXI4-Lite on the west edge, results on the east edge
    foreach {patterns side} {{s_axis_* s_axil_*} west {res_*} east} {
        set edges [pin_edges $patterns]
        set astray [dict filter $edges script {key names} {expr {[lindex $key 0] ne $side}}]
        result pins/$side [expr {[dict size $edges] && ![dict size $astray]}] \
            "$patterns on the $side edge[expr {[dict size $astray] ? ", others: [dict keys $astray]" : ""}]"
    }

    # reference store: pin edges face each other
    check_facing fakeram_256x64 12.0

    # The tiles' abstracts leave every third M6 track of the top open over each tile
    set m6 [$tech findLayer M6]
    set pitch [$m6 getPitch]
    set grid [$block findTrackGrid $m6]
    set tracks [expr {$grid eq "NULL" ? {} : [lsort -integer -unique [$grid getGridY]]}]
    dict for {name box} $boxes {
        set inst [$block findInst $name]
        set transform [$inst getTransform]
        set shapes {}
        foreach obstruction [[$inst getMaster] getObstructions] {
            if {[$obstruction getTechLayer] eq $m6} {
                set rect [odb::Rect]
                $rect init [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]
                $transform apply $rect
                lappend shapes [list [$rect yMin] [$rect yMax]]
            }
        }
        set over [lmap y $tracks {expr {$y > [$box yMin] && $y < [$box yMax] ? $y : [continue]}}]
        set blocked [blocked_tracks $over $shapes]
        set open [lmap y $over {expr {[dict exists $blocked $y] ? [continue] : $y}}]
        set widest 0
        foreach low [lrange $open 0 end-1] high [lrange $open 1 end] {
            set widest [expr {max($widest, $high - $low)}]
        }
        result keepout/$name [expr {[llength $over] && [llength $open] >= [llength $over] / 3 && $widest <= 3 * $pitch}] \
            "[llength $open] of [llength $over] top M6 tracks open over the tile, widest gap [um $widest] um"
    }
}

finish
