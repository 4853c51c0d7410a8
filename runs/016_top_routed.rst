016: the top routed in detail on the tile of run 015, to GDS and sign-off
=========================================================================

The top of runs/015 (its grid with supply stacks beside the store SRAMs and narrower stack pads, the
clock trunk from the clock pin to the tiles' clock buffers, and the fast-corner hold stage), clocked,
routed globally and hold-repaired on the views of the tile of run 015, was routed in detail, finished
(extraction, SLVT recovery, fill, GDS) and signed off. Flow of commit d05fd13:
``make top-route THREADS=6 -o top-hold -o tile-abstract -o tile-eco -o tile-early-views`` (detailed
route at 12 threads, ``TOP_DRT_END_ITER`` = 12), then ``make top-final THREADS=8`` with the same
prerequisites taken as made.

Detailed route
--------------

2 hours 25 minutes for 13 passes at 12 threads (the stage 8,952 s), 19 to 26 GB, against 2 hours 42
minutes in run 013:

::

    pass   0        1       2       3       4       5       6       7     8     9     10    11    12
    viol.  24,420   9,055   8,568   2,888   1,843   1,367   1,121   952   863   549   358   236   151
    time   25 min   30 min  11 min  12 min  9 min   8 min   7 min   6 min 10 min 9 min 8 min  5 min 5 min

Of the 151 violations left (665 in run 013), 52 are M6 spacing between the ``fab_clk_buffered`` wire
and tile_0's closed M6 tracks, along y = 346 to 351 um across the tile: the clock net keeps the tree's
non-default rule of double spacing, which no open track over a tile can give, since its neighbours
are closed. 71 are M3 shorts and spacing violations against VDD or VSS beside and between the store's
SRAMs (x = 149 to 188 um, y = 227 to 378 um; 430 in run 013), where the supply stacks still take M3,
and 28 lie in one cluster of the merger's wiring at (182 to 188, 285 to 289 um) on M2 to M5.

``top-final`` took 296 s. Its own report (both corners in one session): setup -323.3 ps on the scan
hop into ``slave/s_axil_rresp[1]/SI`` (``axil_clk``, whose latency mixes the corners there),
functional -99.9 ps at ``res_data[51]``, 29,161 um2 of cells with fill.

Sign-off
--------

``signoff run signoff/malambo_top.toml`` in parts, each with its own ``--out``: lock, design, bench,
coverage and mutants (-j 3, before the route ended, on the same RTL); every logic, layout and timing
check (-j 6); gatesim (-j 2); ``drc,lvs`` (-j 3); and ``bench,goals`` once more (-j 2), since the
goal reads a figure that only the bench check of the same run measures. No check was left out.

::

    check        result   figure
    lock         pass
    design       pass
    bench        pass     16 cycles a candidate
    coverage     pass     98.6% of lines, 97.0% of branches
    mutants      pass     93.3% (control 100%); survivors 13 and 28, as in runs/012
    gatesim      pass     22 of 22 items, 314 s
    size         pass
    equiv        pass
    rtl          pass
    structure    pass
    crossings    pass
    placement    pass
    grid         pass
    parasitics   pass
    corners      pass
    power        pass     261.8 mW: 4 x 59.56 mW for the tiles (their own run) and the top's cells and store
    constrained  pass
    exceptions   pass
    sdc          pass
    goals        pass     (with bench in the same part)
    macros       pass     the tile's M6 obstructions in the routed database now equal its LEF's
    ir           fail     VDD passes (5.21% in run 013); VSS 1.13% at tile_1's supply pins (76.2, 142.1 um), limit 1%
    routing      fail     100 violations in sign-off's rule check (74 on M3), 54 shorts
    lvs          fail     3 shorts (14 in run 013), one of them VDD to VSS
    drc          fail     4 violations, all M4.S.2, in the merger's wiring cluster at (183.2 to 184.0,
                          286.6 to 288.6 um) (5 in run 013); 3 hours 27 minutes at -j 3
    slack        fail     setup -125.3 ps at SS (248 endpoints), scan_in[7] to slave/s_axil_rresp[1]/SI; output
                          -116.0 ps at res_data[51] (77 of 182); hold -3.1 ps at FF (15 endpoints, 20.8 ps in
                          all; -68.2 ps in run 013); shift output s_axis_tready -29.2 ps
    clocks       fail     transition 71.8 ps at TT on 9 of 4,848 clock pins (111.5 ps and 54 pins in run 013);
                          port skew 48.4 ps at SS, 34 of 146 port registers over 42.1 ps
    electrical   fail     483 pins over 120 ps at SS (549 in run 013), worst 962 ps at slave/s_axil_rresp[1]/SI
    levels       fail     the tile's own sign-off fails (run 015)
    antenna, frozen, rebuilt, faults: not applicable; record: not run (no top figures are recorded)

The worst setup path and the worst transition are one wire: the first flop of scan chain 7,
``slave/s_axil_rresp[1]`` at (145.8, 410.4 um), takes its SI from ``wire9121``, a repair buffer that
legalization put at (148.9, 41.0 um), 370 um away. The result outputs leave the merger in the spine
and cross the east tiles to the east edge on wires that can carry no buffer. The port-skew misses are
the merger's ``res_data`` registers, clocked up to 48.4 ps before the port registers' mean.

The hold stage with the fast corner alone (runs/015) took the ``axil_clk`` scan hops of run 013
(-68.2 ps, 56 endpoints) to a 3.1 ps miss on 15 scan hops into ``fifo/beat`` at FF.

Project checks
--------------

