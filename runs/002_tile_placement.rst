002: tile placement at ROWS = 3, and setup repair at placement
==============================================================

The tile was taken through floorplan, scan swap, power grid, global placement with eight chains
stitched, and detailed placement (``make tile-place`` at 6 threads, 1_synth to 3_place in about 12
minutes without setup repair). The floorplan script derives the outline from the synthesized area at
48%: a core of 126.198 x 252.450 um (1:2) in a die of 128.358 x 254.610 um. Chains came out at 1,072 to
1,073 flops each (8,583 in all).

After ``repair_design`` alone the row stage missed at the slow corner, with ideal clocks, 25 ps of
uncertainty and the 5% derates:

::

    setup WNS (slow)       -143.3 ps
    setup TNS (slow)       -38407.3 ps
    last_row/lane[2].unit/result[11]$_SDFFE_PN0P_/D   794.74  938.06  -143.31 (VIOLATED)

All 533 failing endpoints were ALU result registers of row 1 and the last row. The worst path runs from
a row 1 result register across the band boundary (two wire buffers, 60 ps), through the log rotator of
the near operand (about 240 ps), the source select (120 ps) and the operand's fanout buffers (60 ps)
into the shared adder and result select (about 320 ps).

``repair_timing -setup`` on that database, in a trial session, closed the stage with 238 buffers
removed, 591 inserted and 1,061 cells resized (0.4% of area):

::

    final |  238 | 1061 | 591 | 0 | 221 | +0.4% | 0.064 | -1000.0 | 0.0 | 0 |
    worst slack max 0.06

The placement stage now runs it before detailed placement. The first run of the stage with it
reported, after legalization:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - repair_design only
     - with repair_timing
   * - setup WNS at SS
     - -143.3 ps
     - -2.3 ps
   * - setup TNS at SS
     - -38,407 ps
     - -15.9 ps
   * - utilization
     - 50.38%
     - 50.71%
   * - placed cells
     - 89,312 (11,074.9 um\ :sup:`2`)
     - 90,082 (11,180.4 um\ :sup:`2`)
   * - SLVT share (``scripts/vt_share.tcl``)
     - not measured
     - 37.1%

The run with repair_timing is 002b at commit ef913b6 (``make tile-place`` from an empty build folder,
6 threads, 1_synth to 3_congestion in about 25 minutes). Its worst endpoints are spread over the row
stage:

::

    middle_row[1].alu_row/lane[3].unit/absd_low[1]$_DFFE_PP_/D   788.27  790.60  -2.34 (VIOLATED)
    last_row/lane[1].unit/result[8]$_SDFFE_PN0P_/D               794.76  796.99  -2.24 (VIOLATED)

The SLVT share is above the specification's 25%: synthesis maps with LVT, RVT and SLVT, and setup
repair swaps further cells to SLVT. It is open in ``signoff/pending``.

Global routing of the placed tile (report-only) had no overflow on any layer. Over the row 0 band
(y = 57.1 to 111.0 um) M5 was 13.3% and M6 5.6% used, against 17.6% and 8.3% over the whole block, so
the switch fan-out leaves the free M6 tracks and most of M6 unused (review finding R11).

After the row stage was rewritten (commit bdfba14: one-hot operand selects registered from the staged
context word, and a prefix adder with a one-hot result select), the same stages gave run 002c:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 002b (ef913b6)
     - 002c (bdfba14)
   * - synthesized cells
     - 82,522
     - 78,222 (70,967 without buffers)
   * - WNS / TNS after repair_design
     - -147.1 ps / -35.3 ns (509 endpoints)
     - -29.4 ps / -94.7 ps (17 endpoints)
   * - WNS / TNS after repair_timing and detailed placement
     - -2.3 ps / -15.9 ps
     - -0.9 ps / -1.5 ps (2 endpoints)
   * - work of repair_timing
     - 986 resized, 467 buffers added
     - 12 resized, no buffers
   * - placed cells, utilization
     - 90,082, 50.71%
     - 84,981, 50.60%
   * - core
     - 126.198 x 252.450 um
     - 125.226 x 250.560 um
   * - SLVT share
     - 37.1%
     - 36.7%
   * - M5 / M6 use over row 0 (global route)
     - 12.9% / 5.9%
     - 13.0% / 5.0%

The worst path of 002c is the last row's RDACC: the shift-amount flop (high fanout), the rounding
shifter and incrementer, the saturation and the result select. Chains are 1,094 and 1,095 flops.
