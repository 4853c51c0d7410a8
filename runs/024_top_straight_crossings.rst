024: the top laid out again with straight west crossings, a fed store-edge rail and a new clock tree
=====================================================================================================

Flow of commits 15712da and ccd0361 and of this record's commit (two settings of the repair stage,
below), RTL and tile unchanged since run 023 (the tile's final database is still run 021's
``eco4/6_final``). Run 023's top met setup and hold in sign-off but
lost three project checks that run 022 had met and was worse on data transition and flat hold. Each
figure was traced on run 023's own databases, and the top was laid out again from its grid stage.

Causes and fixes
----------------

Store-edge rail (IR). The store SRAMs' grid halo equalled the placement halo (0.54 um in y), and the
VSS rail at y 374.22 um lies exactly on the halo's edge above ``store/bank[0]`` and ``bank[1]``
(373.68 + 0.54). Its 18 nm shape reached 9 nm into the halo, so the grid gave it no stack over both
SRAMs' width: on run 023's grid it was fed at x 144.2 and 165.8 um only, 25.5 um from its east end
at 191.3 um, where ``clkload5`` (a CKINVDCx20) sits. That is the rail of sign-off's 1.127%. A scan
of every M2 rail of the spine found it the only one with more than 12 um unfed (1 of 2,823 VSS
rails). ``pdn_top.tcl`` now gives the SRAM grid a halo 20 nm shorter, and the same scan finds no
such rail.

West crossings (data transition). The global route's model of the tiles' east edge beside the west
channel is full: the broadcast bus (``bc_data``, one driver in the spine for the pins of both west
tiles) climbs to M6 and M7 over the tiles' edge gcells to reach its M4 pins, up to 7 nets where the
router counts 2. The first route overflows there (911 horizontal gcell overflows over the west tiles,
700 of them at x 130 to 142 um, y 250 to 300 um) and the congestion iterations send 74 of the 331
west crossings round through the channel. The detailed route reaches those pins on M4 from the
spine (``net2814``: M4 from x 142.3 to 150.6 um, then M5 in the spine), so the crossings' own M6
rows are free there. Three changes of the router's capacities on run 023's clock-tree database did
not help (west channel detours after 30 iterations):

::

    as run 023                                    74
    M7 closed over the tiles' edge by the pins    73
    M6 fully open over the same strip             94
    M3, M5, M7 fully open in the spine beside it  83

``crossing_guides.tcl`` therefore rewrites the guides of every west crossing that leaves the rows
between its two buffers, at the end of the hold stage and after the repair stage's incremental
route: a stack at each end, M6 along the driver's row, and M7 in the landing column where the
landing buffer sits on another row.

Port reference at global route. The global-route and hold stages read the SDC before any parasitics,
so ``at_mean_arrival`` took another register than sign-off (30.4 ps after the mean at run 023's
hold stage). Both now read the SDC again once they have their parasitics.

Flat hold. Flat timing counts the tiles' 35,108 registers into ``core_clk``'s mean, so its reference
is a tile register (``tile_0/first_row/lane[5].entry[8].value[1]``) whose early arrival lay 18.8 ps
before sign-off's reference (``registers/config_data[38]``) at FF. On the path of the miss,
``scan_in[5]`` to ``fifo/beat[92]/SI``, every other term was equal: +13.1 ps in sign-off, -5.7 ps flat.
Every ``core_clk`` input moves by the same 18.8 ps, and no register-to-register path moves. The
repair stage now gives the hold paths from those inputs 20 ps more (``FLAT_REFERENCE_OFFSET``).

