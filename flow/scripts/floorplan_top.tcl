# Top floorplan: four tiles around the spine, the reference store in the spine's middle

source [file dirname [info script]]/common.tcl
load_design $::env(INPUT)
set block [ord::get_db_block]

set channel $::env(TILE_CHANNEL)
set spine $::env(SPINE_WIDTH)
set margin $::env(CORE_MARGIN)
set tile_master [[ord::get_db] findMaster malambo_tile]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]

# A tile's M4 pins and free M6 tracks both land on the top's tracks when its origin, or its top edge
# when it is mirrored about x, sits at these offsets modulo 0.192 um (four M4 pitches, three M6 pitches).
proc aligned {y residue} {
  set period 0.192
  set base [expr {floor(($y - $residue) / $period) * $period + $residue}]
  while {$base < $y - 1e-6} {
    set base [expr {$base + $period}]
  }
  return [expr {round($base * 1000) / 1000.0}]
}
set south_y [expr {[aligned [expr {$channel + $tile_height}] 0.168] - $tile_height}]
set north_y [aligned [expr {$south_y + $tile_height + $channel}] 0.0]
set east_x [expr {$channel + $tile_width + $spine}]
set die_width [expr {$east_x + $tile_width + $channel}]
set die_height [expr {$north_y + $tile_height + $channel}]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
set spine_x [expr {$channel + $tile_width}]

# M6 tracks on the tiles' offset, so that the free tracks of every tile copy are top tracks
source $platform_dir/openRoad/make_tracks.tcl
set m6 [[[ord::get_db] getTech] findLayer M6]
odb::dbTrackGrid_destroy [$block findTrackGrid $m6]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.020 -y_pitch 0.064

# Tiles: 0 north-west, 1 south-west, 2 north-east, 3 south-east, pin edges facing the spine
set placements {
  0 {west north R0}
  1 {west south MX}
  2 {east north MY}
  3 {east south R180}
}
foreach tile [instances_of malambo_tile] {
  lassign [dict get $placements [instance_index $tile]] side level orient
  set x [expr {$side eq "west" ? $channel : $east_x}]
  set y [expr {$level eq "north" ? $north_y : $south_y}]
  place_macro -macro_name [$tile getName] -location [list $x $y] -orientation $orient -exact
}

# Reference store: two pairs of SRAMs with their pin edges facing across the spine's middle, just
# north and south of the tiles' broadcast and command pins
set pin_reach 0.0
foreach mterm [$tile_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set top [um [$box yMax]]
      if {$top < $tile_height / 2 && $top > $pin_reach} {
        set pin_reach $top
      }
    }
  }
}
set srams [lsort -command compare_index [instances_of fakeram_256x64]]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
set gap [expr {($spine - 2 * $sram_width - $::env(STORE_CHANNEL)) / 2}]
set store_north [expr {$north_y + $pin_reach + $::env(STORE_CLEARANCE)}]
set store_south [expr {$south_y + $tile_height - $pin_reach - $::env(STORE_CLEARANCE) - $sram_height}]
foreach sram $srams {
  set index [instance_index $sram]
  set east [expr {$index % 2}]
  set x [expr {$east ? $spine_x + $spine - $gap - $sram_width : $spine_x + $gap}]
  set y [expr {$index < 2 ? $store_north : $store_south}]
  place_macro -macro_name [$sram getName] -location [list $x $y] -orientation [lindex {MY R0} $east]
}

# A row piece between a store SRAM and the spine's edge is too short for a supply via to M7, so
# pieces narrower than ROW_MIN_WIDTH are dropped
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x [lindex $::env(MACRO_HALO) 0] -halo_width_y [lindex $::env(MACRO_HALO) 1] \
  -row_min_width $::env(ROW_MIN_WIDTH)


# M6 tracks that cross a tile: those that the tile does not close and clear of its M6 supply pins.
# The closed tracks come from the tile's list (the place-and-route abstract has no M6 obstructions,
# abstract.tcl) and lie on the tile's own tracks, so they are looked up by centre.
set closed [dict create]
set obs_file [open [block_m6_file malambo_tile]]
while {[gets $obs_file line] >= 0} {
  if {[string is integer -strict [lindex $line 0]]} {
    dict set closed [expr {([lindex $line 0] + [lindex $line 1]) / 2}] 1
  }
}
close $obs_file
if {[dict size $closed] == 0} {
  error "floorplan: no closed M6 tracks read for the tile"
}
set straps {}
foreach mterm [$tile_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend straps [list [um [$box yMin]] [um [$box yMax]]]
      }
    }
  }
}

