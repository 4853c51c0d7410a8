013: the top routed in detail, to GDS and sign-off
===================================================

Run 012's global-route database of the top (``build/malambo_top/5_grt.odb``, density 0.30, the
routed tile's views of run 011) was routed in detail again, this time at 12 threads and with the
router stopped after the pass of index 12 (``TOP_DRT_END_ITER``), then finished (extraction, SLVT
recovery, fill, GDS) and signed off. Flow of commit 62c3ba2:
``make -o tile-eco -o tile-early-views -o top-grt -o top-cts -o top-place -o top-gpl -o tile-abstract top-route``,
then ``top-final`` at 6 threads.

Detailed route
--------------

The passes repeat run 012's at 8 threads exactly (28,670 after the first, 789 after the twelfth),
about 1.5 times faster: 2 hours 42 minutes for 13 passes, 20 to 28 GB.

::

    pass   0        1        2        3       4       5       6      7      8      9      10     11     12
    viol.  28,670   12,518   12,071   4,622   3,333   2,605   1,929  1,740  1,454  1,178  886    789    665
    time   21 min   24 min   11 min   15 min  12 min  10 min  7 min  7 min  7 min  10 min 12 min 12 min 14 min

Of the 665 violations left, 465 are shorts, 440 of them on M3, and 430 of those are between a signal
wire and VDD or VSS. They lie in the spine between x = 140 and 190 um and y = 170 and 380 um, beside
and between the store's SRAMs, where the merger, the store's logic and the tiles' pin edges meet.
The top's grid joins its M2 rails to the M7 straps by via stacks through M3 to M6 (12,257 on VDD and
14,178 on VSS in the routed database), and the shorts touch the supply shapes at M3, so in that band
the router found no way round the stacks' M3 pads. The rest: 111 spacing violations (50 on M6
over the tiles, 54 on M3), 59 end-of-line keep-outs and 30 others.

The picture of the routed database (``top_routed.png``, M3 shown) has the spine's cells packed in
the bands beside and between the store's SRAMs.

Finish
------

``top-final`` took 419 s. Its own report (both corners in one session, so hold at ``axil_clk`` is
not meaningful there): setup -146.9 ps at the scan hop to ``slave/s_axil_rresp[1]/SI``, functional
-93.3 ps at ``merger/res_data[54]``, 29,161 um2 of cells with fill, SLVT 5.4% after the recovery
(24.9% at global route).

Sign-off
--------

``signoff run signoff/malambo_top.toml`` in three parts, each with its own ``--out``: the logic,
layout and timing checks (-j 6), ``drc,lvs`` (-j 4), and ``structure,crossings,equiv,rtl`` again
after the configuration changes in the table (-j 3), and ``equiv,rtl`` once more (-j 3). Lock, design, bench, coverage and mutants passed in
the partial run of run 012 on the same RTL and were not run again here; gatesim was not run.

::

    check        result   figure
    size         pass
    power        pass     261.4 mW: 4 x 59.51 mW for the tiles (their own run) and the top's cells and store
    placement    pass
    parasitics   pass
    corners      pass
    grid         pass
    constrained  pass
    exceptions   pass
    sdc          pass
    structure    pass     after [[allow]] rows for the AXI response bits and wstrb (first run: fail)
    crossings    pass     after the FIFO pointers' bit 2 was listed (first run: fail)
    equiv, rtl   pass     after the tiles' scan inputs were held at 0 with scan_en (first run: fail on the
                          8 tile scan_in pins that the top's chains rewire)
    macros       fail     the tile's M6 obstructions differ from the LEF that the layout was made with
    routing      fail     the router's violations above
    lvs          fail     14 shorts, one of them VDD to VSS
    drc          fail     5 deck violations: M4.S.2 and M5.S.2 (2 each) at (161.6, 228.6 um), V4.S.1-2-3 at
                          (150.8, 325.3 um); 2 hours 22 minutes
    ir           fail     VDD 5.21% at clkbuf_leaf_105_core_clk_buffered (189.6, 330.8 um), VSS 1.75%, limit 1%
    slack        fail     setup -93.4 ps res_ready to merger/res_data[54] (323 endpoints), output -89.3 ps
                          at res_data[46] (71), hold -68.2 ps at FF (56 endpoints)
    clocks       fail     111.5 ps transition at fifo/beat[62] CLK at TT (54 pins)
    electrical   fail     549 pins over 120 ps at SS; worst 645 ps at block_clock_buffer_tile_2/A
    levels       open     the tile's own sign-off is open

The worst hold path at every corner is a scan hop from ``slave/s_axil_bresp[1]`` (``axil_clk``) to
``registers/reply_data[22]/SI`` (``core_clk``): the flow leaves hold to and from ``axil_clk`` to
sign-off, and nothing has repaired it since. The worst slews are the wire from the root's port buffer
to the four tiles' clock buffers, which crosses the die unbuffered (526 to 645 ps), and data wires
buffered at global route whose repair read no extracted parasitics (up to 422 ps). The IR drop sits in
the spine's dense band, with VDD three times VSS; VDD also has 1,921 fewer supply stacks than VSS. Counted in
25 x 50 um bins, VDD has about half of VSS's stacks in the port-buffer rows and channels outside the
spine and more than VSS inside it, while the bins around the VDD hotspot hold equal numbers, so the
stack count does not explain the hotspot.

Project checks
--------------

``scripts/project_checks.sh`` on this database and the tile of run 011, with sign-off's parasitics
of both levels (every figure of the tile as in run 011):

::

    key                                   result  figure
    utilization/malambo_top               pass    79.99% of the core, tiles as macros (no target)
    hold_buffer_area/malambo_top          pass    1.23%, 828 hold buffers
    slvt_share/malambo_top                pass    5.4% of 31,529 cells
    clock_transition/malambo_top          fail    645.1 ps (SS), 655.2 ps (FF) at block_clock_buffer_tile_2/A
    sram_clock_lead/malambo_top           pass at SS (least 46.4 ps), fail at FF (least 29.2 ps)
    port_register_spread/malambo_top      fail    39.8 ps (SS), 39.3 ps (FF) against 30 ps
    flat_timing_func_slow                 fail    setup -121.2 ps at res_data[46]; hold -55.7 ps
    flat_timing_func_fast                 fail    hold -68.2 ps on the scan hop above
    flat_timing_shift_slow, _fast         fail    hold -55.7 / -68.2 ps on the same hop; setup met
    ir_sum                                fail    VDD 2.05% + 5.21% = 7.26%, VSS 2.16% + 1.75% = 3.91%

The scan shift simulation (``scripts/scan_shift/scan_shift.sh malambo_top`` on this database and
the tile of run 011) traces and shifts all nine chains through the top's flops and the four tiles'
(4,816 to 4,821 flops in chains 0 to 7, 1,322 in the ``fab_clk`` chain 8) and passes; building the
simulation took 35 minutes.

Flat timing times the result outputs 31.9 ps worse than sign-off on the tile's views. Sign-off counts
output budgets from the port registers' mean clock arrival; the difference was not traced further.

What the next top run takes from this:

- The top's clock tree stage now repairs clock nets over 55 ps (runs/014), which takes in the root's
  net to the tiles' clock buffers, and the top must be clocked again on the tile of run 014's tree.
- A repair stage on the routed top, one corner per session, for hold at ``axil_clk`` and for slew on
  the extracted parasitics, as at the tile.
- The band beside the store's SRAMs needs fewer cells or fewer M3 pads: M5 straps in the spine would
  shorten the supply stacks, and the IR drop there needs them too.
