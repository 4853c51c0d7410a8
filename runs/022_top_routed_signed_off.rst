022: the top on the mended RTL routed, repaired and signed off in parts; the tile signed off again
=================================================================================================

Flow of this record's commit; the tile's database is run 021's fourth repair round (``eco4/6_final``)
and the top continues run 021's hold stage (``build/malambo_top/5_hold.odb``), both on this machine's
build folder. The RTL is that of commit 67b301b (the AXI4-Lite responses gated with the slave's
synchronized reset, from the fault report 'AXI4-Lite responses across a short reset').

Tile: signed off again
----------------------

``signoff run signoff/malambo_tile.toml --record`` on ``eco4/6_final`` (-j 3, 41 minutes beside the
top's route): **SIGNOFF PASS**, 28 checks pass, the same figures as run 020 (setup +1.5 ps at SS, hold
+7.6 ps at FF, 59.59 mW, IR drop VDD 1.47% and VSS 1.25%), so ``runs/signoff.csv`` is unchanged. The
project's own clock-net transition (87.0 ps) and SRAM clock lead (-4.0 ps) on it still fail.

Top: detailed route and final stage
-----------------------------------

``make top-route`` from the hold stage: 21 passes at 12 threads in 3,988 s, peak 23.5 GB, violations
16,269 after the first pass and 14 after the last. All 14 are signal wires on M3 against a supply
stack: the 3-cut landings of the via stacks from the M7 straps down to the spine's M2 rails (x 165.7,
166.6, 171.1 and 187.3 um, beside the store's SRAMs and in the merger), the cluster of runs 016 to 020.
``make top-final`` (128 s) on the tile's views: setup -1.3 ps at SS in the flow's report, and the
landing buffers of the west crossings at up to 318.6 ps (below).

Top: repair stage
-----------------

Two additions, each judged on this database:

- ``ECO_CUT_STACKS``: each stack that a route violation on M2 to M5 lies against is taken out before
  the nets in the violations are routed again (its seven shapes from the M3 landing up to the M6-M7
  via; the M2 rail and the M7 strap stay, and the rail keeps the stacks of its other straps). Here 12
  stacks, 84 shapes. Tried on the routed database alone first: the same 84 shapes, nothing else.
- ``ECO_ACCESS_INSTS``: the stage's first start stopped in its detailed route's second pass with

  ::

      [ERROR DRT-1231] Pin configuration/rdata_q\[7\]$_DFFE_PP_/SE does not have access point

  on a flop that no repair had touched. The stage's in-session retry routed that cell's and its
  neighbours' 9 nets again, but the second detailed route in one session did not take up the first's
  state: 2,709 violations before it, 18,025 after its first pass, 1,976 after nine. That start was
  stopped. The top's stage now names the flop, and its nets and its neighbours' are routed again from
  the beginning.