Port-register spread and store SRAM lead (clock tree). Both already stood at the clock tree stage
on placement estimates (-29.3 to +44.6 ps at SS; bank[1]'s lead 40.6 ps at SS, 27.7 ps at FF). The
SRAM step moved each SRAM tree's root onto the net whose driver was early enough, but counted from
that driver and not along the 48 um wire to the root (+21 ps), and the port step's 45 ps split round
then put a repeater in front of bank[1]'s root. A result-buffer leaf 100 um from its parent left
``merger/buffer[3].in_word[28]`` 44.6 ps late with no nearer net within reach. ``SRAM_ROOT_TAP`` hangs
each root on a BUFx16f beside its driver and climbs until the lead is met; ``PORT_REGISTER_CLIMB``
lets a late port register climb its own branch while it stays in the window.

The run
-------

``make top-eco`` from the grid stage (synthesis, floorplan and scan unchanged): grid 88 s, global
placement 322 s and detailed placement 263 s (the placement is run 023's; the grid change adds
vias only), clock tree 299 s, global route 263 s, hold stage 33 s, detailed route 4,333 s at 12
threads (peak 23.5 GB; 35.0 GB in run 023), final stage 127 s, repair stage.

- Clock tree stage, ``scripts/clock_report.tcl`` at placement estimates: least SRAM lead 59.3 ps at
  SS and 42.4 ps at FF (40.6 and 27.7 ps in run 023), core_clk port registers -17.9 to +23.5 ps at SS
  (-29.3 to +44.6 ps), 32.7 ps at FF at ``resets/tready_block``.
- Global route: no overflow after the congestion iterations, setup **+9.7 ps** at SS (-14.4 ps in
  run 023, whose SDC was read before the parasitics), hold +5.2 ps at FF.
- Hold stage: with the SDC read after its parasitics the worst hold before repair was -54.2 ps at FF;
  29 cells, +5.0 ps after. ``straighten_west_crossings``: 152 of 329 west crossings got new guides;
  5 keep an M6 guide in the west channel, those whose port pins lie in the channel's edge rows.
- Detailed route: 17,492 violations after the first pass, 36 after the last: 26 M3 shorts and 7 M3
  spacings of signal wires against supply via stacks (the configuration block's corner of the spine
  at x 165 to 172 um, y 323 to 329 um, as in run 023, and the merger at x 187 to 188 um, y 284 to
  288 um), one M2 short, one M3 end-of-line and one M6 spacing of a clock net against VDD.
- Final stage: setup +2.2 ps at SS in ``report_checks`` (``merger/buffer[3].second[5]``); its stage
  summary gives -1326.5 ps after the threshold recovery's margin of 50 ps, a figure that no path
  report of the same session shows and that was not traced further.
- Repair stage (``make top-eco``, 2,251 s at 12 threads, peak 25.9 GB). Its first start stopped at
  once: ``scan_in[8]`` belongs to ``fab_clk``'s chain, and the SDC's wrapper refuses a second input
  delay with another reference pin on a port (``FLAT_REFERENCE_PORTS`` now names ``scan_in[0]`` to
  ``scan_in[7]``). Its second start stopped in its detailed route's second pass with
  ``[ERROR DRT-1231] Pin registers/read_high\[21\]$_SDFFE_PN0P_/SE does not have access point``, on a
  flop that no repair had touched, after 3,029 violations in its first pass. The in-session retry
  then went 19,656, 8,675 and 8,359, as in run 022, and was stopped. ``TOP_ECO_ACCESS_INSTS`` now names that flop too. The third start:
  three sizing rounds for transition sized 29 drivers (96, 49, then 41 pins over), 8 delay buffers
  came out of port-register chains, 44 hold buffers, 6 cells resized for setup (+2.2 to +10.3 ps
  by its own timing), 189 supply shapes of stacks under the route's violations taken out, 252 cells
  added, resized or moved, 896 nets routed again; detailed route 3,127, 580, 409, 121, 91, 17, 13,
  13, 1, 1, 1, 1, 1, **0** violations.

Sign-off
--------

``signoff run signoff/malambo_top.toml --record`` (every check, -j 10, 40 minutes) on
``build/malambo_top/eco/6_final``: **SIGNOFF OPEN**, 27 checks pass; open under their rows of
``signoff/pending``: electrical and ir. The tile's sign-off of run 023 serves the levels check (same
GDS and RTL). Setup +8.8 ps at SS (``merger/buffer[2].first_valid`` to ``merger/buffer[0].first[100]``;
``res_ready`` to ``merger/res_data[65]`` +9.6 ps), hold +4.6 ps at FF (``merger/buffer[0].in_word[73]``
to ``slave/arready_q``), port skew 23.3 ps, clock slew 56.0 ps, routing and LVS clean, the kit's DRC
deck on 381 of 1,904 windows with no marker in a judged rule, power 261.46 mW.

Electrical: 43 pins over 120 ps at SS (8 at TT, 8 at FF), worst 181.4 ps::

    crossing_buffer_509/A        0.120000    0.181438   -0.061438 (VIOLATED)
    crossing_buffer_508/A        0.120000    0.180463   -0.060463 (VIOLATED)
    fifo/wire5642/A              0.120000    0.150829   -0.030829 (VIOLATED)

The two worst are west crossings whose port pins lie in the channel's north edge row (``net172`` and
``net173``, y 282.3 to 282.6 um): their wires run 140 um side by side on neighbouring M6 tracks at
y 282.6 and 282.7 um, since the west channel's M6 is open. Two more landing pins are at 130 ps and
39 spine pins between 120 and 151 ps (20 in the merger, 13 in the FIFO), where the repair stage's
sizing rounds stopped with 41 pins over and no larger size to take.

