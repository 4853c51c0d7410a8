# Malambo-CGRA

Malambo-CGRA is the motion-search and filter array of a 4K camera encoder, in ASAP7 at 1.188 GHz. Four
identical tiles each score one 16 x 16 candidate block every 16 core cycles, and the top keeps the best
sum of absolute differences across the tiles. A tile holds a ping-pong frame buffer of sixteen 64 x 64
SRAMs, a two-layer barrel-shift switch and three rows of eight 16-bit ALUs, each row with its own
128 x 64 context SRAM; the last row adds an 8 x 8 multiply-accumulate for half-pel filters and
transforms. The top holds the reference-window store, the configuration loader, a 32-bit AXI4-Lite
slave, a 256-bit AXI4-Stream pixel input and a 128-bit result port. The tile (`malambo_tile`) is
hardened once and placed four times under `malambo_top`.

![routed top (run 023) with M6 shown: four tiles as outlines, the spine with the store SRAMs and the merger, the stream and AXI4-Lite buses crossing the west tiles and the result bus crossing the east tiles on every third M6 track](runs/top_023_routed.png)

The routed tile of run 006 is in runs/tile_routed.png.

Neither level is **signed off**. Figures of this section come from run 023
(runs/023_status_reset_top_rebuilt.rst) for the top and run 020 for the tile, with the flow,
configuration and RTL of the commit that records run 023 (the RTL change of that run: every tile
counts as free from the first cycle after a core reset, commit c4998d3).
The tile's final database is its fourth repair round on the routed tile of run 017 (`make tile-eco4`,
`build/malambo_tile/eco4/6_final`): `signoff run signoff/malambo_tile.toml --record` gives
**SIGNOFF PASS** (28 checks pass, among them setup +1.5 ps at SS, hold +7.6 ps at FF, transition
119.5 ps at most, IR drop VDD 1.47% and VSS 1.25%, port skew, routing, DRC and LVS; run 020, again in
runs 022 and 023). Although the sign-off command passes, the tile is not signed off while two of the
project's own checks fail on it: clock-net transition (87.0 ps at SS against 60 ps) and SRAM clock
lead (-4.0 ps at SS, -18.0 ps at FF, against 30 ps). The top was laid out again from synthesis on the
new RTL (`make top-eco`, `build/malambo_top/eco/6_final`): detailed route to its 21st pass (10
violations), final stage on the tile's views, and the repair stage (sizing, hold buffers, setup repair
with 10 ps of margin on sign-off's port reference, the supply stacks under the route's violations
taken out, a detailed route that ends with no violation). `signoff run signoff/malambo_top.toml --record` (every check, DRC included) gives **SIGNOFF OPEN**: 27 checks pass, among them setup (+0.4 ps at SS; -9.7 ps in run 022), hold (+3.8 ps at FF), clock transition (57.8 ps at TT), port skew (40.9 ps at SS against 42.1 ps), routing, LVS, the kit's DRC deck, levels, bench, coverage, mutants, gatesim, equiv and crossings; open under their rows of `signoff/pending` are data transition (148 pins over 120 ps, 79 of them landing buffers of the west crossings, worst 357.7 ps) and IR drop (VDD 2.745%, VSS 3.490% at the west tiles, the command's load model, 'tool:'; and VSS 1.127% on one spine rail, a miss of the layout). The project's own checks on the top fail on clock-net transition (61.8 ps at SS, one pin), port-register spread (40.9 ps against 30 ps), store SRAM clock lead at FF (24.6 ps against 30 ps), flat timing (setup -6.6 ps, hold -5.7 ps) and the IR sum. The scan shift simulation passes on all nine chains of the repaired top with the routed tiles.
The tile has three ALU rows (`ROWS` = 3), chosen at the first
synthesis, so the design has 80 SRAMs rather than the 84 planned at four rows.

## Targets and measured results

