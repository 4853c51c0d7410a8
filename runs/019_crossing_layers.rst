019: the tile's repaired database signed off, a second repair round; the top's crossings kept on M6
=====================================================================================================

Flow of this record's commit. The tile's stages ran at 8 threads, the top's global route and hold
stage at 8 and its detailed route at 12.

Tile: sign-off of run 018r
--------------------------

``signoff run signoff/malambo_tile.toml -j 4`` on the repaired database of run 018r
(``eco/6_final``, 36 minutes with DRC): SIGNOFF FAIL, 27 checks pass, among them ir (the 2% of run
015 now met), clocks (port skew), routing, drc and lvs. Two items miss:

::

    fail setup/func/SS: -0.002825 ns, first_row/lane[7].local_value[2]/QN to
         first_row/lane[7].unit/absd_high[5]/D; 2 of 18990 endpoints miss, by 0.003904 ns in all
    fail slew/func/SS: 18 pins over; worst frames/bank_group[3].banks/bank[0].pair[12]/D 0.2401 ns,
         frames/bank_group[3].banks/_1756_/Y 0.146 ns                        (5 at TT, 2 at FF)

Hold passes at every corner, so its pending row went (sign-off fails a pending row under which
nothing fails).

Tile: second repair round
-------------------------

The second round (``make tile-eco2``: drivers of the pins over the limit on the extracted parasitics
sized up first, then transition, hold with a 10 ps margin, and setup repair; every signal net routed
again from its guides, clock wires kept) on that database, 3,928 s at 8 threads, detailed route
peak 33.0 GB:

::

    eco: slew round 1: 18 pins over, 9 drivers sized up
    eco: slew round 6: 7 pins over, 1 drivers sized up
    [INFO RSZ-0038] Inserted 14 buffers in 38 nets.
    hold      +3.268 ps -> +10.020 ps, 528 hold buffers
    setup     -2.825 ps -> +1.674 ps, 2 cells resized
    eco: 553 cells added, resized or moved, 90761 nets routed again
    [INFO DRT-0199]   Number of violations = 30755.      (pass 0)
    [INFO DRT-0199]   Number of violations = 77.         (pass 3)
    [INFO DRT-0199]   Number of violations = 0.          (pass 7)

The stage's own report on its extraction: setup +1.4 ps at SS (TNS 0), hold +7.6 ps at FF and
+21.1 ps at SS, no pin over the transition limit. This database (``eco2/6_final``) is now the tile's
final one (``TILE_FINAL``): the views, the top's final stage, the hand-off, B0 and sign-off read it.

Sign-off of this database (``signoff run signoff/malambo_tile.toml -j 4``, 38 minutes with DRC):
SIGNOFF FAIL, 26 checks pass. Setup (+1.4 ps at SS) and hold (+7.6 ps at FF) pass at every corner
and mode; slack fails only on its two pending rows, under which nothing fails any more, and record
on the recorded setup figure of run 015. Electrical is still open:

::

    fail slew/func/SS: 23 pins over; worst frames/bank_group[3].banks/bank[0].pair[12]/D 0.2434 ns,
         hold8900/A 0.1541 ns                                                  (2 at TT, 1 at FF)

The flow's own report of the stage listed no pin over the limit, yet the same extraction read in a
session of its own gives 243.4 ps at that pin: the report's transition section is not to be trusted
(left open). The worst pin's driver is a NOR2x2 (``frames/bank_group[3].banks/_1756_``), the largest
NOR2 that the flow may use, so the sizing rounds could not help it; the second is a hold buffer's
input on a wire that the full reroute made longer. A third round (``make tile-eco3``) therefore puts
a BUFx6f beside each driver that has no larger size (``ECO_DRIVER_BUFFER``) and routes only the
touched nets and their neighbours'.

The third round (1,940 s at 8 threads, detailed route peak 33.2 GB although only 84 nets were routed
again):

::

    eco: slew round 1: 23 pins over, 6 drivers sized up, 6 buffered
    eco: slew round 5: 2 pins over, 0 drivers sized up, 0 buffered
    [INFO RSZ-0038] Inserted 5 buffers in 29 nets.        (repair_design, its own estimates)
    eco: 16 cells added, resized or moved, 84 nets routed again
    [INFO DRT-0199]   Number of violations = 313.         (pass 0)
    [INFO DRT-0199]   Number of violations = 0.           (pass 5)

