023: the top on the RTL whose tiles are free after a core reset, laid out again and signed off
==============================================================================================

Flow and RTL of this record's commit. The tile is unchanged: its final database is still run 021's
fourth repair round (``build/malambo_tile/eco4/6_final``), signed off in runs 020 and 022. The top
starts again from synthesis (``make top-eco``), since its RTL changed: ``rtl/top/pass_control.v``
resets each tile's count of quiet cycles to 3 instead of 0, so that no tile counts as busy in the
first three core cycles after a core reset (fault report 'STATUS shows every tile busy on the first
read after a core reset'); commit c4998d3 holds the mend and the test that failed before it.

The test
--------

``tests/unit/top_tb.v``, ``test_first_access_after_core_reset``: core resets of 12 and 13 core cycles
(both phases against ``axil_clk``), and a read of ``STATUS``, then a RUN of all four tiles (lane kind),
presented from 6 core cycles before the pin rises to 6 cycles after it. A read that answers OKAY must
give 0, a RUN that answers OKAY must start each tile of its mask once and leave ``run_error`` clear,
SLVERR may come only before the first OKAY, and the sweep must meet the first OKAY. On the old RTL:

::

    icarus      FAIL top_tb: 4 of 25454 checks failed
    verilator   FAIL top_tb: 4 of 25394 checks failed
      reset of 12 cycles, read presented -3 core cycles from the pin rising: STATUS 0000000f
      reset of 12 cycles, read presented -2 core cycles from the pin rising: STATUS 0000000f
      reset of 13 cycles, read presented -2 core cycles from the pin rising: STATUS 0000000f
      reset of 13 cycles, read presented -1 core cycles from the pin rising: STATUS 0000000f

The RUN checks pass on the old RTL too: the RUN starts its tiles two core cycles after the access is
taken, when the old count had already reached 3. On the mended RTL ``tests/unit/top_run_benches.sh``
passes on both simulators (25,454 and 25,394 checks, and the ``+fab_late`` runs).

Flow changes for this layout
----------------------------

Each from a figure of run 022:

- ``TOP_SETUP_MARGIN`` = 10 ps (``SETUP_MARGIN`` in ``global_route.tcl`` and ``eco.tcl``, default 0):
  sign-off missed setup by 9.7 ps at ``res_ready`` where the repair stage saw -1.7 ps.
- ``TOP_CLOCK_NET_SLEW`` = 45 ps for the top's clock tree stage (the tile keeps 55): the top's routed
  clock nets came out 6 to 13 ps over the stage's placement estimate (61.2 ps at TT at
  ``resets/tready_block/CLK``, 68.0 ps at SS at ``port_split_0_repeater/A``).
- ``ECO_SDC_AFTER_SPEF`` = 1 for the top's repair stage (below).

Port reference
--------------

The SDC counts every port budget from the register nearest the mean clock arrival
(``at_mean_arrival``), chosen when the SDC is read. Sign-off reads the parasitics first and then the
SDC; the flow's stages read the SDC first, with no wire parasitics, and so take another register,
whose arrival after extraction lies elsewhere. On run 022's repaired top, ``eco.tcl``'s loading with
the SDC read after the extraction (``ECO_SDC_AFTER_SPEF`` = 1) took sign-off's reference
(``merger/buffer[1].second[87]/CLK``, 680.8 ps at SS) and gave sign-off's -9.66 ps at
``merger/res_data[30]`` from ``res_ready``; read in the old order it took ``broadcast/bc_data[55]/CLK``
(672.9 ps) and gave the stage's -1.72 ps. That was the whole of the 8 ps between the flow and
sign-off. On this run's hold-stage database with placement parasitics the old order took
``merger/buffer[2].first[26]/CLK`` at 697.9 ps (midway between early and late) against a mean of
667.5 ps over 3,350 core_clk registers, so the global-route stage's repair worked against a
reference 30 ps late: it reported -14.4 ps at ``merger/res_data[22]`` and could not repair it with
the margin (96 endpoints under +10 ps, 10 passes). The repair stage now reads its SDC after the
extraction; the global-route stage still reads it first (left for a later run).

West crossings
--------------

Run 022's 75 landing buffers over 120 ps were traced to the global route: 72 of the 331 west
crossings (port buffer at the west edge to landing buffer in the spine) have an M6 guide along the
channel between the two west tiles, reached by 30 um of M3 at each end (``net134``: port pin and both
buffers at y 244.6 um, M6 at y 275.9 um). A global route of run 022's clock-tree database alone, with
the stage's settings, reproduces them: 34 in the channel after the first route (3,550 gcells over,
most of the horizontal overflow over the west tiles at x 134 to 142 um and y 258 to 297 um, where
the broadcast bus enters the tiles' M4 pins beside the channel), 72 after the 30 congestion
iterations that clear it. Closing the west channel's M6 to the global router but for 5 um at each end
keeps every crossing out of the channel (0 of 331) but leaves 535 gcells over (518 on M6) after the
same 30 iterations. So the M6 over the west tiles next to the channel has no room for them in the
router's model, and the channel stays open; this run's global route has 74 such crossings.