Figures come from the commits and runs named in the last column (runs/README.rst). For run 023,
"sign-off" of the top is `signoff run signoff/malambo_top.toml --record` (every check) on its repair
stage (`eco/6_final`), and the tile's is run 020's, repeated in run 023. For run 022,
"sign-off" of the top is `signoff run signoff/malambo_top.toml` with every check but drc (`--only`) on
its repair stage (`eco/6_final`), and the tile's is run 020's, repeated in run 022. For run 020,
"sign-off" is `signoff run signoff/malambo_tile.toml --record` on the tile's final database
(`eco4/6_final`, SIGNOFF PASS) and, for the top, `signoff run signoff/malambo_top.toml -D stage=eco/6_final`
with every check but drc (`--only`). For run 019, it is the same command on the third round's database and the
parts of `signoff run signoff/malambo_top.toml` named in runs/019_crossing_layers.rst. For run 017,
"sign-off" is `signoff run signoff/malambo_tile.toml -D stage=6_final` with every layout and timing
check on the tile's final stage (flow of commit e27c97b). Otherwise "sign-off" means
`signoff run signoff/malambo_tile.toml --record` on the repaired tile of run 015
(`build/malambo_tile/eco/6_final`, rebuilt from a clean checkout with the flow of commit a7a0ab2 and
the configuration of the commit that records it) and, for the top, the parts of `signoff run signoff/malambo_top.toml` on run 016's routed top (flow of commit d05fd13, configuration of the commit that records run 016; SIGNOFF FAIL); flow figures are the flow's own extraction. The SRAM figures rest on
typical-only views, and the top's timing on the tile's Liberty views.