No hold or setup repair was needed. Its own report: setup +1.3 ps at SS, hold +7.4 ps at FF. The
first attempt crashed in ``insert_buffer`` (a segmentation fault in the database's name uniquifier),
so the script makes the buffer and its net itself; a second attempt was stopped while the top's
detailed route still held 20 GB, since the two together left 2 GB free.

Sign-off of the third round with ``--record`` (38 minutes with DRC): SIGNOFF FAIL, 26 checks pass
(IR drop VDD 1.47%, VSS 1.25%; routing, DRC, LVS, clocks, gatesim, mutants). Setup +1.3 ps and hold
+7.4 ps pass at every corner; slack fails only on the two pending rows that this record removes.
Electrical stays open on 2 pins:

::

    fail slew/func/SS: 2 pins over; worst frames/bank_group[3].banks/bank[0].pair[12]/D 0.1973 ns,
         frames/bank_group[3].banks/hold9636/A 0.12 ns (at most 0.12)       (1 at TT, 1 at FF)

The worst pin's wire now hangs on the BUFx6f that the round put beside the NOR2x2; the sizing rounds
had it under the limit before the route, and the rerouted wire came out longer. The next round
sizes that buffer on the routed wire.

Top: final stage on the routed top of run 018t
----------------------------------------------

The top's final stage on the detailed route of run 018t, with the repaired tile's views (extraction,
report and GDS, 176 s), reported setup at -41.2 ps (TNS -8,365.8 ps) at SS and 400 pins over 120 ps
of transition, 305 of them the inputs of crossing buffers, up to 743 ps
(``crossing_buffer_414/A``). Its net (``net78``, from the input buffer of ``s_axis_tdata[100]`` at
x = 2 um beside tile_1 to its landing buffer at the spine's west edge) was routed as:

::

    net78   M2 15 um, M3 101 um, M4 133 um, M5 4 um, M6 20 um, M7 17 um, 180 vias
            extracted: 9,569 ohm, 58.6 fF
    net77   M6 135 um, M7 38 um, M3 36 um, 22 vias (a crossing of the same bus, straight over tile_1)
            extracted: 3,758 ohm, 23.0 fF

So the wire went up the west channel and along the channel between the west tiles on M3 and M4
instead of crossing tile_1 on M6. The global route had already done so: at ``5_grt`` of run 018 the
transition of the crossing buffers reached 754 ps (284 of them over 120 ps), against 323 ps at
``5_grt`` of run 017t. Run 018 allowed 30 congestion iterations to clear the 37 gcells of overflow
at the west tiles' edge, and the router cleared them by sending whole buses round through the
channels.

Global routes of the clock tree's database (``4_cts`` of run 018t) in a session of their own, with
the transition at every crossing buffer's input estimated from the global route:

::

    variant                                          overflow  wire (um)  over 120 ps  over 80 ps  worst (ps)  setup WNS
    run 018 stage (30 iterations)                    0         610,692    -            -           754.7       -42.9
    2 iterations (run 017t)                          260       599,033    -            -           299.1       -42.6
    M6 region 0.6 um wider at the tiles' edges       0         598,548    134          431         324.6       -47.3
    run 018 + resistance-aware layer assignment      0         606,222    -            -           750.2       -10.0
    wider M6 region + resistance-aware               0         594,028    134          427         333.0       -9.3
      + M2 closed in the channels                    0         594,399    128          419         312.0       -8.9
      + M2, M3 closed in the channels                0         594,201    141          418         284.8       -9.0
      + M2 to M4 closed in the channels              0         595,138    32           430         325.3       -9.0
      + the channels one gcell wider                 0         594,317    13           423         143.2       -9.2

(setup WNS at SS on the global route's parasitics before any repair, in ps; the counts of the first,
second and fourth rows were not taken.) The worst crossings after each step:

* With the M6 region only over the tiles, the gcell column that holds a west tile's edge
  (x = 9.69 to 10.26 um) kept a capacity of one M6 track; widening the region by one gcell gives it
  the same capacity as the gcells over the tile, and the overflow and the detours both go.
* The buses whose pins lie level with the channel between two tiles then ran along the channel on M2
  and M4 for 140 um (``net136``: M2 142 um, M3 32 um), 3.1 to 7.3 kohm against 2.2 to 2.5 kohm for a
  crossing on M6. The channels hold no rows and no pins, so M2 to M4 are closed there.
* Three nets still ran on M2 in the gcell row that holds a tile's north or south edge
  (``net136`` at y = 272.745 um, the edge of tile_1 at 272.808 um), so the channels' regions are one
  gcell wider too.
* Resistance-aware layer assignment (``global_route -resistance_aware``) took setup from -47.3 to
  -9.3 ps before repair on the same wires.

All four are in the top's global route and hold stages now (``flow/scripts/grt_regions.tcl``,
``TOP_GRT_REGIONS``, ``RESISTANCE_AWARE=1``); the hold stage before read the M6 region at the
closed share (0.657), not at the global route's 0.30, and now reads the same regions.

Top: global route
-----------------

::

    stage     setup WNS   setup TNS   hold FF   overflow   pins over 120 ps (crossing inputs)   time
    5_grt 018 -48.1       -4,409.4    +2.1      0          287 (284), worst 754.7               -
    5_grt 019 +1.4        0.0         +5.0      0          17 (16), worst 405.3                 255 s
    5_hold    -           -           +5.0      -          -                                    30 s

Top: detailed route
-------------------

On this global route the detailed route ran to the pass of index 20 (``TOP_DRT_END_ITER``, 12
before), 6,140 s at 12 threads, peak 24.0 GB:

::

    pass        0       3      6      9     12    15    16    17    18   19   20
    violations  18,520  2,275  1,060  492   169   123   114   285   95   66   64

64 violations are left (106 in run 018): 39 M3 shorts, 15 M3 spacing, 6 end-of-line on M2 and M4
and 2 M4 shorts; 51 of them lie in the merger's area beside the store SRAMs (x 180 to 190 um,
y 260 to 300 um), merger nets against the VDD and VSS stacks on M3. That is item 7 of run 016, still
not worked on.

