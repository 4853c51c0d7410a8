018: the top routed on the routed tile's views; the tile's repair stage and DRT-1231
===================================================================================

Flow of commit 4a8e799 (the top) and of this record's commit (the tile's repair). The top's clock tree,
global route and hold stage ran at 8 threads and its detailed route at 12, on the placement of run
017t. The tile's databases are those of run 017.

Top: global route without overflow
----------------------------------

Run 017t left 37 gcells over on M6, every one of them at x = 9.69 to 10.26 um, the column that holds
the west tiles' edge. Each is two nets for one track, and both nets come from the west pins' input
buffers at x = 2 um and land on the crossing buffers at the spine's west edge:

::

    violation type: Horizontal congestion
        srcs: net:net304 net:net320
        comment: capacity:1 usage:2 overflow:1
        bbox = (9.6900, 180.1200) - (10.2600, 180.6900) on Layer -

The router had moved ``net320`` 14 um down the channel on M5 to share the row of ``net304``, and then
stopped after the two congestion iterations that the top's stages allowed since run 011 (ten had
taken the non-default rule off one clock net at a time at 2,000 overflow and more). A global route of
the same database with 30 iterations allowed needed 12 and ended with no overflow, in two minutes.
``top-grt`` and ``top-hold`` now allow 30 (``TOP_GRT_ITERATIONS``).

The top's clock tree and routing now read the routed tile's views before its repair stage
(``TOP_TILE_VIEWS=routed``, ``make tile-routed-views``), so that the top routes while the tile is
repaired. The repair moves no pin and no clock buffer.

::

    stage          setup WNS   setup TNS    hold FF   overflow   note
    4_cts 017t     -49.4       -            +2.8      -          early views
    4_cts 018      -35.9       -2,104.1     +2.8      -          routed views, 1,597 hold buffers
    5_grt 017t     -50.1       -4,232.3     +5.1      37         2 congestion iterations
    5_grt 018      -48.1       -4,409.4     +2.1      0          12 of 30 iterations used
    5_hold 018     -           -            +4.4      -          from -32.1 at FF alone

The worst setup path at global route is the merger's record logic, from
``merger/buffer[2].first_valid`` to ``merger/buffer[2].first[78]``: 745 ps of logic at SS, with a
net of eight BUFx6f repeaters (``merger/wire641`` to ``wire648``, 180 ps) between ``_09127_`` and
its loads. It is the same path that kept the result registers in the spine in run 017.

Top: detailed route
-------------------

With no overflow, the detailed route took 56 minutes at 12 threads (peak 23.9 GB) for its 13
passes, against 2.8 hours in run 013, and ended with 106 violations:

::

    [INFO DRT-0199]   Number of violations = 18943.      (pass 0)
    [INFO DRT-0199]   Number of violations = 420.        (pass 9)
    [INFO DRT-0199]   Number of violations = 121.        (pass 11)
    [INFO DRT-0199]   Number of violations = 106.        (pass 12)
    Viol/Layer          M2     M3     M4
    EOL                  3      1      0
    Metal Spacing        2     26      0
    Short                6     46      0
    eolKeepOut          12      1      3

96 of them lie in the spine between the store's SRAMs (x = 160 to 190 um, y = 250 to 330 um), most
of them merger nets shorted to or too close to VDD and VSS on M3. That is the cluster of item 7 of
run 016, still there. The route was still converging (15 fewer in the last pass), so the pass limit
of 12 (``TOP_DRT_END_ITER``, set when a pass took 13 minutes) now costs more than it saves. The top's
final stage, its repair stage and sign-off were not run in this session, because they need the
repaired tile's views and GDS.

``top_018_routed.png`` is the routed database (cells and macros, tiles as outlines).

Tile: the repair stage and DRT-1231
-----------------------------------

The repair stage of run 017 (``ECO_REROUTE=nets``) was run again from the start. Its repairs came out
as before:

::

    eco: slew round 1: 135 pins over, 42 drivers sized up
    eco: slew round 6: 88 pins over, 15 drivers sized up
    [INFO RSZ-0038] Inserted 97 buffers in 111 nets.            (remaining 0)
    hold      -4.898 ps  ->  +5.005 ps, 134 hold buffers
    setup    -12.748 ps  ->  +0.205 ps, 23 cells resized
    eco: 315 cells added, resized or moved, 1435 nets routed again

The detailed route went from 5,032 violations after its first pass to 302 after its second, then
stopped in the third as in run 017:

::

    [ERROR DRT-1231] Pin first_row/lane\[5\].unit/result\[9\]$_SDFFE_PN0P_/SE does not have access point

The stage's pin access had found an access point for every pin (``#stdCellPinNoAp = 0``). The
database before the route (``ECO_STOP=route``) has no new, resized or moved cell within 3 um of
that flop in its own row or the rows beside it, and the pin's net (``net6294``, 22 scan enable pins)
kept its wires. So the stop is not caused by the repair's cells. The retry in the same session then
began from 30,950 violations and had 4,121 left after three passes, against 302 in the first
attempt: the router's second call in one session does not start where the first one stood. The run
was stopped there, so that the top's detailed route had the memory.

The repair stage now routes every signal net again from its guides and keeps the clock wires
(``ECO_REROUTE=data``), as the tile's own detailed route did without a violation. In run 015 the
same kind of full reroute (``all``) cost 10.5 ps of setup. With it, the stage ran through without a
stop (61 minutes at 8 threads, 52 of them in the detailed route, peak 32.7 GB):

::

    [INFO DRT-0199]   Number of violations = 30426.      (pass 0)
    [INFO DRT-0199]   Number of violations = 2282.       (pass 2)
    [INFO DRT-0199]   Number of violations = 61.         (pass 3)
    [INFO DRT-0199]   Number of violations = 0.          (pass 7)

The stage's own report on its extraction (not sign-off):

::

    figure                       run 017 final stage   run 018 repair stage
    setup WNS (SS)               -16.2 ps (sign-off)   -2.8 ps, TNS -3.9 ps (2 endpoints)
    hold WNS (FF)                -4.9 ps (sign-off)    +3.3 ps
    pins over 120 ps (SS)        135 (sign-off)        18, worst 240.1 ps at a frame-buffer flop's D
    router violations            0                     0

Sign-off of this database, its views and the top's final stage on them were not run in this session.

Not run
-------

The top's final stage, repair stage, sign-off, flat timing, IR sum and scan shift; the tile's views
and sign-off after its repair stage. B0 was not run.