| target | specification | measured | run |
|---|---|---|---|
| candidate rate per tile | at most 16.0 cycles per candidate | 16.00 | bench `workload`, CI on dc79074 |
| bench, coverage, mutants | every run passes; 90% of lines and branches | 11 of 11 runs; top 97.9% / 96.6%, tile 98.2% / 98.6%; mutants pass at both levels | CI on dc79074 |
| tile setup WNS at SS | at least 0 | +1.5 ps (sign-off, final database after the fourth repair round; SIGNOFF PASS) | 020 |
| tile hold at FF | at least 0, 5 ps uncertainty | +7.6 ps (sign-off; passes at every corner and mode) | 020 |
| tile data-net transition | at most 120 ps | no pin over at any corner, worst 119.5 ps at `cfg_rdata[21]` at SS (sign-off; 2 pins in 019, 135 before the repair stage in 017) | 020 |
| tile port registers | within 5% of the period (42.1 ps) of their mean; 30 ps (specification) | all 594 within, 16.1 ps at most at SS, 11.9 ps at FF (sign-off passes; `scripts/clock_report.tcl`) | 020 |
| tile clock nets at SS | at most 60 ps | 87.0 ps, 16 of 10,460 clock pins over: one BUFx16f drives ten leaf buffers over 29 to 36 fF (`scripts/clock_report.tcl`; 86.0 ps in 017) | 020 |
| top port registers | within 5% of the period (42.1 ps) of the mean; 30 ps (specification) | 40.9 ps at `merger/buffer[3].in_word[28]` at SS, none of 147 over 42.1 ps (sign-off; 26.5 ps in 022); over 515 registers 40.9 ps at SS (fails the specification's 30 ps), 29.8 ps at FF (`scripts/clock_report.tcl`) | 023 |
| tile IR drop | 2% of the 3% per rail | VDD 1.47%, VSS 1.25% (sign-off) | 020 |
| tile routing, DRC, LVS | clean | routing, DRC and LVS pass (sign-off) | 020 |
| tile utilization | 48% within a point | 48.52% of the core in cells, taps and macros on the final database (`scripts/utilization.tcl`) | 020 |
| SLVT share | at most 25% of cells per level | tile 4.7% of 89,933 cells (020); top 1.8% of 29,236 cells (023) (`scripts/vt_share.tcl` on the final databases) | 020, 023 |
| hold buffers | at most 10% of cell area | tile 2.21% (3,485 cells, 020); top 3.53% (2,268 cells, 023) (`scripts/hold_buffers.tcl` on the final databases) | 020, 023 |
| tile outline | 1:2, pins on one long edge, M1 to M6 | die 132.354 x 262.710 um, core 130.194 x 260.550 um | 004, 006 |
| free M6 tracks over the tile | a third kept for the top | 1,368 of 4,104 M6 tracks free (33.3%), none covered by a strap (`scripts/check_floorplan.tcl`, 017); routed use over row 0: M5 11.4%, M6 6.9% of the tile's own tracks (015); the routed top uses 12.0% and 12.6% of the open tracks over the west tiles (016) | 015, 016 (R11) |
| SRAM input hold at B0 (R8) | the ECO within 6% of cells | 4 of 2,491 pins short at FF with 10 ps, worst -1.0 ps: about 4 cells (0.00%) | 015 |
| top hold to and from `axil_clk` at B0 | at least 0 with 10 ps at FF | -1.4 ps before and +5.2 ps after the B0 top's second pass (5 hold buffers), run on the A0 top of run 022 with the B0 SDC (`make top-b0-hold-a0`; the B0 top is not built; not run again on run 023's top) | 022 |
| scan chains | 8 in the tile, 9 at the top | all pass the shift simulation on the placed levels (CI) and on the repaired top of run 023 with the routed tiles (`scripts/scan_shift`) | CI on dc79074, 023 |
| four-state reset (R3) | no control output unknown after reset | passes; fails on its bad-input case | CI on dc79074 |
| top setup WNS at SS | at least 0 | +0.4 ps, `resets/stream_hold` to `fifo/beat[76]`; `res_ready` paths +103.0 ps at TT (sign-off of the repair stage; -9.7 ps in 022, +1.7 ps in 020) | 023 |
| top hold | at least 0 | +3.8 ps at FF, `slave/request_data[30]` to a configuration scan input (sign-off; +3.6 ps in 022) | 023 |
| top IR drop | 1% of the 3% per rail | sign-off: VDD 2.745%, VSS 3.490% at the west tiles, a figure of the command's load model (open, 'tool:'); outside the tiles VDD 0.58%, VSS 1.127% on one spine rail at y 374.22 um (19 nodes over 1%, a miss of the layout); `scripts/ir_tile_load.tcl` with the tiles' power spread along their straps: VDD 0.032%, VSS 0.034% at the tiles | 023 |
| IR drop of both levels | 3% per rail | VDD 1.47% + 2.75% = 4.22%, VSS 1.25% + 3.49% = 4.74%, fails with sign-off's top figure (`scripts/ir_sum.tcl`); with the top's worst node outside the tiles VDD 2.05%, VSS 2.38% | 023 |
| top routing, DRC, LVS | clean | routing and LVS pass; the kit's DRC deck passes on 381 of 1,904 windows (sign-off; 4 M4.S.2 in 016) | 023 |
| top transition | clock 60 ps, data 120 ps | clock 57.8 ps at TT at `resets/tready_block/CLK` (sign-off passes); 61.8 ps at SS on 1 of 6,278 clock pins at the same pin (`scripts/clock_report.tcl`); data: 148 pins over 120 ps at SS, worst 357.7 ps, 79 of them the west crossings' landing buffers (sign-off; 119 pins, 318.6 ps in 022) | 023 |
| flat timing, both levels | setup and hold met | setup -6.6 ps at `scan_out[7]` from inside tile_3 (SS); hold -5.7 ps at FF from `scan_in[5]`; shift mode at SS passes (`scripts/flat_timing.tcl` on the sign-off runs of run 023) | 023 |

## What is open