Top: final stage and sign-off
-----------------------------

The top's final stage (``make top-final``, 180 s) read the views of the tile's third round. Its own
report: setup -10.7 ps at SS (TNS -109.1 ps), 270 pins over 120 ps, 154 of them crossing buffers'
inputs, worst 264.5 ps (``crossing_buffer_773/A``; 743 ps on the route of run 018). The extracted
wires carry more than the global route's estimate (17 pins): the channels' and crossings' M6 runs
come out at about twice the estimated transition. The hold figure of that report (-250 ps) is the
two-corner artefact of the divided clock that the stages leave to sign-off.

A first final stage was started before the tile's views had been written again: ``top-final`` did
not name ``tile-abstract`` among its prerequisites, though its stamp reads the views. It was stopped
and the prerequisite added.

``signoff run signoff/malambo_top.toml --only`` every check but drc (``-j 6``):

::

    SIGNOFF FAIL malambo_top (not signed off): 21 passed; failed: ir, clocks;
      open: routing, lvs, slack, electrical, levels; not run: frozen, antenna, drc, rebuilt, faults, record

    check        run 016                                run 019
    slack        setup -125.3 ps (248 endpoints)        setup -4.1 ps, fifo/beat[256] to beat[159] (5)
                 outputs -116.0 ps (77 of 182)          outputs -40.4 ps at res_data[68] (8 of 182)
                 hold -3.1 ps FF (15)                   hold -15.0 ps FF (48), -4.5 ps SS, -3.8 ps TT
    electrical   483 pins over 120 ps, worst 962 ps     268 pins (151 TT, 150 FF), worst 264.5 ps
    routing      100 rule violations, 54 shorts         64 rule violations, 33 shorts
    lvs          3 shorts                               4 shorts
    ir           VSS 1.13% (fail)                       VDD 0.46%, VSS 0.98% (pass)
    clocks       clock slew 71.8 ps TT, port skew 48.4  clock slew passes; port skew 49.9 ps at tready_block
    levels       tile fails                             the tile's run had not ended when the top's ran

ir and clocks fail only on their pending rows for clock slew and VSS drop, under which nothing fails
any more; those rows are gone. Bench, coverage, mutants, gatesim, equiv, crossings, power, grid,
macros and the rest pass. The IR drop of both levels together (``scripts/ir_sum.tcl`` on the two
sign-off runs): VDD 1.47% + 0.46% = 1.93%, VSS 1.25% + 0.98% = 2.23%, against 3%; it passes (3.08% on
VSS in runs 015 and 016).

``top_019_routed.png`` is the routed database (cells and macros, tiles as outlines).

Not run
-------

The kit's DRC deck on the top (3.5 hours in run 016), a top repair stage (``make top-eco``), flat
timing, the IR sum over both levels and the project's own figures (``scripts/project_checks.sh``),
the scan shift simulation on the new databases and B0 at either level were not run in this session.
The merger's M3 cluster against the supply stacks (item 7 of run 016) was not worked on.
