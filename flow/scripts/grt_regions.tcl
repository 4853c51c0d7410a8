# Global-route capacity over and between the hardened blocks of a top (BLOCKS); nothing at a level
# without blocks. Sourced by the stages that route globally at the top (global_route.tcl,
# hold_fast.tcl), after set_global_routing_layer_adjustment.
#
# M6 over each block copy takes M6_REGION_ADJUSTMENT in place of the closed share (block_m6_adjustment
# in common.tcl says why). GRT_EDGE_MARGIN widens that region by about one gcell at the block's west
# and east edges: the gcell column that holds a west tile's edge (x = 9.69 to 10.26 um) kept a
# capacity of one track, two nets met there (37 overflow, run 017t), and the thirty congestion
# iterations of run 018 cleared it by sending 284 crossings round through the channels on M2 to M4:
# 754 ps of transition at their landing buffers at global route against 299 ps with two iterations.
# With the margin the same global route has no overflow and no such detour (run 019).
#
# CHANNEL_LAYERS closes the listed layers in the channel between two block copies stacked north and
# south, again one gcell wider at each side. Those channels hold no rows and no pins (pdn_top.tcl),
# only the buses from the die's edges that cross them to the spine. Left to the layer assignment,
# they took M2 and M4 there for 140 um (46 and 20 ohm/um against 12 on M6): 145 of the 956 crossings
# over 120 ps at global route; with M2 to M4 closed in the channels, 32 (run 019).

proc block_region_adjustments {} {
  set margin [expr {[env_list GRT_EDGE_MARGIN] ne "" ? $::env(GRT_EDGE_MARGIN) : 0.0}]
  foreach block [env_list BLOCKS] {
    set share [expr {[env_list M6_REGION_ADJUSTMENT] ne "" ? $::env(M6_REGION_ADJUSTMENT) : [block_m6_share $block]}]
    set boxes {}
    foreach inst [block_insts $block] {
      set box [$inst getBBox]
      lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set_global_routing_region_adjustment [list [expr {$x0 - $margin}] $y0 [expr {$x1 + $margin}] $y1] \
        -layer M6 -adjustment $share
    }
    puts "global_route: M6 over [llength $boxes] $block copies lowered by $share, $margin um beyond their west and east edges"
    set channels 0
    foreach layer [env_list CHANNEL_LAYERS] {
      foreach south $boxes {
        foreach north $boxes {
          lassign $south sx0 sy0 sx1 sy1
          lassign $north nx0 ny0 nx1 ny1
          if {$sx0 == $nx0 && $sx1 == $nx1 && $ny0 > $sy1} {
            set_global_routing_region_adjustment \
              [list $sx0 [expr {$sy1 - $margin}] $sx1 [expr {$ny0 + $margin}]] -layer $layer -adjustment 1.0
            incr channels
          }
        }
      }
    }
    if {[env_list CHANNEL_M6_CLOSED] ne ""} {
      foreach channel [closed_channels] {
        set_global_routing_region_adjustment [lmap value $channel {um $value}] -layer M6 -adjustment 0.667
      }
    }
    if {[llength [env_list CHANNEL_LAYERS]]} {
      if {$channels == 0} {
        error "global_route: CHANNEL_LAYERS set, but no channel between two $block copies was found"
      }
      puts "global_route: [env_list CHANNEL_LAYERS] closed in [expr {$channels / [llength [env_list CHANNEL_LAYERS]]}] channels between $block copies"
    }
  }
}

# CHANNEL_M6_CLOSED closes two M6 tracks in three along the channels between stacked block copies on
# the sides of the die that it lists (west, east) for the detailed route, as over a tile, and the
# global router counts the third that is left. With every channel track open the result bus ran along
# the east channel on neighbouring tracks, with 16 to 20 fF of coupling to each side and up to 221 ps
# at its landing buffers at SS, where the same crossing over a tile lands at about 50 ps (run 020).
# The west channel stays open: closed, its mouth at the west edge, where fab_clk and the stream buses
# enter, overflowed in nine gcells (run 021). The tracks left open are those of the crossings' pins
# (floorplan_top.tcl).
proc block_channels {} {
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
  return $channels
}
proc closed_channels {} {
  set die [[ord::get_db_block] getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set channels {}
  foreach channel [block_channels] {
    lassign $channel x0 y0 x1 y1
    if {[expr {($x0 + $x1) / 2 > $middle ? "east" : "west"}] in [env_list CHANNEL_M6_CLOSED]} {
      lappend channels $channel
    }
  }
  return $channels
}
proc close_channel_m6 {} {
  set block [ord::get_db_block]
  set m6 [[[ord::get_db] getTech] findLayer M6]
  set grid [$block findTrackGrid $m6]
  set half [expr {[$m6 getWidth] / 2}]
  set closures {}
  foreach channel [closed_channels] {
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
  if {![llength $closures]} {
    error "close_channel_m6: no M6 track closed, no channel between stacked block copies"
  }
  puts "close_channel_m6: [llength $closures] M6 tracks closed in the channels"
  return $closures
}