- The top (run 023, runs/023_status_reset_top_rebuilt.rst): 148 pins over 120 ps of transition
  at SS, 79 of them landing buffers of the west crossings. The global route sends 74 of the 331 west
  crossings along the M6 of the channel between the west tiles, reached by about 30 um of M3 at each
  end, after its first route overflows beside the channel where the broadcast bus enters the tiles'
  pins; closing that channel to the global router leaves 535 gcells over, and an incremental reroute
  with it closed kept the same routes (run 023). The project's own clock checks on the top fail by
  little: clock-net transition 61.8 ps at SS at `resets/tready_block` (sign-off's 57.8 ps at TT
  passes), port-register spread 40.9 ps at SS against the specification's 30 ps (sign-off's 42.1 ps
  passes; 26.5 ps in run 022), and the store SRAMs' clock lead 24.6 ps at FF against 30 ps (34.5 ps at
  SS). Flat timing over both levels misses setup by 6.6 ps at `scan_out[7]` and hold by 5.7 ps at FF
  from `scan_in[5]`, paths that sign-off meets on the tile's Liberty view. Each is in
  `signoff/pending`.
- The top's IR drop: sign-off's 2.745% and 3.490% at the west tiles measure where the command puts a
  hardened block's power (the centre of each supply pin shape, 1.333 um of minimum-width M6 from the
  nearest V6 via on the west tiles, 0.087 um on the east ones): the 'tool:' part of the row in
  `signoff/pending`, for which `scripts/ir_tile_load.tcl` (the same solver, the tile's straps split
  into 0.9 um pieces) stands in at the tiles. Beneath it the top misses on its own: VSS 1.127% on one
  M2 rail of the spine at y 374.22 um (19 nodes from x 188.2 to 191.3 um over 1%; 0.92% in run 022),
  the rail that `scripts/ir_tile_load.tcl` already found weakest, so the spine's grid needs more
  stacks there; VDD outside the tiles is 0.58%.
- The flow's stages before the repair stage read the SDC before any parasitics, so they take another
  port reference register than sign-off (30 ps later than the mean at the hold stage of run 023); the
  repair stage reads it after the extraction and matches sign-off. The global-route stage's setup
  figure (-14.4 ps in run 023) is therefore not sign-off's.