``scripts/project_checks.sh`` on this database and the tile of run 015, with sign-off's parasitics of
both levels (the tile's figures as in runs/015):

::

    key                                   result  figure
    utilization/malambo_top               pass    80.03% of the core, tiles as macros (no target)
    hold_buffer_area/malambo_top          pass    2.42%, 1,658 hold buffers
    slvt_share/malambo_top                pass    5.1% of 32,387 cells
    insertion_delay/malambo_top           pass    740.9 ps (SS), 488.1 ps (FF) (no target; 1,078 ps in the
                                                  early-view trial of runs/015 before the trunk)
    clock_skew/malambo_top                pass    131.5 ps (SS), 101.4 ps (FF) (no target)
    clock_transition/malambo_top          fail    104.9 ps (SS), 103.0 ps (FF) at sram_split_1_0_repeater/A,
                                                  23 and 12 of 5,976 clock pins over 60 ps (645.1 ps in run 013)
    sram_clock_lead/malambo_top           pass at SS (least 48.0 ps), fail at FF (least 27.1 ps, mean 36.9 ps)
    port_register_spread/malambo_top      fail    48.4 ps (SS), 38.1 ps (FF) against 30 ps, merger/res_data[126]
    flat_timing_func_slow                 fail    setup -136.4 ps at res_data[51], TNS -6,932.6 ps; hold +11.1 ps
    flat_timing_func_fast                 fail    hold -22.3 ps from scan_in[0] to merger/buffer[3].in_word[62]/SI;
                                                  setup -19.1 ps on the scan_in[7] path
    flat_timing_shift_slow                fail    setup -29.2 ps at s_axis_tready; hold +11.1 ps
    flat_timing_shift_fast                fail    hold -22.3 ps on the scan_in[0] path; setup +31.4 ps
    ir_sum                                fail    VDD 2.18% + 0.51% = 2.69% (passes), VSS 1.95% + 1.13% = 3.08%

Flat timing times the result outputs 20.4 ps worse than sign-off on the tile's views (31.9 ps in run
013), and finds a hold miss on the input ``scan_in[0]`` that sign-off, whose input budgets count from
the port registers' mean clock arrival, does not; inside the tiles the least hold slack is +12.0 ps at
SS. The two were not traced further.

R8 at the top (``scripts/sram_hold.tcl`` with sign-off's FF parasitics): all 296 input pins of the
store's SRAMs hold at FF with 10 ps of uncertainty, the least by 2.7 ps at
``store/bank[3]`` ``wd_in[32]``, so the B0 ECO needs no cell there (2 pins short in run 013).

The scan shift simulation (``scripts/scan_shift/scan_shift.sh malambo_top`` on this database and the
tile of run 015) traces and shifts all nine chains through the top's flops and the four tiles' (4,816
to 4,821 flops in chains 0 to 7, 1,322 in the ``fab_clk`` chain 8; 4,853 scan enables, all from
``scan_en``) and passes; building the simulation took 34 minutes. Its first try stopped in the
Verilator build: repair had sized the clock gates to ``ICGx4_ASAP7_75t_R``, which had no model, so the
script now gives every clock gate in the netlists the project's model under its own name.

R11 at the top: routed M6 over the west tiles (tile_0 and tile_1) is 19,073 and 19,999 um, 12.0% and
12.6% of the open tracks' length there (the top's M6 tracks times the tile's open share of 0.292);
over the east tiles, 6 and 145 um (a one-off count of M6 wire inside each tile's outline on the
routed database).

The picture of the routed database before fill (``top_routed.png``, M3 shown) has the spine's cells
between the tiles, the store's SRAMs in it and the M3 wiring of the spine.

Repair on the routed top
------------------------

``make top-eco`` (``flow/scripts/eco.tcl`` on this database and its own extraction): six rounds of
driver sizing by the extracted transitions took the pins over the limit from 483 to 385 (243, 209,
157, 156, 150 and 149 drivers sized up; the rest are driven by cells that are not buffers or
inverters, or by the largest ones), ``repair_design`` added 296 buffers on 349 nets, hold repair
(without ``axil_clk``) 56 buffers, and setup repair resized 31 cells (-25.3 ps to +1.3 ps in the
flow's two-corner view); legalization moved 229 of the new cells off the tiles into the spine. With
the 51 nets of the route's violations (the clock net over tile_0 without its non-default rule),
2,256 nets lost their wires. Its detailed route at 4 threads had 11,719 violations at 70% of its
first pass after 40 minutes, so it was stopped and started again at 11 threads: the stage then took
8,868 s, its detailed route 16,113 violations after the first pass, 3,747 after the second and 164
after the thirteenth (151 before the repair). Its own report on its extraction is worse than the
routed top it started from: setup -400.5 ps at SS (-323.3 ps before, both corners in one session),
with ``res_valid`` at -347.4 ps and ``res_data[101]`` at -297.1 ps, and hold at FF unchanged at
-212.5 ps in that mixed view. The new buffers that legalization moved off the tiles lengthened the
result outputs' wires, so the repair is not taken: the top of record stays this run's
``build/malambo_top/6_final``, and the stage was not signed off.

What the next top run takes from this
-------------------------------------

- The result outputs: the merger's ``res_data`` registers sit in the spine and their wires cross the
  east tiles to the east edge, where no buffer can stand. Fenced into the port-buffer rows at the
  east edge, the registers would leave the long wire on their D inputs, which have a whole core cycle,
  rather than on the 380 ps output budget; ``s_axis_tready`` at the west edge likewise.
- The first flop of each top chain should be the one nearest its scan input, and a repair buffer that
  legalization moves more than a few microns should be taken out and the net repaired again.
- The ``fab_clk`` net that crosses tile_0 needs no double spacing there: take the tree's non-default
  rule off nets that cross a block before the detailed route, not after it.
- The VSS drop of 1.13% sits at tile_1's supply pins; the top's VDD drop is 0.51%.