IR: the command's figures at the tiles are unchanged (VDD 2.745%, VSS 3.490%, the 'tool:' row).
Outside the tiles its worst nodes are VDD 0.417% (``clkbuf_leaf_169_core_clk_buffered``) and VSS
0.816% (``clkbuf_leaf_68_core_clk_buffered`` at x 167.7, y 326.2 um), in the configuration block's
corner where the repair stage took out 189 supply shapes of the stacks under the route's violations.
A sign-off run of the final stage's database before the repair (``--only ir,electrical,clocks,slack``,
``-D stage=6_final``) read 0.669% there.

Project checks and scan
-----------------------

``scripts/project_checks.sh`` on both sign-off runs: 27 pass, 7 fail, each listed in
``signoff/pending`` (23 and 11 in run 023). The tile's four rows are run 020's; the top's:

::

    port_register_spread/malambo_top/slow  PASS 23.3 ps at merger/buffer[3].in_word[25] (40.9 ps in run 023)
    port_register_spread/malambo_top/fast  PASS 17.8 ps
    sram_clock_lead/malambo_top/slow       PASS 56.4 ps least lead at store/bank[2]
    sram_clock_lead/malambo_top/fast       PASS 37.2 ps least lead at store/bank[0] (24.6 ps in run 023)
    clock_transition/malambo_top/slow      FAIL 86.2 ps at port_split_0_repeater/A, 1 of 6,386 clock pins
    clock_transition/malambo_top/fast      FAIL 84.1 ps at the same pin
    flat_timing_func_slow                  PASS setup +1.5 ps, hold +10.4 ps (setup -6.6 ps in run 023)
    flat_timing_func_fast                  PASS hold +4.6 ps (-5.7 ps in run 023)
    flat_timing_shift_slow                 PASS setup +48.3 ps
    flat_timing_shift_fast                 PASS hold +4.6 ps
    hold_buffer_area/malambo_top           PASS 3.86% of the cell area, 2,487 hold buffers in 29,479 cells
    slvt_share/malambo_top                 PASS 1.6%
    ir_sum                                 FAIL VDD 1.47% + 2.75% = 4.22%, VSS 1.25% + 3.49% = 4.74%, from sign-off's figure at the tiles
    ir_tile_load                           PASS VDD 0.032%, VSS 0.034% at the tiles' nodes

The clock-net miss is the end of ``fab_clk_buffered``, the 143 um wire from ``fab_clk``'s port
buffer at the west edge to its repeater in the spine along the west channel. Its route has 30.8 um
of M4 beside its M6 at y 273.2 um, where the west crossings ``net167`` and ``net171``, whose port
pins lie in the channel's south edge row, run on the neighbouring M6 tracks (y 273.0 and 273.1 um)
and the clock net keeps its double spacing. Flat setup passes too (+1.5 ps at SS); its output
paths were not traced on this layout. The scan shift simulation
(``scripts/scan_shift``) on the repaired top with the routed tiles passes on all nine chains (4,853
scan enables, all from ``scan_en``).

Against runs 022 and 023
------------------------

::

    top                               run 022              run 023              run 024
    port-register spread at SS        26.5 ps              40.9 ps (fails)      23.3 ps
    store SRAM clock lead at FF       32.5 ps              24.6 ps (fails)      37.2 ps
    VSS drop outside the tiles        0.92%                1.127% (fails)       0.816%
    data transition at SS (sign-off)  119 pins, 318.6 ps   148 pins, 357.7 ps   43 pins, 181.4 ps
    flat hold at FF                   -0.9 ps              -5.7 ps              +4.6 ps
    flat setup at SS                  -7.5 ps              -6.6 ps              +1.5 ps
    setup at SS (sign-off)            -9.7 ps              +0.4 ps              +8.8 ps
    hold at FF (sign-off)             +3.6 ps              +3.8 ps              +4.6 ps
    clock transition (sign-off)       61.2 ps (fails)      57.8 ps              56.0 ps
    clock transition at SS (own)      68.0 ps              61.8 ps              86.2 ps
    routing, LVS, kit DRC deck        clean, not finished  clean, passes        clean, passes

Not run or not traced
---------------------

The B0 stages and ``make top-b0-hold-a0`` on this top. The final stage's summary figure of -1326.5 ps
after its threshold recovery (no path report shows it). The clock-net transition on ``fab_clk_buffered``
was found but not repaired: it needs the two edge-row crossings kept off the clock's neighbouring
tracks, or the clock wire rerouted, and a new route.