- B0: the B0 top's second pass (hold to and from `axil_clk` at FF alone with 10 ps) ran on run 022's
  A0 top with the B0 SDC (`make top-b0-hold-a0`; not run again on run 023's top): -1.4 ps before, +5.2 ps after, 5 hold buffers. The B0 tile
  and top and their sign-offs are not built: `make tile-b0` was started in run 022 and stopped for
  memory in its detailed route (6 transition rounds sized 2,362 drivers and left 626 pins over 80 ps
  by the A0 extraction; 3,256 cells changed, 13,662 nets routed again, 1,436 violations after two
  passes), so B0's transition target is not shown to be reachable by sizing alone.
- The tile's clock-net transition (87.0 ps) and SRAM clock lead (-4.0 ps) after the clock-net repair
  of run 021 (`make tile-eco5`) failed: twins at their loads' centre lengthened the nets above them
  (249 ps at their inputs) and hold ended at -113.9 ps at FF. The next attempt keeps each twin beside
  its driver and repairs hold on an extraction made after the split.

- The tile (run 020): the sign-off command passes, but the tile is not signed off while two of its
  own figures on the final database fail (`scripts/clock_report.tcl` on sign-off's parasitics):
  clock-net transition 87.0 ps at SS on 16 of 10,460 clock pins, where one BUFx16f drives ten leaf
  buffers, and the SRAM clock lead at one frame-buffer bank (least -4.0 ps at SS, -18.0 ps at FF,
  against 30 ps); both need the clock tree changed, by a rebuild or a clock
  repair on the routed tile. Utilization 48.52%, hold buffers 2.21%, SLVT 4.7%. The worst data
  transition is 119.5 ps, 0.5 ps inside A0's limit, and B0 must bring every data net under 80 ps
  (12,138 input pins on 1,885 nets are over 80 ps at SS now). The flow's own stage report listed no
  transition miss on the second round's database, where the same extraction gives 23: its
  transition section is not to be trusted; the repair rounds read the extraction with
  `report_check_types` instead. The top's views come from this database.
- The top of run 020 (runs/020_wire_cuts_result_pins.rst), superseded by run 022: its route's and
  repair stage's violations and its LVS short sat against the supply via stacks beside the store
  (item 7 of run 016), which run 022's repair stage takes out; its result crossings landed over
  120 ps on neighbouring M6 tracks in the east channel, which run 022 closes two tracks in three; its
  result registers' clock delay buffers overshot the mean by up to 66 ps (26.5 ps in run 022).
- The top's new stages (runs/017): the result registers stay in the spine (fenced at the east edge
  they missed by 108.5 ps at placement), `tready_block` sits at the west edge, every net across a
  tile has a BUFx12f on each side, the chains run along the spine from the south pins and `fab_clk`
  enters in the west channel. On the tile's early views the top placed at -52.7 ps and clocked at
  -49.4 ps setup with hold met. Its global route overflowed by 9,448 over the west tiles, where the
  router counted one M6 track a gcell; with the M6 region adjustment at 0.30 instead of the closed
  share (0.657) the global route stage overflows by 37 and ends at -50.1 ps setup (6% of the period)
  and +5.1 ps hold at FF, the worst path inside the merger; the longest crossings still reach
  323 ps of transition at their landing buffers. In run 018 (runs/018), on the routed tile's views
  of run 017 and with 30 congestion iterations allowed, the global route has no overflow and ends at
  -48.1 ps setup and +4.4 ps hold at FF, and the detailed route took 56 minutes for 13 passes (2.8
  hours in run 013) and left 106 violations, 96 of them merger nets against VDD and VSS on M3
  between the store's SRAMs (item 7 below). The top's final stage, repair stage and sign-off wait
  for the repaired tile's views and GDS.
- The top's layout of run 016 (runs/016_top_routed.rst; run 019 above supersedes its figures): the detailed route left 151 violations after
  13 passes (665 in run 013): 52 are the `fab_clk_buffered` wire over tile_0, whose non-default double
  spacing fits no open M6 track between the tile's closed ones (sign-off holds it to the LEF's
  spacing and does not count them), and most of the rest are M3 shorts against the supply stacks
  beside the store's SRAMs and one cluster in the merger; sign-off counts 100 rule violations and 54
  shorts, and LVS 3 shorts, one of them VDD to VSS. Setup misses by 125.3 ps at SS on the scan input
  `scan_in[7]`, whose first flop takes its SI from a repair buffer that legalization put 370 um away
  (962 ps of transition at the pin); the result outputs miss by 116.0 ps on wires that cross the
  east tiles without a buffer; hold misses by 3.1 ps at FF on 15 scan hops into the stream FIFO; the
  `merger/res_data` port registers are clocked up to 48.4 ps before the mean; 483 pins are over the
  transition limit at SS, mostly wires across the tiles driven by repair buffers moved off them; and
  the VSS drop is 1.13% against the top's 1% (VDD 0.51% passes, 5.21% in run 013). Across both
  levels, flat timing misses setup by 136.4 ps at `res_data[51]` and hold by 22.3 ps at FF on the
  input `scan_in[0]`, and the IR drops add up to 2.69% on VDD (passes) and 3.08% on VSS against 3%.
  The kit's DRC deck finds 4 M4 spacing violations in the same merger cluster.
- A repair stage on the routed top (`make top-eco`): drivers of the pins over the transition limit
  sized up by the extracted parasitics, `repair_design`, hold and setup repair, and the nets in the
  route's violations routed again, the clock net over tile_0 without its non-default rule. Its first
  run (runs/016, 2.5 hours) left 164 router violations and setup at -400.5 ps in the flow's own
  report (-323.3 ps before): the buffers that legalization moved off the tiles lengthened the result
  outputs' wires. That run was not taken. Since run 020 the stage sizes and repairs hold only, and
  its result is the top's final database.
- Run 010 (runs/010_top_capacity.rst) found why the top overflowed: the global router widens the
  tile's M6 obstructions over the open tracks, the fab_clk port kept the stream FIFO's flops at the
  west edge, and the port buffers were not at the edges. The top's stages now read an abstract
  without M6 obstructions (`malambo_tile_pnr.lef`), lower M6 over the tiles by the closed share at
  global route and put the closed tracks back as obstructions for the detailed route, and fence the
  port buffers at their edges.
