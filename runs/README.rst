Runs
====

Each run that decided something, with the stage it reached. Slack is setup at SS 0.63 V 100 C with 25 ps
of uncertainty and the 5% derates; up to run 003 with ideal clocks, from run 004 on with the clock
tree propagated, and hold at FF. Figures before routing rest on placement or global-route
estimates; routed figures on the flow's own extraction unless a sign-off run is named. Records:
``NNN_*.rst`` beside this file. Commits are of this repository.

.. list-table::
   :header-rows: 1
   :widths: 7 11 10 13 10 11 9 9 11 9

   * - run
     - level
     - commit
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - cell area (um\ :sup:`2`)
     - DRC
   * - 001a
     - tile, ROWS = 4
     - 608ac50 with later row edits
     - synthesis
     -
     -
     - not run
     -
     - 16,000 with macros
     - not run
   * - 001b
     - tile, ROWS = 3
     - a5c7b64
     - synthesis
     -
     -
     - not run
     -
     - 14,380 with macros
     - not run
   * - 002a
     - tile
     - a5c7b64
     - detailed placement, repair_design only
     - -143.3
     - -38,407
     - not run
     - 0 (global route)
     - 11,074.9
     - not run
   * - 002b
     - tile
     - ef913b6
     - detailed placement with repair_timing
     - -2.3
     - -15.9
     - not run
     - 0 (global route)
     - 11,180.4
     - not run
   * - 002c
     - tile
     - bdfba14
     - detailed placement with repair_timing
     - -0.9
     - -1.5
     - not run
     - 0 (global route)
     - 10,905.1
     - not run
   * - 003
     - top
     - 749df27 (working tree)
     - detailed placement with repair_timing
     - -18.9
     - -122.6
     - not run
     - not run
     - 4,088.7 (tiles as macros)
     - not run
   * - 003b
     - top
     - bdfba14
     - detailed placement with repair_timing
     - -7.4
     - -39.7
     - not run
     - not run
     - 4,057.8 (tiles as macros)
     - not run
   * - 004
     - tile
     - 921ebad
     - clock tree with setup and hold repair (trial d)
     - +0.1
     - 0.0
     - -0.9 (FF)
     - not run
     - 11,425.8
     - not run
   * - 005
     - top
     - be35a4b
     - clock tree on the early tile views (trial d, scratch)
     - -37.2
     - -6,196
     - +2.9 (FF alone)
     - not run
     - 4,369.0 (tiles as macros)
     - not run
   * - 006
     - tile
     - dc79074
     - routed, extracted, SLVT recovery and fill
     - +0.2 (sign-off: -10.7)
     - 0.0
     - -11.3 (FF)
     - 0 (global route)
     - 11,498.0
     - 0 (router); sign-off: routing and drc fail
   * - 007
     - top
     - 46edb0b
     - global route with congestion allowed; detailed route not finished
     - -42.4
     - -2,202
     - +4.7 (FF)
     - 1,048 (first pass)
     - 4,401.0 (tiles as macros)
     - 21,078 after the first pass
   * - 008
     - tile
     - 04b7c0e
     - repair on the routed database: rail vias, transition, hold, setup; every net routed again
     - -2.3 (sign-off; output -13.8)
     - -8.3
     - -3.9 (FF, sign-off)
     - 0 (incremental)
     - 11,539 (sign-off)
     - 0 (router); sign-off: routing, drc and lvs pass
   * - 009
     - top
     - 04b7c0e and after
     - cells fenced into the 50 um spine: placed, clock tree, first global route
     - -254.4 (clock tree)
     - -10,369
     - -0.2 (FF)
     - 221,010 (first pass)
     - 4,717 (placed, tiles as macros)
     - not run
   * - 010
     - top
     - 360cbd7
     - global-route trials of run 009's placement with two abstracts; edge fences
     -
     -
     -
     - 6,881 (trial C)
     -
     - not run
   * - 011
     - tile
     - 113f446 and this record's commit (rebuilt from a clean checkout)
     - synthesis to the repaired routed tile; sign-off run with --record
     - -6.6 (sign-off; output -3.8)
     -
     - -4.6 (FF, sign-off)
     - 0 (incremental)
     - 11,538 (sign-off)
     - 0 (router); sign-off: routing, drc and lvs pass
   * - 011
     - top
     - 113f446 and this record's commit
     - placed, clock tree and global route on the tile's early views; detailed route not finished
     - -169.9 (global route)
     - -18,239
     - +5.3 (FF)
     - 6,082 (first pass)
     - 4,832.4 (tiles as macros)
     - 170,375 after the first pass
   * - 012
     - top
     - c04ae42
     - placed at density 0.30, clock tree, global and detailed route on the routed tile's views
     - -159.5 (global route; functional -76.9)
     - -3,015
     - +4.0 (FF)
     - 2,360
     - 4,914.0 (tiles as macros)
     - 28,670 after the first pass, 430 after the 16th, 1,756 after the 17th; not finished
   * - 013
     - top
     - 62c3ba2 and this record's commit
     - run 012's global route routed in detail (13 passes), finished, GDS; sign-off in parts
     - -93.4 (sign-off; output -89.3)
     - -7,817
     - -68.2 (FF, sign-off)
     - 2,360 (run 012's global route)
     - 4,914.0 (tiles as macros)
     - 665 (router); sign-off: routing, lvs and drc (5) fail
   * - 014
     - tile
     - this record's commit
     - clock tree stage only, on run 011's placement: clock nets split and repeated, SRAM clock pin buffers, stronger gates
     - +0.1 (clock tree)
     - 0.0
     - +1.8 (FF)
     - not run
     - 11,303.7
     - not run
   * - 015
     - tile
     - a7a0ab2 (flow), this record's commit
     - synthesis to the repaired routed tile from a clean checkout, clock tree of run 014; sign-off run with --record
     - -16.4 (sign-off; output met)
     - -197.6 (repair stage)
     - +2.9 (FF, sign-off)
     - not reported
     - 11,384.8
     - 0 (router); sign-off DRC, LVS pass
   * - 015t
     - top
     - 46da87b to 3b58aac
     - trials to global route and the hold stage on the tile's early views: grid stacks, clock trunk, fast-corner hold
     - -44.4 (global route, slow corner alone)
     - -638.6
     - +5.2 (FF, hold stage)
     - 2,545
     - 4,942.9 (tiles as macros)
     - not run
   * - 016
     - top
     - d05fd13 (flow), this record's commit
     - run 015t's stages on the tile of run 015, routed in detail (13 passes), finished, GDS; every sign-off check in parts
     - -125.3 (sign-off; output -116.0)
     - -3,243 (sign-off; outputs -2,357)
     - -3.1 (FF, sign-off)
     - 2,566 (global route)
     - 4,991.9 (tiles as macros)
     - 151 (router), 100 in sign-off; LVS 3 shorts; DRC 4
   * - 017
     - tile
     - e27c97b and this record's commit
     - rebuilt from a clean checkout with M6 straps on closed tracks, routed, final; sign-off of the final stage without bench, coverage and mutants
     - -16.2 (sign-off, final stage)
     - -167.5 (sign-off)
     - -4.9 (FF, sign-off)
     - 0
     - 11,417
     - 0 (router); DRC and LVS pass
   * - 017t
     - top
     - e27c97b and this record's commit
     - placed, clocked and routed globally on the tile's early views of run 017; not routed in detail
     - -50.1 (global route)
     - -4,232.3 (global route)
     - +5.1 (FF, global route)
     - 37 (M6 region adjustment 0.30; 9,448 at the closed share)
     - not measured
     - not routed
   * - 018t
     - top
     - 4a8e799
     - routed in detail (13 passes) on the routed tile's views of run 017; final stage not run
     - -48.1 (global route)
     - -4,409.4 (global route)
     - +4.4 (FF, hold stage)
     - 0 (30 congestion iterations allowed, 12 used)
     - not measured
     - 106 (router, 96 in the merger's area)
   * - 018
     - tile
     - 4a8e799
     - repair stage of run 017 again: stopped on DRT-1231 in the third pass, its retry not converging
     - +0.205 (before route)
     - 
     - +5.0 (FF, before route)
     - 
     - 
     - 302 (router, second pass)
   * - 018r
     - tile
     - this record's commit
     - repair stage with every signal net routed again (``ECO_REROUTE=data``), to GDS
     - -2.8 (flow)
     - -3.9 (flow)
     - +3.3 (FF, flow)
     - 
     - 
     - 0 (router)
   * - 019
     - tile
     - this record's commit
     - second repair round (``make tile-eco2``) on 018r, every signal net routed again
     - +1.4 (flow), +1.4 (sign-off)
     - 0
     - +7.6 (FF, sign-off)
     - 
     - 
     - 0 (router)
   * - 019
     - tile
     - this record's commit
     - third repair round (``make tile-eco3``): slew drivers sized or buffered, touched nets routed again; the tile's final database
     - +1.3 (flow), +1.3 (sign-off)
     - 0
     - +7.4 (FF, sign-off)
     - 
     - 
     - 0 (router)
   * - 019
     - top
     - this record's commit
     - global route with the crossings kept on M6 and resistance-aware layers; detailed route to pass 20; final stage
     - +1.4 (5_grt), -10.7 (final, flow), -4.1 (sign-off)
     - 0.0 (5_grt), -109.1 (final)
     - +5.0 (FF, 5_grt), -15.0 (FF, sign-off)
     - 0
     - 
     - 64 (router)
   * - 020
     - tile
     - this record's commit
     - fourth repair round (``make tile-eco4``): the wire-dominated pin's wire cut at its midpoint; the tile's final database, SIGNOFF PASS
     - +1.5 (flow), +1.5 (sign-off)
     - 0
     - +7.6 (FF, sign-off)
     - 
     - 
     - 0 (router), drc passes (sign-off)
   * - 020
     - top
     - this record's commit
     - rebuilt from the floorplan with the result pins on every fifth crossing track; detailed route to pass 20; final stage; repair stage by sizing and hold buffers (``make top-eco``)
     - +4.2 (5_grt), +1.3 (final, sign-off), +1.7 (repair, sign-off)
     - 0.0 (5_grt)
     - +5.2 (FF, 5_grt), -3.9 (FF, final, sign-off), +1.3 (FF, repair, sign-off)
     - 0
     - 
     - 24 (route), 11 (repair; sign-off 11)
   * - 021
     - tile
     - 31cf132
     - rebuilt from an empty build folder through the fourth repair round (``make tile-eco4``) and its views; each stage repeats runs 017 to 020
     - -16.2 (final), -2.8 (eco), +1.5 (eco4)
     - -167.5 (final), -3.9 (eco), 0 (eco4)
     - -4.9 (FF, final), +3.3 (FF, eco), +7.6 (FF, eco4)
     - 
     - 
     - 0 (router, route and eco)
   * - 021
     - top
     - 31cf132
     - the mended RTL synthesized and taken to the hold stage; chains at 21 ps a buffer, east channel's M6 two tracks in three closed
     - -58.0 (4_cts), +0.4 (5_grt)
     - 0.0 (5_grt)
     - +5.1 (FF, 5_grt), +5.0 (FF, 5_hold)
     - 0
     - 
     - not routed
   * - 022
     - tile
     - this record's commit
     - sign-off of run 021's fourth repair round again (SIGNOFF PASS, the figures of run 020)
     - +1.5 (sign-off)
     - 0
     - +7.6 (FF, sign-off)
     - 
     - 11,480
     - 0 (router), drc passes (sign-off)
   * - 022
     - top
     - this record's commit
     - run 021's hold stage routed in detail (21 passes), final stage, repair stage with the supply stacks under the route's violations taken out; sign-off but drc
     - -1.3 (final), -1.7 (repair), -9.7 (repair, sign-off)
     - -28.2 (repair, sign-off)
     - +3.6 (FF, repair, sign-off)
     - 0
     - 4,646
     - 14 (route), 0 (repair; sign-off routing passes); kit deck not finished at this commit
   * - 023
     - tile
     - this record's commit
     - sign-off of run 021's fourth repair round again after the top's RTL change (SIGNOFF PASS, the figures of run 020)
     - +1.5 (sign-off)
     - 0
     - +7.6 (FF, sign-off)
     - 
     - 11,480
     - 0 (router), drc passes (sign-off)
   * - 023
     - top
     - this record's commit
     - new RTL (tiles free after a core reset) from synthesis: clock nets split at 45 ps, 10 ps of setup margin, repair stage reading its SDC after the extraction; sign-off with --record
     - -14.4 (global route), -10.0 (final), +0.7 (repair, SDC after extraction), +0.4 (repair, sign-off)
     - 0 (repair, sign-off)
     - +3.8 (FF, repair, sign-off)
     - 0
     - 4,678
     - 10 (route), 0 (repair; sign-off routing passes); kit deck passes (sign-off)
   * - 024
     - top
     - this record's commit
     - from the grid stage: store-edge rail fed, west crossings along their own M6 row, SDC read after the parasitics at global route, SRAM roots on taps and port registers climbing in the clock tree, 20 ps more hold from the core_clk inputs; sign-off with --record
     - +9.7 (global route), +8.8 (repair, sign-off)
     - 0 (repair, sign-off)
     - +4.6 (FF, repair, sign-off)
     - 0
     - 4,692
     - 36 (route), 0 (repair; sign-off routing passes); kit deck passes (sign-off)

Runs 002c and 003b are the tile and top of the README; 003b is placed with the abstract of the tile of
002c (003 used the tile of 002b). Layout pictures are made with
``scripts/write_def.tcl`` and ``scripts/layout_picture.py``.

CI from an empty clone: on commit 8ed8c01, 13 steps passed and none failed in about 18 minutes (tile flow
to global placement 638 s, top mutants 764 s beside it); on commit bdfba14, 13 passed and none failed
in about 22 minutes with other runs on the machine (tile flow 719 s, top mutants 841 s). On commit 1a69a1d, 19 passed
and none failed in about 24 minutes. On commit 102484b, 19 passed and none failed in
about 38 minutes with the top's runs beside it.
