006: tile routed, extracted and signed off for the first time
=============================================================

The tile of run 004 was routed (``make tile-grt tile-route``, 8 threads): global route without
overflow after 16 extra iterations, repair at global route to setup WNS -8.4 ps and hold +4.7 ps on
estimates, and detailed route in 2,674 s to 0 violations. The finishing stage extracts the routed
database, swaps SLVT cells for their LVT twins where slack allows, fills and writes the views.

::

    vt_recovery: margin 150 ps, 17305 swapped, 0 restored, WNS 4.0 ps
    vt_recovery: margin 35 ps, 2579 swapped, 581 restored, WNS 0.2 ps
    vt_recovery: SLVT cells 31193 -> 4461 of 89419 logic cells (34.9% -> 5.0%)

First sign-off run
------------------

``signoff run signoff/malambo_tile.toml`` on that database (commit be35a4b flow, 4 jobs) gave
SIGNOFF FAIL with 19 checks passed. What failed, and what followed:

* routing and drc: 17,953 minimum-area markers on M2, 7,217 corner-spacing markers on M3 and 21,908
  V1 enclosure markers, where the router had reported none. The router's own checker on one strip of
  the tile found 42 markers on the routed database, none added by fill or by threshold swaps, and
  52,160 after ``extract_parasitics``: the extractor reorders the database's wires and the database
  was written after it. Extraction now runs in a session of its own that never writes the database
  (``flow/scripts/extract.tcl``); the same strip then shows the routed database's 42 markers.
* electrical: 499 pins over 120 ps at SS, the worst 276 ps at ``frames/wire4672/A``. The worst ones
  were already there at global route; about 450 were just over the limit after the threshold swaps.
  The recovery now also restores a cell whose output transition passes 110 ps, and the ECO stage
  below runs ``repair_design``.
* slack: hold -11.3 ps at FF on 153 scan inputs (``bc_data_q[171]/SI``), and -10.7 ps of output
  setup at ``cfg_rdata[35]``. Both go to the ECO stage.
* clocks: the port registers reach 47.6 ps from the mean at SS against 42.1 ps allowed
  (``frames/bank_group[1].banks/write_pixels[13]``).
* ir: 3.75% on VDD and 2.94% on VSS against the tile's 2%, the worst at the clock delay buffers
  in front of the frame buffer's gates.
* lvs: six M2 shapes of the database missing from the GDS.
* structure: ``cfg_rows[3]`` and ``cfg_rows[4]`` unread at ``ROWS`` = 3; they are now listed under
  ``[[allow]]`` with that reason.
* record: no row in runs/signoff.csv yet.

Figures of the project's own scripts on this database: utilization 48.57% (target 48% within a
point), hold buffers 2.68% of cell area (4,223 cells), SLVT 4.8% (4.9% after the slew-aware restore), routed use over the row 0 band
(57.1 to 109.3 um) M5 11.9% and M6 7.1% of the tile's own tracks against 9.0% and 5.5% over the
whole tile (R11), and at FF with 10 ps of hold uncertainty 129 of 2,491 SRAM input pins short on
125 nets (R8: about 125 cells for the B0 stepping, 0.14% of the logic cells). The SRAM clock lead is
47 ps on average at SS but only 13 ps at FF, the least -23 ps, and the SRAM clock pins reach 143 ps
of transition at SS against 60 ps.

Second sign-off run and the routed-database repair
--------------------------------------------------

With extraction in its own session and the slew-aware recovery, the second run on the tile
(commit 52734c8 flow, 4 jobs, about 28 minutes) passed routing, DRC and LVS, and left 159 pins over
the transition limit at SS. SIGNOFF FAIL with 23 checks passed; ir, slack, clocks and electrical fail
with the figures in ``signoff/pending``, and the run with ``--record`` wrote runs/signoff.csv.

The repair stage on the routed database (``make tile-eco``, 4 threads) added 554 cells (transition,
hold and setup repair) and routed their nets again, 1,075 of them in the first attempt and 2,556 in
the second, which also took the nets of every cell beside a new buffer. Both attempts stopped in
detailed route on the same pin:

::

    [ERROR DRT-1231] Pin first_row/lane\[4\].unit/absd_low\[3\]$_DFFE_PP_/SI does not have access point

So the tile's levels and views still take the database before the repair, and the stage is open.

The third run, with ``signoff/pending`` listing the misses and runs/signoff.csv committed (commit
46edb0b, 4 jobs, 29 minutes), ended ``SIGNOFF OPEN malambo_tile (not signed off): 24 passed; open:
ir, slack, clocks, electrical``.
