Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. Each
finding below has the case that fails, its severity, the fix taken (or the reason for none), and the
bench run or flow run that covers it. Bench runs are named by their ``+test`` argument in
``designs/malambo_top.json``. A second review of the plan gave the cases S1 to S5.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - A lane record from tile 1 followed by a search record from tile 3 cannot be told apart with only
       ``res_data``.
     - medium
     - ``res_kind``, ``res_tile[1:0]`` and ``res_last`` beside ``res_data``, within the result port's
       budget.
     - bench ``backpressure``: two tiles filtering and one searching under random ``res_ready``; passes
   * - R2
     - A strobe on ``axil_clk`` lasts two core cycles, so a core-side loader writes a context word twice;
       a one-cycle core pulse is missed by ``axil_clk`` half the time.
     - medium
     - The core acts only in the first core cycle after the ``axil_clk`` edge, from the registered phase;
       core-to-AXI events are held until taken. Configuration writes answer after the tiles have written.
     - bench ``config``: back-to-back writes with auto-increment, read back; passes
   * - R3
     - A stopped row's clock gate closes before the synchronous reset arrives, so its state stays unknown.
     - high
     - Every core-domain gate enable is ORed with the reset, which lasts at least two cycles.
     - bench ``reset_core`` passes; ``tests/run_four_state.sh``: the four-state Icarus simulation with
       every row and bank group stopped in reset, a core reset in mid-search and each other reset alone
       passes, and fails on a copy whose last-row gate enable lacks the reset
   * - R4
     - The plan said both that the AXI4-Lite port accepts nothing during a core reset and that core-side
       accesses then answer SLVERR.
     - medium
     - The logic behind the port is the ``axil_clk`` domain alone; own registers answer OKAY and
       core-side registers SLVERR with no effect (doc/interface.rst, AXI4-Lite).
     - bench ``reset_core``: polling during the reset and an access in the first cycle after it; passes
   * - R5
     - A transform's column pass multiplies signed 16-bit row results by coefficients, which an unsigned
       8 x 8 multiplier cannot take.
     - medium
     - Each factor is signed or unsigned by the context word, and MACH adds the product shifted by 8, so
       a 16 x 8 product takes two words.
     - bench ``kernels``: 8 x 8 transform row and column passes against a direct product; passes
   * - R6
     - With ``core_rst_n`` asserted at full stream rate, up to three beats are accepted after the core is
       in reset and then dropped.
     - high
     - The core reset goes to the ``fab_clk`` side first and the core enters reset on its answer; each
       ready is masked by its own domain's reset in the same cycle.
     - benches ``reset_core`` and ``reset_fab``: accepted beats counted against the reset timing; pass
   * - R7
     - ``fab_rst_n`` after 100 of 256 reference beats leaves the loader at word 100, and the reload is
       written rotated.
     - medium
     - A start-of-load code in ``s_axis_tuser[2]``; after any reset or flush the loader waits for one, and
       ``load_aborted`` records the cut load.
     - benches ``reset_fab`` and ``reset_core``: reset in mid-load, reload and search against the model; pass
   * - R8
     - 2,564 SRAM input pins with 50 ps of hold would need one buffer each, and the B0 ECO at 10 ps would
       touch more cells than its 6%.
     - high
     - Each subtree of the tree builder that holds only SRAMs moves up the register tree to lead its
       input registers by 70 ps at SS (about 35 ps at FF); SRAM input drivers are sized for 80 ps.
     - ``scripts/sram_hold.tcl`` on the repaired tile of runs/015 with sign-off's FF parasitics: 4 of
       2,491 SRAM input pins short at FF with 10 ps (worst -1.0 ps at
       ``frames/bank_group[2].banks/bank[2]`` ``ren_in``), about 4 cells for the B0 ECO (17 pins in
       runs/008, 129 on the routed tile of run 006). With the clock tree of runs/014 the lead is
       33.9 ps at FF on average (least 14.0 ps) and 58.3 ps at SS (least 30.9 ps); at FF some pins
       stay short of the plan's 35 ps, open. A repair round that sized drivers for transition after its hold repair left
       289 SRAM inputs 18.9 ps short at 5 ps (runs/008): these pins have no margin for faster drivers.
       On the routed top of runs/013, 2 of the store's 296 SRAM input pins are short at FF with
       10 ps (worst -0.7 ps), about 2 cells for the B0 ECO; on the routed top of runs/016 none is
       (least +2.7 ps at ``store/bank[3]`` ``wd_in[32]``)
   * - R9
     - The kit's SRAM Liberty states about 3.2 mW per running clock pin and sign-off adds the estimate
       to it, so a tile's SRAMs count 151 mW instead of 33.6 mW.
     - medium
     - Sign-off gets run-time copies of the SRAM views without internal and leakage power.
     - tile sign-off power check passes with the stripped views (59.5 mW for the tile, runs/006 and
       the repaired tile of runs/008). Its per-instance report of run 011 (``power/instances.tsv`` of
       the sign-off run) gives each of the 19 SRAM instances no internal and no leakage power, and
       0.0625 mW of pin switching in all; the run's macro power, 32.46 mW, is the 16 x 1.8 mW and
       3 x 1.2 mW of the locked estimates plus that switching, so each instance counts at its
       estimate. At the top (runs/013) the four store SRAMs have no internal and no leakage power and
       0.011 to 0.018 mW of pin switching each, beside the locked 1.5 mW each. On the tile of
       runs/015 (sign-off's ``power/instances.tsv``) the 19 SRAM instances again have no internal
       and no leakage power and 0.062 mW of pin switching in all; macro power is 32.46 mW
   * - R10
     - Result registers 300 to 380 ps into the tree would miss the 380 ps output budget.
     - none
     - No change: budgets count from the mean clock arrival at the port registers (``at_mean_arrival``),
       and those registers stay within 30 ps of their mean.
     - tile sign-off clocks check (runs/008): 593 of 594 port registers within 42.1 ps of their
       mean, one at 47.5 ps, open; within 30 ps (the plan) at neither corner (47.5 ps at SS, 37.3 ps
       at FF)
   * - R11
     - Row 0's ALUs stacked north to south would need 256 vertical wires of 16 loads each in a 12 um
       band, which M6 cannot carry.
     - medium
     - The frame buffer spans the south end, row 0 is an east-west band, each operand sees four lanes,
       and every third M6 track is left free.
     - runs/002: no global-route overflow; repaired tile (runs/008, ``scripts/band_use.py``): over
       row 0, M5 11.9% and M6 7.1% of the tile's own tracks. At the top the global router counted the
       free M6 tracks as blocked (runs/009); with the place-and-route abstract and the lowered M6
       capacity (runs/010) the top's global route of run 012 uses 2.88% of M6 and overflows on it by
       2,099 edges, mostly where the west edge's buses cross the west tiles; the top routed in
       detail (runs/013) keeps 50 M6 spacing violations over the tiles; the routed top's use of the
       free tracks was not measured. On the routed top of runs/016, M6 wire over the west tiles is
       12.0% and 12.6% of the open tracks' length there, and next to none over the east tiles; the
       router's only M6 violations there are one clock net's non-default spacing over tile_0.
       On the tile of runs/015 (``scripts/band_use.py`` over
       y = 57.1 to 111.0 um, the band of run 002), M5 is 11.4% and M6 6.9% used. Since runs/017 the
       tile's M6 straps sit on closed tracks, so all 1,368 free tracks (33.3% of the tile's M6
       tracks) are open (``scripts/check_floorplan.tcl``); the top's global route over the west
       tiles then needed its M6 capacity model set to the free tracks (37 overflow instead of 9,448).
   * - R12
     - 5,190 um\ :sup:`2` of macros and 4,000 um\ :sup:`2` of cells give 48.8% in 97 x 194 um before taps.
     - low
     - The outline is derived from the first synthesis at 48%, with taps counted and whole rows.
     - ``scripts/utilization.tcl`` on the repaired tile: 48.69%, within a point of 48% (runs/008);
       the core is sized for the cell area expected after routing
   * - S1
     - A current-block or reference load streamed during a search overwrites the block in the row 0
       registers or the store while they are in use, and the search reports a wrong best SAD.
     - high
     - The stream stalls: reference beats wait while the store's window is not broadcast, the broadcast
       waits until no pass reads its target half, and current-block beats wait until no tile runs a pass.
     - bench ``pingpong``: a new window and block streamed during a search; passes
   * - S2
     - A column pass with a flat residual of 255 and DC coefficient 64 reaches 16,711,680, which wraps a
       24-bit accumulator to -65,536.
     - medium
     - The accumulator is 32 bits, and RDACC gives the 16-bit result by a rounding shift and saturation.
     - bench ``kernels``: the flat-residual column pass (16,711,680 before the shift); passes
   * - S3
     - The top's IR check was said to count only the reference-store SRAMs, leaving four tiles' current
       out.
     - none
     - No change: sign-off counts each hardened tile at its own run's power at the top. The top's power
       report is to show it.
     - top sign-off power check on the routed top (runs/013): passes at 261.4 mW, each tile counted
       with the 59.51 mW of its own run, as the check's note states; run 022: 261.27 mW, 59.59 mW a
       tile. Its IR check fails (VDD 2.745%, VSS 3.490% against 1%) at the tiles, where it loads a
       tile's power at the centre of each supply strap pin; ``scripts/ir_tile_load.tcl`` spreads it
       along the straps and finds 0.032% and 0.034% there (a 'tool:' row in ``signoff/pending``)
   * - S4
     - ``fab_clk`` stops with ``s_axis_tready`` high, a core reset times out, and when ``fab_clk``
       restarts two beats are taken while the loader is in reset.
     - high
     - On the timeout a core-side level masks ``s_axis_tready`` at the output until the ``fab_clk`` side
       has answered.
     - bench ``fab_stop``; passes
   * - S5
     - ``axil_phase`` had no budget, so 400 ps outside and 500 ps inside both pass alone but miss the
       core period together, and ``axil_clk`` pulses between AXI edges.
     - medium
     - ``axil_phase`` gets a core-clock input budget of 0 to 380 ps in the port table, the SDC and the
       top's sign-off configuration.
     - sign-off sdc check at the top, in the early run of CI; slack not run yet
