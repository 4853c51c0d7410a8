021: AXI4-Lite reset mend, both levels rebuilt from a clean build folder, the top's clock-tree chains
=====================================================================================================

Flow of this record's commit. The machine's build folder was empty, so both levels were rebuilt from
committed files, the tile's stages at 8 threads. The top's RTL changed (below), so its layout of run 020
no longer matches it and is rebuilt from synthesis.

RTL: AXI4-Lite responses across a short reset
---------------------------------------------

Reason: the fault report 'AXI4-Lite responses across a short reset'. The AMBA AXI protocol
specification (Reset) has a slave drive RVALID and BVALID low during reset, and the integration notes
allow an ``axil_rst_n`` pulse of two ``axil_clk`` edges. With a write response waiting and the pin low
at the 1st and 2nd edge, ``s_axil_bvalid`` was still high at the 3rd, where a master reset by the same
pin leaves reset and may hold BREADY high, so it took a response with nothing outstanding (the same for
RVALID). The readies were gated with the synchronized reset, the valids were plain registers that the
synchronous reset clears only at the 3rd edge. ``rtl/top/axil_slave.v`` now gates both valids like
the readies. ``request_valid``, the pulse to the core-side bridge, follows an access taken before the
reset, which the core must still finish, so it is left as it is.

The top's unit bench has a test with a write and then a read response waiting across a two-edge
reset, a master that leaves reset with BREADY and RREADY high, and a general rule that no response is
offered from the 3rd edge of a reset:

::

    before the mend   icarus base: FAIL (4 of 24,190 checks), verilator base: FAIL (6 of 24,117)
                      FAIL ... no s_axil_bvalid from the 3rd edge of a two-edge reset
                      FAIL ... no s_axil_rvalid from the 3rd edge of a two-edge reset
                      FAIL ... no AXI4-Lite response from the 3rd edge of its reset   (6-edge sweep)
    after the mend    icarus and verilator, base and +fab_late: PASS
    sign-off, --only bench,coverage,mutants on the RTL: 15, 3 and 2 items pass

Tile: rebuilt
-------------

The tile's RTL and flow are those of run 020, and the rebuild repeats its stages exactly at 8 threads:

::

    stage            run 021                                    earlier record
    6_final          setup -16.2 ps (TNS -167.5), hold -4.9 ps FF   017: -16.2 ps, -4.9 ps
    eco              315 cells, setup -2.8 ps, hold +3.3 ps FF        018r: 315 cells, -2.8, +3.3
    eco2             553 cells, setup +1.4 ps, hold +7.6 ps FF        019: 553 cells, +1.4 (sign-off)
    eco3             16 cells, setup +1.3 ps, hold +7.4 ps FF         019: +1.3, +7.4 (sign-off)
    eco4             4 cells, setup +1.5 ps, hold +7.6 ps FF          020: +1.5, +7.6 (sign-off PASS)