Top: synthesis to the repair stage
----------------------------------

``make top-eco`` from synthesis on the new RTL (the tile's stages unchanged): synthesis, floorplan,
scan, grid, placement as in run 022; clock tree 277 s (28, 4 and 6 clock nets over 45 ps split or
repeated in its three rounds, where 55 ps gave 19, 1 and 1), setup -24.4 ps at SS after it; global
route 248 s, no overflow after the congestion iterations, setup -14.4 ps at SS at
``merger/res_data[22]`` from ``res_ready`` (above), hold +5.0 ps at FF; hold stage 25 s (24 hold
buffers, +5.0 ps at FF). Detailed route: 21 passes at 12 threads in 3,505 s, peak 35.0 GB (23.5 GB in
run 022), 10 violations after the last pass: 8 signal wires on M3 against supply via stacks in the
configuration block's corner of the spine (x 165.8 to 166.6 um, y 324.5 to 327.0 um) and 2 M6
spacings of ``fab_clk_buffered`` against ``tile_1`` at its east edge. Final stage 127 s: setup
-10.0 ps at SS in the flow's report (SDC read before the parasitics).

Repair stage (``make top-eco``, 2,104 s at 12 threads; its first start was stopped once the final
stage had ended and started again with ``ECO_SDC_AFTER_SPEF``): port reference
``configuration/cfg_wdata[10]/CLK``; two transition rounds sized 32 drivers (179, then 127 pins over:
the crossings' landing pins, whose wires keep their drivers); no chain buffer came out of a port
register; 31 hold buffers; setup repair from -9.9 ps (48 endpoints under the 10 ps margin) to
+0.67 ps by 15 resized cells and 5 pin swaps (2 endpoints left under the margin); the 8 route
violations' nets routed again (``fab_clk_buffered`` without its non-default rule) and 35 shapes of
the supply stacks under them taken out; 230 cells added, resized or moved, 935 nets routed again;
detailed route 3,952, 846, 612, 169, 89, 57, 27, 27, 1, 1, 1, **0** violations.

Top: sign-off
-------------

``signoff run signoff/malambo_top.toml --only`` every check but drc (-j 3, 32 minutes), on
``build/malambo_top/eco/6_final``, with ``signoff/pending`` as run 022 left it: **SIGNOFF FAIL**, 24
checks pass. Setup is met: +0.4 ps at SS (``resets/stream_hold`` to ``fifo/beat[76]``; ``res_ready``
to ``merger/res_data[23]`` +103.0 ps at TT, +158.5 ps at FF), outputs +17.4 ps at SS
(``scan_out[7]``), hold +3.8 ps at FF (``slave/request_data[30]`` to ``configuration/read_data[17]``
SI), clock transition 57.8 ps at TT at ``resets/tready_block/CLK`` (0 of 4,848 pins over), port skew
40.9 ps at SS against 42.1 ps (``merger/buffer[3].in_word[28]``; 26.5 ps in run 022), routing and LVS
clean, power 261.39 mW. So slack and clocks failed only on their pending rows of run 022, under which
nothing fails now. Open: electrical (148 pins over 120 ps at SS, worst 357.7 ps at
``crossing_buffer_545/A``: 79 landing buffers of the west crossings and 69 spine pins behind or
beside them; 119 and 318.6 ps in run 022), and IR (below). Failed: levels, since the tile's sign-off
run of run 022 predates the RTL change (``rtl/top/pass_control.v`` is among its inputs); the tile's
sign-off was run again (below).

With ``signoff/pending`` brought up to date (the rows of slack, clocks and drc removed, the
electrical and IR rows rewritten), ``signoff run signoff/malambo_top.toml --record`` with every check
(-j 10, 40 minutes, beside the project checks): **SIGNOFF OPEN**, 27 checks pass, open under their
rows: ir and electrical; levels passes on the tile's new sign-off run. Its 14 figures are in
``runs/signoff.csv``.

DRC: ``signoff run signoff/malambo_top.toml --only drc`` (-j 6, 52 minutes) on the same database:
the kit's deck on 381 of the die's 1,904 windows, no marker in a judged rule (191,860 in the 19 rules
that stock blocks break too); its pending row of run 016 (4 M4.S.2) had nothing under it.

IR. The command's figures at the tiles are unchanged (VDD 2.745%, VSS 3.490%, the 'tool:' part of the
row). Outside the tiles its worst nodes are VDD 0.58% at ``sram_split_0_9_twin`` and VSS 1.127% at
``clkload5`` (x 190.1, y 374.2 um): 19 nodes over 1% on one M2 rail of the spine at y 374.22 um, from x
188.2 to 191.3 um, the rail that ``scripts/ir_tile_load.tcl`` found weakest in run 022. That is a miss
of the layout's grid (0.92% at VSS in run 022), now written in the same pending row.

Tile: signed off again
----------------------

The tile's sign-off run lists the whole RTL among its inputs, so the top's RTL change made run 022's
tile report stale for the top's levels check. ``signoff run signoff/malambo_tile.toml --record``
(-j 4) on ``eco4/6_final`` again: **SIGNOFF PASS**, 28 checks pass, run 020's figures (setup +1.5 ps
at SS, hold +7.6 ps at FF, 59.589 mW); ``runs/signoff.csv`` is unchanged by it.

