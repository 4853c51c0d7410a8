020: the tile's last transition pin cut at its wire; the result pins spread over the east tiles
===============================================================================================

Flow of this record's commit. The tile's stages ran at 8 threads, the top's stages at 8 and its
detailed route at 12.

Tile: the fourth repair round
-----------------------------

After the third round (run 019) sign-off left two pins over 120 ps at SS. Both were read on that
database with sign-off's SS parasitics in a session of their own:

::

    frames/bank_group[3].banks/bank[0].pair[12]/D   197.3 ps, driver slew_buffer_1/Y (BUFx6f) 52.2 ps
        net _0003_: driver at (84, 27) um, load at (84, 66) um; wire M2 17 um, M3 76 um, M4 38 um,
        M5 21 um, 81 vias; extracted 5,324 ohm, 25.7 fF
    frames/bank_group[3].banks/hold9636/A           120.02 ps, driver hold10758/Y (BUFx2) 116.3 ps

The first pin's transition is the wire's: 152 um of wire, mostly on M3, for a flop 39 um from its
driver, and a driver four sizes larger would have left it. The second is its driver's. The repair
stage now tells the two apart (``ECO_WIRE_SLEW``, 60 ps): where a pin's transition exceeds its
driver's by more than that, the wire is cut at the midpoint between driver and load, by moving the
lone buffer that drives it there or by a new buffer; the other pins' drivers are sized as before. A
cut net is not judged again in the same stage, since its extracted parasitics are still the old
wire's. ``make tile-eco4`` runs that round on the third round's database (2,011 s at 8 threads,
detailed route peak 32.9 GB):

::

    eco: frames/bank_group[3].banks/bank[0].pair[12]$_DFF_P_/D: 145.1 ps over its wire, slew_buffer_1 moved to the midpoint
    eco: slew round 1: 2 pins over, 1 drivers sized up, 1 buffered
    [INFO RSZ-0038] Inserted 2 buffers in 27 nets.        (repair_design, its own estimates)
    [INFO RSZ-0033] No hold violations found.
    legalize: largest displacement 14.5 um at slew_buffer_1
    eco: 4 cells added, resized or moved, 18 nets routed again
    [INFO DRT-0199]   Number of violations = 90.          (pass 0)
    [INFO DRT-0199]   Number of violations = 0.           (pass 5)

Legalization put the buffer at (84, 32) um, 14.5 um short of the midpoint, which lies in the frame
buffer's macro rows; the net to the flop now has 8.7 fF of wire (25.7 before). Its own report: setup
+1.5 ps at SS, hold +7.6 ps at FF, and no pin over the limit when its extraction is read with
``report_check_types`` in a session of its own. The database (``eco4/6_final``) is now the tile's
final one.

The first start of this stage stopped with ``STA-0341 incomplete command at end of file``: the
repair script was edited while the stage ran, and OpenSTA's ``source`` reads a script one command at
a time. The stage was run again from the start; scripts that a running stage reads are not edited.

Tile sign-off
-------------

``signoff run signoff/malambo_tile.toml -j 4 --record`` on ``eco4/6_final`` (41 minutes with DRC,
beside the top's detailed route). A first start was stopped after 20 minutes once its electrical
check had passed: it would have failed on the pending row of the two pins, under which nothing failed
any more, so the row was removed and the run started again. The run:

::

    PASS  electrical   13 of 13 items passed      slew/func/SS: 0 pins over; worst cfg_rdata[21] 0.1195 ns
    PASS  slack        36 of 36 items passed      setup/func/SS: 0.001488 ns; hold at FF 0.007559 ns
    PASS  ir           2 of 2 items passed        VDD 1.471 %, VSS 1.2521 % (at most 2)
    PASS  routing, drc, lvs, clocks, gatesim, mutants, equiv, bench, coverage, ...
    SIGNOFF PASS malambo_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The tile is signed off at the specification's A0 targets. The worst transition (119.5 ps at the
output ``cfg_rdata[21]``) is 0.5 ps inside the limit; the B0 stepping must bring every data net under
80 ps. The run's figures are in runs/signoff.csv.

Top: why the result crossings landed slow
-----------------------------------------

