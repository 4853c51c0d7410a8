012: the top placed at density 0.30 and routed on the routed tile's views
=========================================================================

The top of run 011 at the placement density of 0.30 (``TOP_PLACE_DENSITY``), clocked, routed globally
and in detail on the views of the repaired tile of run 011 (``build/malambo_tile/eco/6_final``, the
Makefile's default ``TOP_TILE_VIEWS=final``), 8 threads, with the flow of commit c04ae42:
``make -o tile-eco -o tile-early-views top-route THREADS=8``. Synthesis, floorplan, scan swap and
power grid are run 011's (their inputs unchanged).

Placement and clock tree
------------------------

::

    stage    cells    cell area    setup WNS (SS)   TNS           hold WNS (FF)
    3_gpl    26,762   4,191.8 um2   -254.4 ps       -90,981 ps    -
    3_place  27,893   4,353.3 um2    -92.3 ps        -1,019 ps    -
    4_cts    30,430   4,738.6 um2   -374.5 ps        -1,865 ps    -3.2 ps
    5_grt    31,529   4,914.0 um2   -159.5 ps        -3,015 ps    +4.0 ps

Global placement took 370 s and detailed placement 464 s; legalization moved 967 cells across into
the spine and 19 off the store's SRAMs, at most 134 um. The clock tree stage (713 s) put the tiles'
clock pins at the root and 17 delay buffers ahead of the top's tree, after which the tiles' registers
arrive 0.9 ps after the top's on the routed tile's views (348.9 ps before the delay). The store's
SRAM clock pins lead the registers that feed them by 56.5 to 82.0 ps at SS.

The worst endpoint from the clock tree on is a scan path, not a functional one: the first scan input
of chain 7, ``slave/s_axil_rresp[1]``, lies at the north end of the spine, about 500 um from the
``scan_in`` pins on the south edge (the chains take the core flops in eight bands of a serpentine,
south to north). The flow leaves ``scan_en`` free so that shift paths get hold repair, so that hop is
timed at the functional clock; sign-off's ``func`` mode holds ``scan_en`` at 0 and its ``shift`` mode
clocks it at 200 MHz. Functional setup after the tree is -41.9 ps at ``merger/res_data[21]`` behind
``res_ready``, and -26.4 ps at ``s_axis_tready``.

A trial step for the port registers (not kept) measured them after this tree: the 507 registers on
data-port paths lie -24.0 to +31.5 ps from their clock's mean at SS, inside the 42.1 ps of the
specification, so the step (late registers up the tree, early ones behind delay buffers) had nothing
to mend here. What takes ``res_data``'s budget is mostly the derates: on the clock tree database of
the density trial of run 011, ``res_data[21]``'s clock pin arrives at 838.5 ps (late) and the input's
reference pin at 867.9 ps, but its setup check takes the capture clock early, at 730.0 ps, with no
reconvergence credit against the reference pin. Of the 138 ps between the two, 29 ps is the tree and
109 ps the 5% early and late derates on about 730 ps of insertion delay, which the tiles' latency sets.

Global route
------------

1,350 s, 10% derating, M6 over the tiles lowered by the closed share, two congestion iterations:

::

    Layer   Resource   Demand    Usage   Overflow
    M2      1406106    132549    9.43%        0
    M3      1509124    339739   22.51%       25
    M4      1305388    115322    8.83%      232
    M5      1114194    206787   18.56%        4
    M6      4120932    118685    2.88%    2,099
    M7      3436636     80259    2.34%        0
    total                                 2,360

against 6,082 at the density of 0.60 (run 011); M2 to M5 carry 261 of it. The placement picture of
the global-route database (``top_012_grt.png``) shows the spine's cells spread along most of its length,
but still full in the four bands beside and between the store's SRAMs in the middle of the spine,
where the merger, the store's logic and the tiles' pin edges meet. The repair at global route
left functional setup at -76.9 ps (``merger/res_data[54]``, 112 endpoints in all with the scan hop),
``s_axis_tready`` +5.6 ps, hold +4.0 ps at FF; 31,529 cells.

Detailed route
--------------

``-droute_end_iter 64``, 8 threads, 20 to 26 GB. Violations after each pass of the router (time of the
pass):

::

    pass   0        1        2        3       4       5       6       7       8       9
    viol.  28,670   12,518   12,071   4,622   3,333   2,605   1,929   1,740   1,454   1,178
    time   34 min   37 min   15 min   16 min  10 min  8 min   7 min   7 min   8 min   10 min

    pass   10     11     12      13      14      15      16      17
    viol.  886    789    665     613     541     489     430     1,756
    time   8 min  9 min  10 min  11 min  14 min  13 min  13 min  17 min

against 170,375 after the first pass at the density of 0.60 (run 011). After pass 16, 323 of the 430
were shorts on M3, the spine's vertical layer below M5, and 38 spacing violations on M6 over the tiles.
Pass 17 reopened the work (1,756, again 432 M3 shorts among them), as the router's later passes
rip up wider areas. At about 4.5 hours and 17 passes of the 64 allowed, the route had not finished
before this record was written, so the top has no routed database, no GDS and no sign-off run on its
layout. The router's violation report is written only at its end, so where the M3 shorts lie was not
seen.

What the next run of the top should take from this:

- The detailed route of this placement takes longer than a session leaves after placement, clock
  tree and global route (about 45 minutes to there). It must start at the beginning of a session, or
  from this run's global-route database where the build folder survives.
- The global route left 2,360 overflow, 2,099 of it on M6 over the tiles, and functional setup at
  -76.9 ps. The plan's rule is to route in detail only with no overflow and timing nearly met;
  this run went ahead to learn the router's behaviour on the lower layers, which the lower density
  fixed (28,670 after the first pass against 170,375).
