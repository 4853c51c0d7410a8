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
    if {[llength [env_list CHANNEL_LAYERS]]} {
      if {$channels == 0} {
        error "global_route: CHANNEL_LAYERS set, but no channel between two $block copies was found"
      }
      puts "global_route: [env_list CHANNEL_LAYERS] closed in [expr {$channels / [llength [env_list CHANNEL_LAYERS]]}] channels between $block copies"
    }
  }
}
