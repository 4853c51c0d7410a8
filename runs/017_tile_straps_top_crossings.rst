017: tile M6 straps on closed tracks, rebuilt and signed off; the top's crossings and global route
=================================================================================================

The build folder was empty at the start of this run, so both levels were rebuilt from the commit of
record (synthesis 151 s for the tile, 31 s for the top). Flow of commit e27c97b and the edits named
below, 8 threads for the tile's stages and 6 for the top's.

Tile: M6 straps on closed tracks
--------------------------------

The floorplan check of run 015 found the tile's 0.288 um M6 straps over 48 of its 1,326 free M6 tracks.
A strap of that width with its 0.072 um spacing covers 13 tracks, and the LEF's width table allows no
strap between 0.032 and 0.16 um, so no wide strap fits between two free tracks. Each strap is now one
minimum-width wire on a closed track: VDD and VSS on the two closed tracks of a three-track group,
with 0.032 um to the free tracks on either side. pdngen builds no via from the 0.12 um M5 straps to a
0.032 um M6 wire (``PDN-0110`` on every crossing; with ``-fixed_vias VIA56`` its debug output says
"Violates minimum enclosure rules ... VIA56 was not buildable"), so ``pdn_tile.tcl`` now makes the
straps, one VIA56 at each crossing with an M5 strap of the same net, and the M6 pins itself. The last
pair stays 0.5 um inside the core, since the first try left a VSS strap at 261.38 um above the M5
straps' reach (``PSM-0069``).

::

    PASS keepout/grid: 2736 M6 tracks in 2 of every 3, 1368 free: 33.3% of all 4104
    PASS keepout/shapes: 224 M6 shapes, 0 of 1368 free tracks covered

The first pitch tried, 2.304 um, broke the global route. Its hold repair started at -287.8 ps at FF at
the frame buffer's SRAM inputs and ended at -222.3 ps. On the clock tree's database, the SRAM clock
net ``clock_split_0_17_twin_out`` took a 76 fF route over the frame buffer, with 439.6 ps of
transition and 146 ps of wire delay at ``clock_split_0_3_twin/A``. The same path, routed globally on
that database with straps taken out:

::

    M6 straps                hold at bank_group[3] bank[1] wdata_in[7] (FF)   transition at the twin
    every 2.304 um (built)   -132.5 ps                                         439.6 ps
    none                     +14.1 ps                                          45.6 ps
    every 4.608 um           +1.7 ps                                           65.8 ps
    every 6.912 um           -0.4 ps                                           70.0 ps

Taking the clock nets' non-default rule off (-131.5 ps) or letting the clock use M2 and M3 (-151.6 ps)
changed nothing, so the router's M6 capacity over the frame buffer is what the straps take. The pitch
is 4.608 um, where the global route's hold repair started at -29.5 ps and ended at +5.1 ps.

Tile: the rebuilt run
---------------------

Output ports are buffered with BUFx4f. The clock tree stage now moves every port register more than
20 ps from its clock's mean towards it (two early ones were delayed).

::

    stage                     setup (SS)   hold (FF)   notes
    placement                 +0.3 ps                  legalization moved a cell 10.1 um at most
    clock tree                +0.2 ps      +1.2 ps
    global route              -20.7 ps     -4.6 ps     overflow 0, 48.33% utilization
    final (own report)        -16.2 ps     -4.9 ps     detailed route 0 violations, 58 min

Sign-off on the final database (``-D stage=6_final``, every check but bench, coverage and mutants,
-j 4, 27 min with DRC): lock, design, size, structure, crossings, equiv, placement, lvs, rtl, grid,
parasitics, corners, power, macros, exceptions, constrained, sdc, routing, gatesim and drc pass
(power 59.6 mW). The IR drop and the
port registers' skew now pass, and the rows under which nothing failed any more were taken out of
``signoff/pending``:

::

    check        run 015 (repaired tile)             this run (final stage, before repair)
    ir VDD       2.18% (15.3 mV)                     1.67% (11.7 mV), passes
    ir VSS       1.95%                               1.44% (10.1 mV)
    port skew    49.1 ps, one of 594 registers       passes
    setup (SS)   -16.4 ps, 41 endpoints              -16.2 ps, 37 endpoints (first_row/lane[0])
    hold (FF)    +2.9 ps                             -4.9 ps, 7 endpoints at SRAM inputs
    slew (SS)    86 pins over 120 ps, worst 306 ps   135 pins, worst 568.6 ps at frames/wire4626/A

``scripts/clock_report.tcl`` on sign-off's parasitics: port registers within 17.8 ps of the mean at
SS and 11.5 ps at FF (49.1 and 34.6 ps in run 015), clock-net transition 86.0 ps at SS on 16 of 10,460
clock pins (93.8 ps on 14), insertion 412.9 ps, skew 47.2 ps. The SRAM clock lead got worse at one
bank, least -6.8 ps at SS and -20.1 ps at FF at ``frames/bank_group[3].banks/bank[3]`` ``wclk`` (30.9
and 14.0 ps in run 015): that bank's clock net still routes longer over the straps.

