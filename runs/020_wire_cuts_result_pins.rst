020: the tile's last transition pin cut at its wire; the result pins spread over the east tiles
==============================================================================================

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
FF, and 8 pins over 120 ps by its estimate (17 in run 019). Its detailed route was running when this
part of the record was written; its figures and the top's sign-off are not in this commit.