A second repair round that was not run
--------------------------------------

An option of ``eco.tcl`` was tried for the west crossings: the nets whose global route runs on the
west channel's M6 are routed again with that M6 closed to the global router (the blocks' closed M6
tracks taken off the masters for the global route and put back for the detailed route), as a stage
``top-eco2`` on ``eco/6_final``. Stopped after its global route and read with ``write_guides``: all
74 nets were taken up (their loads connected again, so that the incremental route marks them), but
every one kept an M6 guide along the channel (``net134``: M6 at y 275.3 um from x 8.6 to 141.9 um,
then M7 down to its landing buffer), so the incremental global route does not honour the closure.
The option and the stage were taken out again; the record keeps the finding.

Project checks
--------------

``scripts/project_checks.sh`` on the tile's and the top's sign-off runs of this record: 23 pass, 11
fail, each failure listed in ``signoff/pending``:

::

    clock_transition/malambo_top/slow      FAIL 61.8 ps at resets/tready_block/CLK, 1 of 6,278 clock pins (68.0 ps at port_split_0_repeater in run 022)
    clock_transition/malambo_top/fast      PASS 56.6 ps at the same pin
    port_register_spread/malambo_top/slow  FAIL 40.9 ps at merger/buffer[3].in_word[28], 515 registers, against 30 ps (26.5 ps in run 022)
    port_register_spread/malambo_top/fast  PASS 29.8 ps at the same register
    sram_clock_lead/malambo_top/slow       PASS 34.5 ps least lead at store/bank[1]; fast FAIL 24.6 ps (52.6 and 32.5 ps in run 022)
    hold_buffer_area/malambo_top           PASS 3.53% of the cell area, 2,268 hold buffers in 29,236 cells
    slvt_share/malambo_top                 PASS 1.8%
    flat_timing_func_slow                  FAIL setup -6.6 ps at scan_out[7] from tile_3/results/slot[6].value[67] (-7.5 ps in run 022)
    flat_timing_func_fast                  FAIL hold -5.7 ps from scan_in[5] to fifo/beat[92]/SI (-0.9 ps from scan_in[2] in run 022)
    flat_timing_shift_slow                 PASS; flat_timing_shift_fast FAIL, the same -5.7 ps
    ir_sum                                 FAIL VDD 1.47% + 2.75% = 4.22%, VSS 1.25% + 3.49% = 4.74%, from sign-off's top figure
    ir_tile_load_vdd                       PASS 0.032% at the tiles' nodes (whole net 1.332% at sram_split_0_9_twin, for information)
    ir_tile_load_vss                       PASS 0.034% at the tiles' nodes (whole net 6.061% at clkload5, the rail of sign-off's 1.127%)
    (tile rows as in run 020: clock transition 87.0 ps and SRAM clock lead -4.0 ps fail)

The 45 ps split of the tree stage took the port registers' repeater under 60 ps and left only the
fenced ``tready_block`` register 1.8 ps over at SS. The wider port-register spread and the shorter
store SRAM lead at FF came with the new tree and were not traced in this run. The scan shift
simulation (``scripts/scan_shift``) on the repaired top with the routed tiles: PASS on all nine
chains (4,853 scan enables, all from ``scan_en``).

Against runs 020 and 022
------------------------

::

    top, sign-off            run 020              run 022                   run 023
    setup at SS              +1.7 ps              -9.7 ps (res_ready)       +0.4 ps (res_ready +103.0 ps at TT)
    hold at FF               +1.3 ps              +3.6 ps                   +3.8 ps
    clock transition         (not noted)          61.2 ps at TT (fails)     57.8 ps at TT (passes)
    data transition          93 pins, 221.4 ps    119 pins, 318.6 ps        148 pins, 357.7 ps
    port skew at SS          66.1 ps (fails)      26.5 ps                   40.9 ps (passes, 42.1 ps)
    routing, LVS             11 violations, 1     clean                     clean
    kit DRC deck             (4 M4.S.2, run 016)  not finished              passes
    IR at the tiles (tool)   (not noted)          2.745% / 3.490%           2.745% / 3.490%
    IR outside the tiles     (not noted)          0.78% / 0.92%             0.58% / 1.127%

Not run
-------

The B0 stages at both levels and their sign-offs; ``make top-b0-hold-a0`` on this top. The tile's
clock-net transition and SRAM clock lead are unchanged. No fix was tried for the spine rail at
y 374.22 um, the port-register spread, the store SRAM lead at FF or flat timing's two paths.