Run 019's sign-off found 268 pins over 120 ps at SS, 154 of them the landing buffers of crossings.
Every crossing net of the routed top (315 nets from a launch to a landing buffer) was read with
sign-off's SS parasitics, its wire by layer and its vias:

::

    crossings from the spine to the west edge     49, none over 120 ps
    crossings from the spine to the east edge    133, 92 over 120 ps (worst 264.5 ps)
    shorter runs in and beside the spine         133, none over 120 ps

    crossing_buffer_321_out (west)  135 um on M6, 10 vias   13.8 fF (0.02 fF coupling)  1,772 ohm   47.4 ps
    crossing_buffer_694_out (east)  139 um on M6, 26 vias   39.8 fF (34.6 fF coupling)  2,299 ohm  202.4 ps
        coupling: crossing_buffer_878_out 16.2 fF, crossing_buffer_904_out 15.9 fF

So length and vias are not the cause: a straight west crossing of the same length lands at 47 ps.
The east crossings run side by side. The three nets above lie at y = 273.108, 273.172 and 273.236
um, on neighbouring M6 tracks in the channel between tile_3 and tile_2 (272.8 to 282.8 um). The
result pins were placed on every second crossing track, centred on the middle of the east edge, so
the 135 result pins took a band of 52 um (259.4 to 291.0 um) around that channel; outside the tiles
every M6 track counted as a crossing track, and in the channel the pins stood 0.128 um apart. The
west edge's pins stand on every fifth crossing track (run 011) and cross over the tiles' free tracks,
each between two closed ones, with no neighbour.

Fix (floorplan): the result pins go on every fifth crossing track too (``PIN_TRACK_STEP`` 2 -> 5, a
band of about 130 um over both east tiles), and outside the tiles only one M6 track in three counts
as a crossing track, as over a tile. The top was built again from its floorplan.

Rebuilt from the floorplan on the routed tile's views (the clock tree stage 253 s, the global route
251 s): the global route has no overflow, setup +4.2 ps at SS (+1.4 ps in run 019), hold +5.2 ps at
FF, and 8 pins over 120 ps by its estimate (17 in run 019). The detailed route ran to the pass of
index 20 in 5,249 s at 12 threads (peak 23.7 GB):

::

    pass        0       3      6     9    10   12   14   16   18   20
    violations  17,561  1,719  406   241  75   64   35   27   26   24

All 24 left lie in one cluster at x = 165 to 172 um, y = 324 to 328 um: configuration nets against the
VDD and VSS stacks on M3 and M2 beside the store (16 shorts, 8 spacing), item 7 of run 016, which was
not worked on. The final stage on the fourth round's tile views (142 s) reports setup +1.3 ps at SS
(-10.7 ps in run 019).

Sign-off of that final stage, in part (``--only parasitics,slack,electrical,clocks,routing``, its own
``--out``):

::

    setup/func/SS         +1.3 ps, tile_1/cfg_rvalid to configuration/rdata_q[36]/D (-4.1 ps in 019)
    output_setup/func/SS  +5.7 ps, tile_3/scan_out[0] to scan_out[0]; res_valid +7.9 ps (-40.4 ps in 019)
    hold/func/FF          -3.9 ps, s_axis_tdata[36] to fifo/input_beat[36]/D, 19 endpoints (-15.0 ps, 48)
    slew/func/SS          125 pins over, worst crossing_buffer_901/A 221.4 ps (268 pins, 264.5 ps)
    port_skew/func/SS     66.2 ps at merger/res_data[65] from the mean, 14 of 147 (49.9 ps at tready_block)
    routing               24 violations, 13 shorts (64 and 33)