Stage times: synthesis 175 s, clock tree 957 s, global route 1,173 s, detailed route 3,449 s (peak
28.5 GB), final 324 s, first repair round 4,339 s (beside the top's stages), second 3,833 s, third 1,833 s, fourth 2,043 s. The fourth round's database is again the tile's final one, and its views
are written (``make tile-abstract``). It was not signed off again in this run.

Tile: clock-net repair (fifth round)
------------------------------------

The project's clock report on the rebuilt fourth round with the flow's extraction gives what run
020's sign-off parasitics gave: clock-net transition 87.0 ps at SS on 16 of 10,460 pins
(``clkbuf_leaf_16_frames/bank_group[3].banks/gated_clk/A``) and SRAM clock lead -4.0 ps at
``bank_group[3].bank[3]`` wclk, where 7 SRAM clock pins are under 30 ps. ``make tile-eco5`` gives
every buffered clock net over 55 ps by the extracted parasitics a twin of its driver for half of its
loads, at their centre (a driver fed from a port or clock gate keeps its twin beside it; a driver of
a single load is sized up, since a repeater would add its delay to that branch). Its first start
repeated two nets of two loads, one of them a delay net of the tree, and was stopped for that. The run:

::

    eco: clknet_1_1__leaf_frames/bank_group[3].banks/gated_clk: 88.0 ps, 5 of 10 loads to clock_eco_4_twin
    eco: 9 clock nets over 55 ps split or their driver sized
    [INFO RSZ-0046] Found 242 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 298 hold buffers.
    eco: 325 cells added, resized or moved, 1473 nets routed again

The detailed route ended with no violation (1,977 s), but the stage's own report fails:

::

    setup WNS (slow)       0.1 ps
    hold WNS (fast)        -113.9 ps
    clock_eco_8_twin/A                    120.00  248.77 -128.77 (VIOLATED)
    clock_split_0_17_twin/A               120.00  243.28 -123.28 (VIOLATED)
    hold10995/A                           120.00  362.98 -242.98 (VIOLATED)

A twin placed at the centre of its loads lengthens the net above it, whose wire was routed for the
old driver alone, so the twins' own inputs now see up to 249 ps; and the hold repair ran on the old
extraction, where the new clock nets had no parasitics, so its buffers were sized for clocks that
the routed twins then changed. The fifth round is not taken: the tile's final database stays
``eco4/6_final``. A next attempt should put each twin beside its driver, as the clock tree stage
does for gate-fed drivers, and judge hold on an extraction made after the split.

Top: rebuilt to the hold stage
------------------------------

Synthesis of the mended RTL, floorplan to placement as in run 020. Two changes to the top's flow
were judged here before routing.

Clock-tree chains. The clock tree stage gives a port register more than 20 ps early a chain of
delay buffers, one per 15 ps. Probed at the end of that stage on placement estimates (SS), a chain
buffer takes 21.4 ps (277 buffers), and the result registers with three of them stood 22.7 to 44.7 ps
behind the clock mean, much of the 66.1 ps port skew that sign-off found on run 020's routed top.
The top's stage now counts 21 ps a buffer (``PORT_CHAIN_BUFFER_PS``; the tile keeps 15):

::

    core_clk port registers     15 ps a buffer            21 ps a buffer
    chains of 3                 52, +22.7 to +44.7 ps      none
    chains of 2                 60, +12.5 to +32.9 ps      82, +4.3 to +17.0 ps
    chains of 1                 1, +8.1 ps                 31, -4.9 to +8.0 ps
    4_cts setup WNS (SS)        -28.8 ps                   -58.0 ps
    5_grt setup WNS (SS)        +4.0 ps                    -3.3 ps (1 endpoint); +0.4 ps with
                                                           the west channel open (below)
    5_grt hold WNS (FF)         +5.2 ps                    +4.4 ps; +5.1 ps

The result registers lose the late clock that their merger paths had used, so setup at the clock
tree stage is 29 ps worse; the global route stage's repair recovers it. Left over at the end of the
clock tree stage without a chain: ``resets/tready_block`` at +54.8 ps (fenced at the west edge, far
from the tree; no clock net within 30 um to move it to), ``axil_phase_q`` at +32.8 ps and
``fifo/beat[138]`` at +30.1 ps. On the hold stage's database with global-route parasitics the
core_clk port registers stand -4.8 to +28.8 ps from the mean (``axil_phase_q`` the latest), the
chains of two +10.3 to +21.9 ps. After extraction, the repair stage takes chain buffers out of
registers more than 25 ps behind the mean where their setup allows (``port_registers.tcl``); not
yet run.

Hold stage. Its incremental global route after the hold repair stopped with

::

    [ERROR GRT-0183] Net merger/_00141_: heap underflow during 3D maze routing.

on this placement, in each of three runs. The stage now routes every net again when that happens
and repairs hold once more on the new wires. Without the resistance-aware option of the global route
stage, that route left hold at -18.2 ps at FF and 259 more hold buffers; with it, 7 more and hold
+5.1 ps. Both left nine gcells over by one at the mouth of the west channel (x 10.3 to 12.5 um, y 276
to 296 um), where ``fab_clk_buffered`` and the stream buses enter: the channel's M6 had two tracks in
three closed for the east channel's sake (below). Only the east channel keeps the closure now, and
with it the global route stage has no overflow (setup +0.4 ps at SS, hold +5.1 ps at FF) and the
hold stage's incremental route ran through (33 hold buffers, hold +5.0 ps at FF): the database that
the top's detailed route starts from.

Channel tracks. The top's global route, hold stage, detailed route and repair stage close two M6
tracks in three along the east channel between stacked tiles (104 tracks; 208 with the west one), where run 020's result
bus ran on neighbouring tracks and 28 crossings landed over 120 ps. The global-route estimate of
the crossings' landing transition is no guide to the routed one (a straight 142 um west crossing at
246.9 ps there, 47 ps by extraction in run 020), so the effect waits for the detailed route.

IR drop at the top
------------------

On the new top's grid, before routing: every tile has the same M6-to-M7 vias on VDD (1,400, 25
columns of 56), and on VSS the west tiles have 1,344 (24 columns) against 1,400. The tiles stand R0
and MX on the west, MY and R180 on the east. Neither explains ten times the resistance at the west
tiles' nodes in run 020. Sign-off's IR check needs a routed database; its per-segment files
(``ir/VSS.voltage.csv``, ``ir/VSS.current.csv``) on the next routed top are the next thing to read.

Not run here
------------

The top's detailed route, final and repair stages, its sign-off, flat timing, scan shift and the
project's checks; the B0 stages at both levels; a sign-off of the rebuilt tile or of its fifth
round. The B0 top's second pass (hold to and from
``axil_clk`` at FF alone) is written and not yet run, so the hold figures it is to give are not here.