- Run 011 (runs/011_top_routed.rst) rebuilt both levels from a clean checkout (the earlier build was
  lost with its machine). The top now legalizes (store SRAMs in the spine's fence, repair buffers
  moved into their fence rather than a second global placement, a wider second legalization), times
  `axil_rst_n` from `core_clk` (a generated clock's source latency had put it 94 ps over its bound),
  spreads the west pins over 350 um and pulls each port buffer level with its pin. Its global route
  on the tile's early views overflows by 6,082, and setup at global route is -169.9 ps at the
  merger's `res_data` registers: `res_ready` crosses the east tile, and those registers are clocked
  117 to 124 ps before the port registers' mean arrival that the input budget refers to. Its
  detailed route had 170,375 violations after the first of its passes (54 minutes), nearly all on M2
  to M5, where the spine's cells crowd about 120 um of its height around the store at the placement
  density of 0.60; it was stopped at the end of the session. The flow now places the top at a density of
  0.30 (`TOP_PLACE_DENSITY`): in a trial its first global route overflowed by 2,383 instead of
  6,082, with 260 left on M2 to M5; no detailed route has been run at that density yet. The second tile repair round now keeps the clock nets' wires
  (`ECO_REROUTE=data`), not yet run.
- The top's paths that cross a tile are tight: `res_ready` enters at the east edge with 380 ps of
  input budget, crosses the east tile in about 140 ps and enables the result merger's 132 port and
  skid registers (-132 ps after placement and -170 ps at global route in run 011), and `s_axis_tready` has 240 ps from its register to the
  west edge.
- Run 011 clocked and routed the top on the tile's early views (`TOP_TILE_VIEWS=early`), whose
  clock latency differs from the routed tile's; the Makefile's default is the routed tile's views.
- The SRAM clock lead is 58.3 ps on average at SS but 33.9 ps at FF (least 14.0 ps), short of the
  plan's 35 ps at FF at some pins (run 015; 13 ps on average in run 011).
- The mutants check passes at both levels but left survivors: 7 in the top's partial sign-off run of
  run 012 and 5 in the tile's sign-off of run 011. The bench now checks the reset values of the
  core-side registers, the second window's broadcast during a pass, row results after a core reset,
  row 0 clipping, coefficient read-back and double-mark kernels, two of which put the second record
  of a double mark into record 4 with a new value. Run again (`signoff run --only mutants,coverage`
  at each level), the top keeps 2 survivors (13 and 28, on commit dcebd94) and the tile 2 (17 and 93,
  on commit 7ab5555, where tile coverage is 99.6% of lines and 99.5% of branches). The four cannot be
  seen at the ports: the reset of a frame-buffer write enable (both halves are undefined after a core
  reset and rewritten before use), `pass_kind` in a lane pass's sample (only the records' timing,
  which the interface leaves open, changes), and a clock gate's test enable held at 1 or inverted
  (the gates then only open more often in functional mode, and the RTL has no scan chains to
  observe).
- The tile is about three times the plan's 27,000-cell estimate (ALUs of about 890 ASAP7 cells and
  multiply-accumulates of about 1,800, runs/001), and the top's 18,771 cells are above its 12,000.
- The stream FIFO has four entries, so a reference load runs at about 64% of the `fab_clk` rate.
- The top's unit bench (`tests/unit/top_run_benches.sh`) runs against a behavioural tile
  (`tests/unit/malambo_tile_model.v`), which answers the top's protocol but computes no pixels; the
  top-level bench covers the same behaviour with the real tile.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog: `common/` wrappers for SRAMs, clock gates and synchronizers, `tile/`, `top/`, `models/` behavioural SRAM models with the kit LEFs' pins |