proc crossing_tracks {low high} {
  global closed straps tile_height south_y north_y
  set tracks {}
  for {set y [expr {0.020 + 0.064 * ceil(($low - 0.020) / 0.064)}]} {$y < $high} {set y [expr {$y + 0.064}]} {
    if {$y >= $north_y && $y <= $north_y + $tile_height} {
      set local [expr {$y - $north_y}]
    } elseif {$y >= $south_y && $y <= $south_y + $tile_height} {
      set local [expr {$south_y + $tile_height - $y}]
    } else {
      # Between the tiles and beyond them, one track in three as over a tile: at every second track
      # of the channel, the result bus ran there on neighbouring tracks with 16 fF of coupling to
      # each side, and its landing buffers saw up to 264.5 ps at SS (run 019)
      if {round(($y - 0.020) / 0.064) % 3 == 0} {
        lappend tracks $y
      }
      continue
    }
    if {[dict exists $closed [dbu $local]]} {
      continue
    }
    # half a wire and the strap's spacing: 0.072 um beside a wide strap, 0.032 um beside one of the
    # minimum width, which the tile's straps on its closed tracks are
    set free 1
    foreach strap $straps {
      lassign $strap bottom top
      set reach [expr {0.016 + ($top - $bottom > 0.033 ? 0.072 : 0.032) - 0.001}]
      if {$local + $reach > $bottom && $local - $reach < $top} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend tracks $y
    }
  }
  return $tracks
}

# Edge pins on M6, each on a track that runs straight across the tile beside it, as one group
# centred on the middle of the edge, on every STEP-th such track
proc place_edge_pins {names x step} {
  global die_height
  set tracks [crossing_tracks 1.0 [expr {$die_height - 1.0}]]
  set middle [lsearch -sorted -real -bisect $tracks [expr {$die_height / 2}]]
  set index [expr {$middle - $step * [llength $names] / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer M6 -location [list $x [lindex $tracks $index]] \
      -pin_size {0.24 0.032} -force_to_die_boundary
    incr index $step
  }
}

# Stream and AXI4-Lite on the west edge, results on the east edge, and clock, core reset and scan on
# the south edge under the spine
set west [lsearch -all -inline -not -exact [pins_matching {s_axis_* fab_* s_axil_* axil_*}] fab_clk]
set east [pins_matching {res_*}]
set south [pins_matching {core_* scan_*}]
set signals [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]
if {[llength $west] + [llength $east] + [llength $south] + 1 != [llength $signals]} {
  error "floorplan: some pins have no edge group"
}
suppress_message PPL 70
# The west edge's 400 or so pins on every second free track took a band of about 150 um across the
# west tiles, where the global route overflowed by 8,446 on M6 (run 011); they now spread wider
place_edge_pins $west 0.0 $::env(WEST_PIN_TRACK_STEP)
# fab_clk comes in on the west edge in the channel between the west tiles, on the track nearest the
# die's middle that no other pin takes: its root wire then runs along the channel to the spine with
# the tree's double spacing. Over tile_0 that rule fitted no free track between the closed ones, and
# the router left 52 violations on it (run 016).
set taken [dict create]
foreach name $west {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  dict set taken [expr {([$box yMin] + [$box yMax]) / 2}] 1
}
set channel_low [expr {$south_y + $tile_height}]
set best {}
foreach y [crossing_tracks [expr {$channel_low + 1.0}] [expr {$north_y - 1.0}]] {
  if {[dict exists $taken [dbu $y]] || [dict exists $taken [expr {[dbu $y] - [dbu 0.064]}]] ||
      [dict exists $taken [expr {[dbu $y] + [dbu 0.064]}]]} {
    continue
  }
  if {$best eq {} || abs($y - $die_height / 2) < abs($best - $die_height / 2)} {
    set best $y
  }
}
if {$best eq {}} {
  error "floorplan: no free track for fab_clk in the west channel"
}
place_pin -pin_name fab_clk -layer M6 -location [list 0.0 $best] -pin_size {0.24 0.032} -force_to_die_boundary
place_edge_pins $east $die_width $::env(PIN_TRACK_STEP)
set x [expr {$spine_x + 2.0}]
foreach name $south {
  place_pin -pin_name $name -layer M5 -location [list [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}] 0.0] \
    -pin_size {0.024 0.24} -force_to_die_boundary
  set x [expr {$x + 0.48}]
}

write_db $::env(OUTPUT)
report_stage 2_floorplan