The run (1,943 s, peak 25.9 GB): the three sizing rounds for transition sized 30 drivers (160, then
122 pins over: the crossings' landing pins, whose wires keep their drivers), 22 chain buffers came
out of port registers more than 25 ps behind their clock's mean (one kept its chain for setup), 16
hold buffers, 1 pin swap for setup; 232 cells added, resized or moved, 829 nets routed again; the
detailed route went 2,757, 518, 411, 138, 55, 22, 14, 14, 2, 2, 2, **0** violations. The flow's report:
setup -1.7 ps at SS (``merger/res_data[30]``); its hold figure with both corners loaded (-243.2 ps)
is the divided ``axil_clk`` artefact that the hold stage and sign-off, one corner at a time, do not
have.

Top: sign-off
-------------

``signoff run signoff/malambo_top.toml --only`` every check but drc (-j 3, 26 minutes), on
``build/malambo_top/eco/6_final``: **SIGNOFF FAIL**, 22 checks pass. Pass, among others: lock,
design, bench (15 items), coverage, mutants, gatesim, equiv, crossings, placement, grid, parasitics,
power (261.27 mW), macros, sdc, constrained, exceptions, levels, goals; and now routing (no rule
violation, no short), LVS (no short) and every port-skew item (core_clk 26.5 ps at SS against
42.1 ps, at ``merger/res_data[43]``; 66.1 ps in run 020). Hold +3.6 ps at FF. Failed or open:

::

    slack        setup -9.7 ps at SS, res_ready to merger/res_data[30]; 8 of 11,533 endpoints, TNS -28.2 ps
    clocks       clock transition 61.2 ps at TT at resets/tready_block/CLK (limit 60; 1 of 4,848 pins)
    electrical   119 pins over 120 ps at SS (82 at TT, FF), worst 318.6 ps at crossing_buffer_470/A
    ir           VDD 2.745%, VSS 3.490% at tile_0 and tile_1 (limit 1%): a model of the command, below
    routing, lvs, clocks: their pending rows of run 020 had nothing left under them (rows removed)
    record       no row for malambo_top in runs/signoff.csv (the run was not made with --record)

With ``signoff/pending`` brought up to date (the three empty rows removed; rows for setup, clock
transition, data transition and the IR 'tool:' row below), the same command again with ``--record``
(-j 2, 45 minutes): **SIGNOFF PARTIAL**, 24 checks pass, open (each under its pending row): ir,
slack, clocks, electrical; drc not run. Its 14 figures are in ``runs/signoff.csv``.

Setup. Sign-off times ``res_ready`` from the reference clock pin that it takes for the port registers
(``merger/buffer[1].second[87]/CLK`` at 680.8 ps); the repair stage's own timing saw -1.7 ps and its
sizing and pin swaps stopped there. The path is 338 ps of ``res_ready``'s fan-out tree to the 132
result and skid registers, with an ``AOI221x1`` at 130.8 ps of transition before the last gate.

Transition. All 75 landing buffers over the limit are on the west side (``crossing_buffer_280`` to
``_573``: the stream and AXI4-Lite inputs); the rest are spine pins behind them. Their wires leave the
tile's M6 track for the west channel: ``net134`` (port buffer ``input135`` to ``crossing_buffer_470``)
has 125 um of M6, 58 um of M3 and 18 um of M4, where run 020's straight M6 crossing extracted at
47 ps. The east result crossings, whose channel now has two M6 tracks in three closed, have no pin over
the limit (93 pins, worst 221.4 ps, mostly there in run 020). Not traced further in this run.

IR drop at the top
------------------

The per-segment files of sign-off's ir check (``ir/VDD.current.csv``, ``ir/VDD.voltage.csv``) on the
final stage, before the repair stage, give the same 2.745% and 3.490% as on the repaired top. The voltage file has a
single node for each tile, at the centre of the tile in x (76.177 um on the west, 258.531 um on the
east). The current file shows where the tile's power enters: at the centre of each of the tile's M6
supply straps, 1.13 mA from the V6 via at x 74.844 um along M6 to x 76.177 um and 0.39 mA from the
via at 80.244 um, on every strap of ``tile_1``; on the east tiles the via at 258.444 um lies 0.087 um
from the centre. The top's M7 straps stand every 5.4 um over all four tiles, so every strap of each
tile is fed 25 times along its 132 um; the west tiles' figure is that of one minimum-width M6 segment
of 1.333 um carrying a whole strap's 1.5 mA, and the east tiles' figure that of 0.087 um. The tile's
own sign-off takes those straps as ideal sources and finds 1.47% below them.

``scripts/ir_tile_load.tcl`` (new) runs the same solver on the routed top with each of the tile's
M6 supply shapes split into 0.9 um pieces, so that each tile's power enters evenly along its straps,
as its cells draw it through the M5 straps below; tile power from the tile's sign-off, SRAM power from
the limits file, the top's cells from the top's sign-off power report. On the final stage:

::

    SEGMENT_UM=0 (shapes whole)   ir_tile_load_vdd: FAIL 2.742% at the tiles' nodes (tile_0 2.742%, tile_1 2.742%, tile_2 0.246%, tile_3 0.246%)
                                  ir_tile_load_vss: FAIL 3.486% at the tiles' nodes (tile_0 3.486%, tile_1 3.486%, tile_2 2.194%, tile_3 2.194%)
    SEGMENT_UM=0.9                ir_tile_load_vdd: PASS 0.032% at the tiles' nodes (tile_0 0.032%, tile_1 0.032%, tile_2 0.010%, tile_3 0.010%)
                                  ir_tile_load_vss: PASS 0.034% at the tiles' nodes (tile_0 0.034%, tile_1 0.034%, tile_2 0.010%, tile_3 0.010%)

With the shapes whole it reproduces sign-off's figures at every tile, and fails; split, the tiles'
drop is under 0.04%. The IR row in ``signoff/pending`` is therefore a 'tool:' row, with this check
standing in at the tiles. Its worst node outside the tiles differs from sign-off's at the same cell
with the same powers: VSS 5.3% at ``merger/wire606`` on the rail at y 374.22 um (fed by two stacks,
x 144.2 and 165.8 um, over 47 um of spine) against sign-off's 0.8%; the cause was not found, so the
check prints that node for information only and leaves the top's cells to sign-off. On the repaired
top, sign-off's worst nodes outside the tiles are VDD 0.78% at ``clkbuf_leaf_64_core_clk_buffered``
(x 166.1, y 325.9 um) and VSS 0.92% at ``clkbuf_leaf_50_core_clk_buffered`` (x 190.6, y 288.9 um),
each beside a stack that the repair stage took out (0.46% and 0.81% before it).

B0: hold to and from axil_clk
-----------------------------

The B0 tile is not built, so the B0 top is not either. ``make top-b0-hold-a0`` runs the B0 top's
second pass alone on the A0 top's repaired database (``eco/6_final``), with the B0 SDC (10 ps of hold
uncertainty) and the A0 tile's views: the fast corner alone, hold false between every pair of clocks
but to and from ``axil_clk``, hold repair, the touched nets routed again, extraction, and the worst
hold of those paths before and after (``6_final.hold_clocks.rpt``). So the figures are those of the
**new A0 top with the B0 SDC**, not of the B0 top, whose first pass sizes drivers up for B0's 80 ps
transition first and so makes some of these paths faster still:

::

    hold at the fast corner, paths to and from axil_clk
    figure               before      after
    worst hold             -1.4        5.2

    endpoint                                                                  before     after
    merger/buffer[0].in_word[80]$_DFF_P_/SI                                     -1.4      16.5
    merger/buffer[0].in_word[109]$_DFF_P_/SI                                     0.2      19.0
    slave/request_word[2]$_SDFFE_PN0P_/SI                                        3.0      15.7
    slave/s_axil_rdata[2]$_SDFFE_PN0P_/SI                                        3.9      17.2
    slave/scratch[21]$_SDFFE_PN0P_/SI                                            4.8      19.1

Five hold buffers, 19 nets routed again, detailed route to no violation (1,395 s at 12 threads,
24.7 GB). A0 sign-off gives these paths +3.6 ps or more at FF with 5 ps; with B0's 10 ps one of them
misses by 1.4 ps, which the delivered second pass repairs to +5.2 ps.

Project checks
--------------

``scripts/project_checks.sh`` on both sign-off runs (the tile's of this run, the top's above): 24
pass, 10 fail, every failure listed in ``signoff/pending``:

::

    port_register_spread/malambo_top/slow  PASS 26.5 ps at merger/res_data[43] (66.1 ps in run 020)
    port_register_spread/malambo_top/fast  PASS 14.0 ps at fifo/beat[175]
    sram_clock_lead/malambo_top/slow       PASS 52.6 ps least lead; fast 32.5 ps
    clock_transition/malambo_top/slow      FAIL 68.0 ps at port_split_0_repeater/A, 4 of 6,262 clock pins (76.6 ps in run 020)
    clock_transition/malambo_top/fast      FAIL 64.3 ps at the same pin, 2 pins
    hold_buffer_area/malambo_top           PASS 3.03% of the cell area, 1,930 hold buffers in 28,834 cells
    slvt_share/malambo_top                 PASS 1.8%
    flat_timing_func_slow                  FAIL setup -7.5 ps at scan_out[7] from tile_3/results/slot[6].value[67] (-13.5 ps in run 020)
    flat_timing_func_fast                  FAIL hold -0.9 ps from scan_in[2] to fifo/beat[141]/SI (-4.1 ps in run 020)
    flat_timing_shift_slow                 PASS; flat_timing_shift_fast FAIL, the same -0.9 ps
    ir_sum                                 FAIL VDD 1.47% + 2.75% = 4.22%, VSS 1.25% + 3.49% = 4.74%, from sign-off's top figure
    ir_tile_load_vdd                       PASS 0.032% at the tiles' nodes
    ir_tile_load_vss                       PASS 0.034% at the tiles' nodes
    (tile rows as in run 020: clock transition 87.0 ps and SRAM clock lead -4.0 ps fail)

Flat timing's two misses sit on paths whose port budget sign-off counts from the port registers'
mean arrival with the tile's Liberty view, where they pass. The scan shift simulation
(``scripts/scan_shift``) on the repaired top with the routed tiles: PASS on all nine chains (4,853 scan enables, all from ``scan_en``).

Not run
-------

DRC of the kit's deck on this top: started beside the sign-off run (``signoff run signoff/malambo_top.toml --only drc``, about 3.5 hours); its figure is not in this record. The B0 stages at both levels, and so the B0 top's first pass and both B0
sign-offs. ``make tile-b0`` was started beside the sign-off runs and stopped when memory ran short,
in its detailed route (20,659 violations after the first pass, 1,436 after the second). Before the
route it had sized 2,362 drivers in six transition rounds (14,051 pins over B0's 80 ps by the A0
extraction, then 1,005, 730, 661, 645 and 626), buffered 653 nets by estimate, repaired setup from
-39.4 ps to +0.2 ps and hold to +5.0 ps at FF, and changed 3,256 cells; the 626 pins that sizing
left are a warning that B0's transition target may need buffering or wire cuts as well. No new fix was tried for the setup miss at ``res_ready``, the west crossings'
transition, ``tready_block``'s clock transition or the port registers' repeater; the next layout of the
top should start there: the repair stage's setup repair with a margin that covers sign-off's port
reference (about 10 ps), a look at why the west crossings leave their M6 tracks, and the clock nets
of the fenced register and of the repeater. The tile's clock-net transition and SRAM clock lead are
unchanged.