| `tb/` | the top-level testbench, the SystemVerilog reference model, the kernel programs and the four-state reset bench |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings per level and the own Tcl stages after it |
| `signoff/` | sign-off configurations, the locked limits and the open items (`signoff/pending`) |
| `designs/` | design descriptions read by sign-off |
| `doc/` | specification, interface, constraints, design review and the integration notes for the SoC (reStructuredText) |
| `scripts/` | the project's own checks (clock tree, utilization, hold buffers, SLVT share, flat timing, IR sum, SRAM hold, scan shift) and view generators |
| `tests/` | cases written here (`tests/cases/`) and unit benches (`tests/unit/`) |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

Tools: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform, OpenROAD, Yosys (with `read_slang`), Verilator 5, Icarus Verilog 13, KLayout
and tclsh. `build/` holds every product; it can be a link to a cache folder. Runs repeat exactly at a
fixed thread count (`THREADS`, 8 by default).

| command | what it does |
|---|---|
| `bash .ci/run` (or `make ci`) | the landing checks: benches, mutants and coverage through sign-off, the four-state reset simulation, the tile flow to global placement with its scan shift simulation, macro and supply checks, the early sign-off of both levels and the floorplan check with its bad-input cases |
| `make tile-final`, `make top-final` | synthesis and the own stages through routing, fill and GDS |
| `make tile-eco` | the tile's repair on its routed database (rail vias, transition, hold and setup, every signal net routed again from its guides, extraction and GDS), `build/malambo_tile/eco/6_final` |
| `make top-route TOP_TILE_VIEWS=early` | the top's clock tree, global and detailed route on the tile's early views (its clock-tree database), so that the top is routed while the tile is; same outline, pins and obstructions, other timing |
| `make tile-eco2` | a second repair round that sizes drivers by the extracted transitions first, then hold with a 10 ps margin, every signal net routed again |
| `make tile-eco3` | a third round for the last transition misses: drivers sized or, with no larger size, buffered; only the touched nets routed again (run 019) |
| `make tile-eco4` | a fourth round: a pin whose transition is its wire's has the wire cut at its midpoint, the rest sized: the tile's final database, `build/malambo_tile/eco4/6_final` (run 020, SIGNOFF PASS) |
| `make top-eco` | the top's repair on its routed database by sizing and hold buffers only, with the supply stacks under the route's violations taken out: the top's final database, `build/malambo_top/eco/6_final` (run 022) |
| `make tile-eco5` | a fifth round that gives a clock net over 55 ps by the extracted parasitics a twin driver for half its loads; its run 021 result fails (hold -113.9 ps at FF, twins' inputs at 249 ps) and is not the final database |
| `make tile-b0`, `make top-b0` | the B0 ECO on each level's final database; the top's runs twice, the second pass repairing hold to and from `axil_clk` at FF alone (not yet run to the end) |
| `make top-b0-hold-a0` | the B0 top's second pass alone on the A0 top with the B0 SDC, for its before and after hold figures (run 022) |
| `scripts/ir_tile_load.tcl` | the top's IR drop at the tiles with their power spread along their supply straps, the stand-in for sign-off's figure there (run by `scripts/project_checks.sh`) |
| `make handoff` | GDS, netlists, SPEF and SDC of both levels, and the tile's LEF and Liberty, in `build/handoff` |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` of each level, the project's checks (`scripts/project_checks.sh`) and the scan shift simulation |
| `tests/run_bench.sh` | the model check and every bench run with Verilator |

The test command is `bash .ci/run`, which CI runs on every landing (about 18 to 24 minutes on 15
cores alone, 38 minutes beside other runs; 21 steps passed and none failed on cbf33d7 in about 17 minutes beside the top's DRC run, and on
6f9daf1 (with the new top unit test) in about 17 minutes with nothing beside it, each from a clone
with an empty HOME).

`flow/scripts/eco_channels.tcl` is not part of the build: it ran as `make top-eco2` at commit 7d6477d
on run 020's top, and the top's own routes now close the east channel's tracks (`CHANNEL_M6_CLOSED`).
