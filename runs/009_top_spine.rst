009: the top's cells in the spine
=================================

Run 007 left the top's global route about 1,000 over in the channel between the two west tiles, where
the placer had put the stream FIFO, the AXI4-Lite slave and the registers next to the west pins. The
plan puts that logic at the spine's west side, with only the buses crossing the west tiles.

Floorplan and placement (flow of commit 04b7c0e and after)
----------------------------------------------------------

Placement blockages over everything outside the spine did not keep the global placer out (1,310
cells west of the spine), nor did an empty exclusive region, and rows cut to the spine's width
got no supply vias from pdngen (14,098 rail shapes unconnected in the grid check). What serves:

* the floorplan keeps its rows; the grid stage removes, after its check, every row that runs across a
  channel between the tiles or along the die's north and south edges, and keeps the rows beside the
  tiles at the west and east edges for the port buffers;
* global placement fences every cell but the buffers of the west and east ports into the spine
  (``fence_to_rows``), and takes the fence away once it is done, since the legalizer's placement check
  fails on a fence where rows are missing;
* ``legalize`` moves a cell that a repair leaves over a tile straight across into the spine before
  detailed placement; with the legalizer's reach raised instead, one legalization had not ended after
  ten minutes.

::

    stage       setup WNS (SS)   TNS            notes
    3_gpl       -407.0 ps        -975 ps        fenced; worst a scan output at func speed
    3_place     -144.8 ps        -18,739 ps     res_ready across the east tile into the merger's skid enable

The worst paths now cross a tile: ``res_ready`` comes from the east edge with an input budget of
380 ps, takes about 140 ps to cross the east tile and then enables the 132 port and skid registers of
the result merger; ``s_axis_tready`` has 240 ps from ``resets/tready_block`` to the west edge.

Clock tree
----------

The first clock tree stage on this placement (8 threads, 854 s) built the tree as in run 005
(19 delay buffers, the tiles' registers 6.4 ps before the top's, the ``axil_clk`` gate moved up the
tree, 138.7 ps late), but its hold repair added 1,654 buffers at 781 endpoints, on paths from
``axil_clk`` to ``core_clk``, and setup fell to -343 ps. With the fast corner alone, those paths hold
by 204 to 240 ps with the buffers in: the session with both corners gives ``axil_clk`` the slow
corner's latency up to its gate. Hold from ``axil_clk`` is now left to sign-off as hold to it was,
and the setup repair after the tree is held to 10 passes at the top (``TOP_SETUP_PASSES``), since its
first pass took about 20 minutes.

The second clock tree run (8 threads, 793 s) added 1,031 hold buffers, and ``legalize`` then moved
3,070 cells that the hold repair had put over the tiles (at the tiles' pins) into the spine:

::

    4_cts   setup WNS (SS) -254.4 ps, TNS -10,369 ps; hold WNS (FF) -0.2 ps, (SS) +5.4 ps

Global route
------------

The first global route (10% derating, two congestion iterations, 8 threads, 162 s) overflowed by
221,010, against 1,048 in run 007:

::

    Layer     Resource   Demand    Usage   Overflow
    M2        1408820    369641    26.2%   88,710
    M3        1509124    584580    38.7%   23,558
    M4        1305388    291480    22.3%   64,211
    M5        1109600    339675    30.6%   10,866
    M6        1087536    160762    14.8%   26,834
    M7         877384    159566    18.2%    6,831
    Total     7297852   1905704    26.1%  221,010

The congested bins lie around the spine's middle, x 120 to 200 um and y 240 to 320 um, between the two
pairs of store SRAMs, where the stream FIFO, the reference store's ports and the four tiles'
broadcast pins meet, and over the tiles' inner edges next to it. With ten congestion iterations
the router had not converged after 25 minutes (it dropped non-default rules from clock nets one at
a time), and the stage was stopped there. In run 007 the same logic spread into the channels and
overflowed by 1,048. The next section finds where the overflow comes from.

Why the spine overflows
-----------------------

The same global route run on the placed databases (before the tree; 10% derating, two congestion
iterations, ``report`` only) gave 177,536 of overflow with the 50 um spine and 129,683 with a trial
spine of 100 um (``build/top_trial``, ``SPINE_WIDTH = 100``; setup at placement -51.9 ps against
-144.8 ps). The overflow is on the horizontal layers (M2 41,198, M4 60,362 and M6 27,453 in the
trial), and 9,850 of the 10,360 congested gcells of the trial report a horizontal capacity of 0.
They lie over the tiles, where only every third M6 track is free: the abstract closes the other two
with an obstruction of a wire's width each (``flow/scripts/abstract.tcl``), so every bus that crosses
a tile, which the plan routes on the free tracks, is overflow to the global router, and the more of
the top's logic sits away from the edges, the more such wires there are; run 007, with the logic at
the west edge, had fewer of them, which is the likely reason it overflowed less.

A trial abstract with each M6 obstruction 4 nm narrower on either side (so that a free track no
longer sits at the minimum spacing from its neighbours) changed nothing: the same placement, routed
globally the same way, gave the same layer resources and the same 177,536 of overflow, with 9,962
gcells at a horizontal capacity of 0. So the global router does not count the free tracks between
a macro's obstructions at all, whatever their spacing, and the trial was not kept. Whether the
detailed router takes the crossing buses on the free tracks has not been run. The next step is to
give the global router the tiles' M6 capacity another way (for instance an abstract without the M6
obstructions for global routing only, with the capacity over the tiles reduced to a third), then the
spine trial again.

The picture (``runs/top_spine_placed.png``) shows the placed top of this run: the spine with the
four store SRAMs in its middle, and the port buffers in the rows along the west and east edges.