The setup, hold and slew misses are what the repair stage is for. Its first run (``make tile-eco``,
with the nets it touches rerouted and the DRT-1231 retry) sized 315 cells, rerouted 1,435 nets and
was killed by the kernel in its detailed route's second pass (32 GB, with the tile's sign-off and the
top's stages beside it). Its second run stopped in its detailed route on ``DRT-1231`` at
``first_row/lane[5].unit/result[9]$_SDFFE_PN0P_/SE``, an unchanged cell, after 302 violations were
left from its first pass. The retry meant for this did not start: the Tcl error carries only the
code "DRT-1231", not the router's line with the pin, so the script found no pin to take up. It now
reads the pin from the stage's log. In a third run, started at the end of the session, the router
stopped on the same pin, the retry read it from the log ("pin access failed on
first_row/lane\[5\].unit/result\[9\]$_SDFFE_PN0P_; 7 nets of it and its neighbours routed again"),
and the detailed route started again in the same session (212 violations at 10% of its first pass).
That run had not ended when this record was committed, so this run has no repaired tile.

Top: placement trials on views of the placed tile
-------------------------------------------------

The top was first placed on views written from the placed tile (no clock tree), to try its new stages
before the tile's own views existed. Each row is the setup WNS at the end of detailed placement (ideal
clocks, SS):

::

    trial                                                           setup at placement
    result registers fenced east, crossing drivers sized           -1,198.6 ps: 15 BUFx2 in a row at the
                                                                    spine's edge on a result bit
    + crossing nets dont_touch, repair buffers kept in their fence -374.6 ps; scan_en 137 ns of
                                                                    transition (dont_touch on 9,000 loads)
    + only the far loads behind the crossing buffer                 -106.6 ps; 594 ps at fifo/input_beat
    + a landing buffer on the far side                              -108.5 ps at res_data[93]

The last trial left the result registers' own path at -108.5 ps: the merger's record logic takes
685 ps before the crossing. So the result registers stay in the spine, where their outputs have the
crossing and 461 ps before the port's budget to themselves, and only ``tready_block`` and its gates go
to the west edge. On the tile's early views, the top then placed at -52.7 ps (after -215.0 ps at
global placement), with the scan outputs' buffers on their own pins' columns.

The clock tree stage's first run stopped with ``RSZ-0060``: hold at ``tile_3/bc_data[219]`` was
-512.0 ps. The port-register step had taken the tiles' clock pins for port registers and delayed
them. Without the step the stage passed (hold -88.7 ps to +5.0 ps with 1,264 buffers); the step now
leaves hardened blocks out.

Top: global route
-----------------

With the crossings at the driver's height, the first global route overflowed by 8,293 (run 015:
2,566), in gcells of 0.57 um with a capacity of 1 over the tiles: the crossings of drivers that stand
together in the spine took the same few M6 tracks.

::

    layer   M2      M4      M6      total
    over    2,088   1,624   4,581   8,293

The crossings from the spine then ran level with their far loads, from a buffer at the spine's edge
to a buffer at the far edge. The overflow stayed (9,448, all of it over the west tiles, every gcell at
a capacity of 1). A gcell there is 0.57 um high and holds about 3 free M6 tracks, and the router
already took the tile's straps and closed tracks out of it, so lowering M6 by the closed share on top
left one. A global route alone on the clock tree's database, for a few region adjustments:

::

    M6 region adjustment   M6 resource   overflow (M2 / M4 / M6)
    0.657 (closed share)   1,521,368     9,448 (3,712 / 1,392 / 4,571, in the stage)
    0.45                   1,519,976     9,471
    0.35                   1,519,972     (M6 3,902)
    0.30                   1,883,564     37 (M6 only)
    0.25                   1,883,564     37

The top's global route stage now takes 0.30 (``TOP_M6_REGION_ADJUSTMENT``), the largest value at which
the router counts the free tracks. The stage (1,162 s) overflows by 37 on M6 and ends with setup at
-50.1 ps at SS (TNS -4,232.3 ps) at the merger's input buffer ``merger/buffer[2].first[59]``, 6% of
the period against the 5% at which a detailed route is worth starting, and hold at +5.1 ps at FF. The
result outputs and ``s_axis_tready`` are no longer among the worst paths. Crossing wires are not
repaired, and the longest of them still reach 323 ps of transition at their landing buffer
(``crossing_buffer_543/A``): one BUFx12f does not carry the longest crossings, which need the launch
buffer nearer the tile's edge or a stronger cell.

The picture of the global-routed database (``top_017_grt.png``, cells and macros, tiles as outlines)
has the spine's cells in two bands around the store and thinly along the rest of the spine, the port
buffers and crossing buffers along the west and east edges.

Not run
-------

The tile's repair stage to its end and its sign-off, the top's detailed route, finish and sign-off, flat timing,
the IR sum and the scan shift simulation on this run's databases: the top's detailed route takes
about 2.5 hours and could not end inside this session.
