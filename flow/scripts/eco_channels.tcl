# Wires along the channels between stacked block copies, moved onto one M6 track in three.
#
# Over a tile a crossing has a free M6 track between two closed ones and no neighbour; in the channel
# between two stacked tiles every M6 track is open, and the detailed route put the result bus there on
# neighbouring tracks: 16 to 20 fF of coupling to each side, and up to 221 ps of transition at the
# landing buffers at SS, where the same crossing over a tile lands at about 50 ps (run 020). This stage
# closes two M6 tracks in three in each such channel, as the tiles do, routes again every net that has
# an M6 wire along a channel, and takes the closures out again before the database is written: they
# exist only for this route, as the tiles' closed tracks do for the top's detailed route.
#
# Inputs as eco.tcl (INPUT, OUTPUT, TOP_ROUTING_LAYER, DRT_END_ITER, BLOCKS, BLOCK_DIR), and the
# global-route regions of the top's own stages (GRT_EDGE_MARGIN, CHANNEL_LAYERS, M6_REGION_ADJUSTMENT).

set ::clock_tree_built 1
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/grt_regions.tcl
load_design $::env(INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]

set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer [expr {[env_list LAYER_ADJUSTMENT] ne "" ? $::env(LAYER_ADJUSTMENT) : 0.10}]
block_region_adjustments

# The channels: between two copies of a block with the same x span, one above the other
set channels {}
foreach name [env_list BLOCKS] {
  set boxes [lmap inst [block_insts $name] {$inst getBBox}]
  foreach south $boxes {
    foreach north $boxes {
      if {[$south xMin] == [$north xMin] && [$south xMax] == [$north xMax] && [$north yMin] > [$south yMax]} {
        lappend channels [list [$south xMin] [$south yMax] [$south xMax] [$north yMin]]
      }
    }
  }
}
if {![llength $channels]} {
  error "eco_channels: no channel between stacked block copies"
}

# The nets with an M6 wire along a channel (at least a fifth of its length)
proc channel_m6_nets {channels} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer ""
    set previous ""
    while {1} {
      set op [$decoder next]
      # END_DECODE
      if {$op == 12} {
        break
      }
      # PATH, JUNCTION, SHORT start a path on a layer; VIA and TECH_VIA change it
      if {$op in {0 1 2}} {
        set layer [[$decoder getLayer] getName]
        set previous ""
      } elseif {$op in {6 7}} {
        catch {set layer [[$decoder getLayer] getName]}
      } elseif {$op in {4 5}} {
        lassign [$decoder getPoint] x y
        if {$previous ne "" && $layer eq "M6"} {
          lassign $previous px py
          foreach channel $channels {
            lassign $channel x0 y0 x1 y1
            set low [expr {max(min($x, $px), $x0)}]
            set high [expr {min(max($x, $px), $x1)}]
            if {$py == $y && $y > $y0 && $y < $y1 && $high - $low > ($x1 - $x0) / 5} {
              dict set nets [$net getName] $net
            }
          }
        }
        set previous [list $x $y]
      }
    }
  }
  return $nets
}
set moved [channel_m6_nets $channels]
puts "eco_channels: [llength $channels] channels, [dict size $moved] nets with an M6 wire along one"

# Two tracks in three closed, the pins' phase kept open (floorplan_top.tcl: y = 0.020 + 0.064 k um,
# k a multiple of 3)
set grid [$block findTrackGrid $m6]
set half [expr {[$m6 getWidth] / 2}]
set closures {}
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  foreach y [$grid getGridY] {
    if {$y - $half <= $y0 || $y + $half >= $y1} {
      continue
    }
    if {round(($y - [dbu 0.020]) / double([dbu 0.064])) % 3 != 0} {
      lappend closures [odb::dbObstruction_create $block $m6 $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]]
    }
  }
}
puts "eco_channels: [llength $closures] M6 tracks closed in the channels"
# and the global router counts a third of the channels' M6 capacity, as the detailed route will find it
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set_global_routing_region_adjustment [list [um $x0] [um $y0] [um $x1] [um $y1]] -layer M6 -adjustment 0.667
}

remove_fillers
global_route -start_incremental
dict for {name net} $moved {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental {*}[env_list GLOBAL_ROUTE_ARGS]
set end_iter [expr {[env_list DRT_END_ITER] ne "" ? $::env(DRT_END_ITER) : 64}]
detailed_route -droute_end_iter $end_iter -verbose 1 -output_drc $build_dir/6_final.drc

foreach closure $closures {
  odb::dbObstruction_destroy $closure
}
set after [channel_m6_nets $channels]
puts "eco_channels: [dict size $after] nets with an M6 wire along a channel after the route"

check_antennas -report_file $build_dir/6_final.antenna.rpt
write_filled_database