Read with the same probe as before (the flow's extraction, which gives the same resistance and
capacitance as sign-off's on the nets compared), the crossings from the spine to the east edge now
land over 120 ps at 28 of 133 (92 before), worst 221.4 ps. Those 28 still run along the channel
between the east tiles on neighbouring tracks: crossing_buffer_900_out, 134 um on M6 with 10 vias,
41.3 fF of which 36.3 fF is coupling, at y = 273.172 um beside crossing_buffer_888_out at 273.108 um.
Spreading the pins took most of the bus over the tiles, but the channel's M6 is still open on every
track and the detailed route packed what it put there. The west edge's crossings start at the input
port buffers and were not in that count; sign-off's worst west landing is crossing_buffer_528/A at
209.8 ps.

The port registers of the result port are now clocked late: sign-off measures 0.704 ns at
``merger/res_data[65]`` against a mean of 0.638 ns over the core clock's registers. 83 of the 133
``merger/res_*`` registers take their clock through three BUFx2 delay buffers and 22 through two,
which the clock tree stage put there to bring them to the port registers' mean on placement
estimates; on the routed wires they overshoot. They pass setup on both sides (outputs +5.7 ps), so
taking delay out for the skew would move the miss to their D inputs unless the merger's logic gains
the same margin.

Top: repair stage
-----------------

``make top-eco`` on that final stage now sizes and repairs hold only (``ECO_SIZE_ONLY``: no
``repair_design``, setup repair by sizing and pin swaps) and leaves the crossings' launch buffers
at their size (``ECO_SLEW_SKIP``). 3,768 s; detailed route 57 minutes at 12 threads, peak 25.9 GB:

::

    eco: slew round 1: 125 pins over, 43 drivers sized up, 0 buffered
    eco: slew round 3: 95 pins over, 0 drivers sized up, 0 buffered
    [INFO RSZ-0032] Inserted 42 hold buffers.
    [INFO RSZ-0051] Resized 4 instances: 3 up, 0 up match, 0 down, 1 VT     (setup)
    legalize: largest displacement 8.8 um at wire5644
    eco: 22 nets in the route's violations routed again, 0 of them without their non-default rule
    eco: 88 cells added, resized or moved, 270 nets routed again
    pass        0      3    6    9   12   14   16   18   20
    violations  1,390  179  139  93  63   20   15   13   11

Its own report: setup +1.7 ps at SS. The 95 pins left after the sizing rounds are the crossings'
landing buffers, whose drivers it keeps.

Top: sign-off of the repair stage
---------------------------------

``signoff run signoff/malambo_top.toml -D stage=eco/6_final --only`` every check but drc (``-j 3``,
38 minutes): SIGNOFF FAIL, 22 checks pass, among them levels (the tile's own run passes on the same
GDS), bench, coverage (98.6% lines, 97.0% branches), mutants (93.3%), gatesim, equiv, crossings and
power (261.3 mW at TT). Every timing item passes; slack fails only on its pending hold row, under
which nothing fails any more (removed):

::

    setup/func/SS         +1.7 ps, tile_1/cfg_rvalid to configuration/rdata_q[36]/D    (-4.1 ps in 019)
    output_setup/func/SS  +14.1 ps, tile_3/scan_out[1] to scan_out[1]                (-40.4 ps)
    hold/func/FF          +1.3 ps, s_axis_tdata[40] to fifo/input_beat[40]/D           (-15.0 ps)
    hold/func/SS          +2.7 ps                                                       (-4.5 ps)
    slew/func/SS          93 pins over, worst crossing_buffer_901/A 221.4 ps            (268, 264.5 ps)
    port_skew/func/SS     66.1 ps at merger/res_data[65], 14 of 147 over 42.1 ps        (49.9 ps, 10)
    routing               11 rule violations, 7 shorts                                  (64, 33)
    lvs                   1 short: VDD to VSS to configuration/_0097_ to configuration/_0163_  (4)
    ir                    VDD 2.745%, VSS 3.490% at tile_1's node (at most 1)           (0.46%, 0.98%)

Of the 93 pins, 56 are crossings' landing buffers and 37 are spine pins behind landing buffers: the
repair stage's sizing skips every driver named ``crossing_buffer_*``, landing buffers included,
where only the launch buffers of the wires across the tiles were meant; the next round should skip
by the crossing wire's dont_touch instead. The routing violations and the short all lie in the
cluster beside the store (item 7). The IR figure is new: ``--only ir`` on the final stage before the
repair gives the same 2.745% and 3.490%, so the repair stage is not its cause. The drop is worst at
the west tiles' nodes (19.2 mV) and small at the east tiles' (1.7 mV); in run 019 the top's sign-off
ran before the tile's own run had ended, as its levels check said, and its 0.46% may not have
counted the tiles' power, which each tile now brings with the 59.59 mW of its own run. The west and
east tiles have the same number of M6-to-M7 vias on VDD (1,400 each) and on VSS 1,344 against
1,400. Each tile draws 59.59 mW (85 mA at 0.7 V), so its node sees about 0.22 ohm on the west and
0.02 ohm on the east; sign-off's model takes every top M7 strap as a source along its whole length,
so that resistance lies between the M7 straps and the tile's node: the M6-to-M7 vias onto the tile's
M6 pins, or the pins themselves as the solver joins them. Not traced further here. With the tile's 1.47% and 1.25%, the sum across levels is 4.22% on
VDD and 4.74% on VSS against 3% (``scripts/ir_sum.tcl``).

Project figures
---------------

``scripts/project_checks.sh`` on the final databases of both levels and the sign-off runs above: 17
rows pass, 12 fail, every failure listed in ``signoff/pending``. Tile: utilization 48.52%, hold
buffers 2.21%, SLVT 4.7%, port-register spread 16.1 ps (SS); clock transition 87.0 ps at SS on 16
pins and SRAM clock lead -4.0 ps (SS) and -18.0 ps (FF) at one frame-buffer bank fail. Top: hold
buffers 2.38%, SLVT 1.5%, SRAM clock lead 48.4 ps (SS) and 30.8 ps (FF), now passing (27.1 ps at FF
in run 016); clock transition 76.6 ps at SS on 2 pins (``port_split_0_repeater/A``) and
port-register spread 66.1 ps fail. Flat timing over both levels:

::

    func SS    setup -13.5 ps at scan_out[1] from tile_3/frames/bank_group[1].banks/layer/rotated[0]; hold +2.7 ps
    func FF    hold -4.1 ps from scan_in[2] to fifo/beat[144]/SI, -1.8 ps from res_ready
    shift SS   setup +51.0 ps, hold +2.7 ps (passes)
    shift FF   hold -4.1 ps on the same scan_in[2] path

Sign-off with the tile's Liberty view has ``scan_out[1]`` at +14.1 ps and the inputs' hold at
+1.3 ps, so the abstract is about 28 ps optimistic on that scan output and about 5 ps on input hold;
flat timing needs that margin on those paths, in the tile or at the top. IR sum: 4.22% (VDD) and 4.74% (VSS) against 3%, from the top's drop.

Scan shift of the routed top with the routed tiles (``scripts/scan_shift/scan_shift.sh malambo_top``
on ``eco/6_final`` and the tile's ``eco4/6_final``): all nine chains traced and shifted, SCAN SHIFT
PASS (eight core chains of 4,817 to 4,821 flops through the top and the four tiles, the fab_clk chain of
1,322).

Top: channel tracks (started, not finished)
-------------------------------------------

``make top-eco2`` (``flow/scripts/eco_channels.tcl``) closes two M6 tracks in three in each channel
between stacked tiles for one route, routes again every net with an M6 wire along a channel, and
takes the closures out before writing. Its part before routing was run on the final stage: 2
channels, 54 nets along them, 208 tracks closed. The stage itself was started beside the top's
sign-off and stopped at its first detailed-route pass (1,369 violations) by a memory guard when the
machine had 1.2 GB left; it has no result, and the top's final database stays ``eco/6_final``.

Summary
-------

=====================  =========================  ==========================
figure                 run 019                    run 020
=====================  =========================  ==========================
tile sign-off          FAIL (2 slew pins)         PASS (28 checks)
top setup at SS        -4.1 ps                    +1.7 ps
top outputs at SS      -40.4 ps                   +14.1 ps
top hold at FF         -15.0 ps (48)              +1.3 ps
top slew pins at SS    268                        93
top routing            64 (33 shorts)             11 (7 shorts)
top LVS shorts         4                          1
top port skew          49.9 ps                    66.1 ps
top IR VDD / VSS       0.46% / 0.98%              2.745% / 3.490%
flat timing setup SS   -136.4 ps (016)            -13.5 ps
flat timing hold FF    -22.3 ps (016)             -4.1 ps
=====================  =========================  ==========================

``top_020_routed.png`` is the repaired top with M6 shown (tiles as outlines): the result bus crosses
the east tiles in a band of about 110 um around the channel, the stream and AXI4-Lite buses cross the
west tiles.
