# Malambo-CGRA

Malambo-CGRA is the motion-search and filter array of a 4K camera encoder, in ASAP7 at 1.188 GHz. Four
identical tiles each score one 16 x 16 candidate block every 16 core cycles, and the top keeps the best
sum of absolute differences across the tiles. A tile holds a ping-pong frame buffer of sixteen 64 x 64
SRAMs, a two-layer barrel-shift switch and three rows of eight 16-bit ALUs, each row with its own
128 x 64 context SRAM; the last row adds an 8 x 8 multiply-accumulate for half-pel filters and
transforms. The top holds the reference-window store, the configuration loader, a 32-bit AXI4-Lite
slave, a 256-bit AXI4-Stream pixel input and a 128-bit result port. The tile (`malambo_tile`) is
hardened once and placed four times under `malambo_top`. Three ALU rows (`ROWS` = 3) were chosen at
the first synthesis, so the design has 80 SRAMs rather than the 84 planned at four rows.

![routed top (run 024) with M6 shown: four tiles as outlines, the spine with the store SRAMs and the merger, the stream and AXI4-Lite buses crossing the west tiles straight along their rows and the result bus crossing the east tiles](runs/top_024_routed.png)

The routed tile of run 006 is in runs/tile_routed.png.

Neither level is **signed off**. The figures in this README come from the commit that records run 024
(0264fab, runs/024_top_straight_crossings.rst). The tile's final database is its fourth repair round
(`make tile-eco4`, `build/malambo_tile/eco4/6_final`), made in run 020 and rebuilt in run 021. Its
sign-off gives **SIGNOFF PASS** (run 020, and again in runs 022 and 023 on the rebuilt database), but
two of the project's own checks fail on it, clock-net transition and SRAM clock lead. The top's final
database is the repair stage of run 024 (`make top-eco`, `build/malambo_top/eco/6_final`), laid out
from its grid stage on the RTL of commit c4998d3. Its sign-off gives **SIGNOFF OPEN**, with data
transition (43 pins) and IR drop (the command's figure at the tiles) open under their rows of
`signoff/pending`. The project's own checks on the top fail on clock-net transition at one pin and
on the IR drop of both levels together, which takes the command's figure. The table below gives the
figures, and "What is open" gives the causes.

## Targets and measured results

Figures come from the runs and commits named in the last column (runs/README.rst). For the top,
"sign-off" is `signoff run signoff/malambo_top.toml --record` with every check on the repair stage of
run 024, and a figure "in 023" or "in 022" is from those runs' sign-off of their own repair stage
(run 022's left out drc).
For the tile, "sign-off" is `signoff run signoff/malambo_tile.toml --record` on its final database in
run 020. Runs 022 and 023 repeated it on the database rebuilt in run 021 and got the same figures.
Two rows keep figures that no later run measured again: SRAM input hold at B0, from
`scripts/sram_hold.tcl` on the tile of run 015, and the routed M6 use over the tiles, from the tile
of run 015 and the top of run 016. The SRAM figures rest on typical-only views, and the top's timing
on the tile's Liberty views.

| target | specification | measured | run |
|---|---|---|---|
| candidate rate per tile | at most 16.0 cycles per candidate | 16.00 | bench `workload`, CI on dc79074 |
| bench, coverage, mutants | every run passes; 90% of lines and branches | 11 of 11 runs; top 97.9% / 96.6%, tile 98.2% / 98.6%; mutants pass at both levels | CI on dc79074 |
| tile setup WNS at SS | at least 0 | +1.5 ps (sign-off, final database after the fourth repair round; SIGNOFF PASS) | 020 |
| tile hold at FF | at least 0, 5 ps uncertainty | +7.6 ps (sign-off; passes at every corner and mode) | 020 |
| tile data-net transition | at most 120 ps | no pin over at any corner, worst 119.5 ps at `cfg_rdata[21]` at SS (sign-off) | 020 |
| tile port registers | within 5% of the period (42.1 ps) of their mean; 30 ps (specification) | all 594 within, 16.1 ps at most at SS, 11.9 ps at FF (sign-off passes; `scripts/clock_report.tcl`) | 020 |
| tile clock nets at SS | at most 60 ps | 87.0 ps, 16 of 10,460 clock pins over: one BUFx16f drives ten leaf buffers over 29 to 36 fF (`scripts/clock_report.tcl`) | 020 |
| top port registers | within 5% of the period (42.1 ps) of the mean; 30 ps (specification) | sign-off's port skew 23.3 ps at SS (40.9 ps in 023); over 515 registers 23.3 ps at SS and 17.8 ps at FF at `merger/buffer[3].in_word[25]` (`scripts/clock_report.tcl`; 40.9 ps at SS in 023) | 024 |
| top store SRAM clock lead | at least 30 ps ahead of the registers that feed the SRAMs | least 56.4 ps at SS (`store/bank[2]`), 37.2 ps at FF (`store/bank[0]`) (`scripts/clock_report.tcl`; 24.6 ps at FF in 023) | 024 |
| tile IR drop | 2% of the 3% per rail | VDD 1.47%, VSS 1.25% (sign-off) | 020 |
| tile routing, DRC, LVS | clean | routing, DRC and LVS pass (sign-off) | 020 |
| tile utilization | 48% within a point | 48.52% of the core in cells, taps and macros on the final database (`scripts/utilization.tcl`) | 020 |
| SLVT share | at most 25% of cells per level | tile 4.7% of 89,933 cells (020); top 1.6% of 29,479 cells (024) (`scripts/vt_share.tcl` on the final databases) | 020, 024 |
| hold buffers | at most 10% of cell area | tile 2.21% (3,485 cells, 020); top 3.86% (2,487 cells, 024) (`scripts/hold_buffers.tcl` on the final databases) | 020, 024 |
| tile outline | 1:2, pins on one long edge, M1 to M6 | die 132.354 x 262.710 um, core 130.194 x 260.550 um | 004, 006 |
| free M6 tracks over the tile | a third kept for the top | 1,368 of 4,104 M6 tracks free (33.3%), none covered by a strap (`scripts/check_floorplan.tcl`, 017); routed use over row 0: M5 11.4%, M6 6.9% of the tile's own tracks (015); the routed top uses 12.0% and 12.6% of the open tracks over the west tiles (016) | 015, 016, 017 (R11) |
| SRAM input hold at B0 (R8) | the ECO within 6% of cells | 4 of 2,491 pins short at FF with 10 ps, worst -1.0 ps: about 4 cells (0.00%) | 015 |
| top hold to and from `axil_clk` at B0 | at least 0 with 10 ps at FF | -1.4 ps before and +5.2 ps after the B0 top's second pass (5 hold buffers), run on the A0 top of run 022 with the B0 SDC (`make top-b0-hold-a0`, not run on the tops of runs 023 and 024) | 022 |
| scan chains | 8 in the tile, 9 at the top | all pass the shift simulation on the placed levels (CI) and on the repaired top of run 024 with the routed tiles (`scripts/scan_shift`) | CI on dc79074, 024 |
| four-state reset (R3) | no control output unknown after reset | passes; fails on its bad-input case | CI on dc79074 |
| top setup WNS at SS | at least 0 | +8.8 ps, `merger/buffer[2].first_valid` to `merger/buffer[0].first[100]`; `res_ready` paths +9.6 ps (sign-off of the repair stage; +0.4 ps in 023) | 024 |
| top hold | at least 0 | +4.6 ps at FF, `merger/buffer[0].in_word[73]` to `slave/arready_q` (sign-off; +3.8 ps in 023) | 024 |
| top IR drop | 1% of the 3% per rail | sign-off: VDD 2.745%, VSS 3.490% at the west tiles, a figure of the command's load model (open, 'tool:'); outside the tiles VDD 0.417%, VSS 0.816% (1.127% in 023); `scripts/ir_tile_load.tcl` with the tiles' power spread along their straps: VDD 0.032%, VSS 0.034% at the tiles | 024 |
| IR drop of both levels | 3% per rail | VDD 1.47% + 2.75% = 4.22%, VSS 1.25% + 3.49% = 4.74%, fails with sign-off's top figure at the tiles (`scripts/ir_sum.tcl`); with the top's worst node outside the tiles VDD 1.89%, VSS 2.07% | 024 |
| top routing, DRC, LVS | clean | routing and LVS pass; the kit's DRC deck passes on 381 of 1,904 windows (sign-off) | 024 |
| top transition | clock 60 ps, data 120 ps | clock: sign-off passes (22 of 22 clock items); 86.2 ps at SS and 84.1 ps at FF at `port_split_0_repeater/A`, 1 of 6,386 clock pins (`scripts/clock_report.tcl`; 61.8 ps at one other pin in 023); data: 43 pins over 120 ps at SS, worst 181.4 ps at a west crossing's landing buffer (sign-off; 148 pins, 357.7 ps in 023; 119 pins, 318.6 ps in 022) | 024 |
| flat timing, both levels | setup and hold met | met: setup +1.5 ps at SS, hold +4.6 ps at FF in func mode, shift mode +48.3 ps at SS (`scripts/flat_timing.tcl` on the sign-off runs; -6.6 ps and -5.7 ps in 023) | 024 |

## What is open

Every failing check below stands with its figure in `signoff/pending`.

- Top data transition (run 024). Sign-off finds 43 pins over 120 ps at SS (8 at TT and at FF). The
  worst two, 180.5 and 181.4 ps, are the landing buffers of two west crossings whose port pins lie
  in the west channel's north edge row, so their wires run 140 um side by side on neighbouring M6
  tracks of the open channel. Two more landing pins reach 130 ps, and the other 39 are spine pins
  between 120 and 151 ps, mostly in the merger and the FIFO, for which the repair stage's sizing
  rounds found no larger size. The other west crossings now run straight along their own M6 row
  (`flow/scripts/crossing_guides.tcl`).
- Top IR drop (run 024). Sign-off's 2.745% (VDD) and 3.490% (VSS) at the west tiles measure where
  the command puts a hardened block's power, at the centre of each supply pin shape. That point lies
  1.333 um of minimum-width M6 from the nearest V6 via on the west tiles and 0.087 um on the east
  ones. This is the 'tool:' row of `signoff/pending`, and `scripts/ir_tile_load.tcl` (the same
  solver, with the tile's straps split into 0.9 um pieces) stands in for it at the tiles. Outside the
  tiles the top passes (VDD 0.417%, VSS 0.816%). The sum over both levels fails with sign-off's
  figure at the tiles (`scripts/ir_sum.tcl`).
- Top clock-net transition (run 024). The project's clock check reads 86.2 ps at SS and 84.1 ps at FF
  at `port_split_0_repeater/A`, the end of the 143 um `fab_clk` wire from its port buffer at the west
  edge along the west channel. Its route there has 30.8 um of M4 beside M6, where the west
  crossings whose pins lie in the channel's south edge row take the neighbouring M6 tracks.
  Sign-off's clock transition passes.
- Tile clock tree (run 020's database, rebuilt in run 021). By `scripts/clock_report.tcl` on
  sign-off's parasitics, clock-net transition is 87.0 ps at SS on 16 of 10,460 clock pins, where one
  BUFx16f drives ten leaf buffers. The SRAM clock lead at one frame-buffer bank is -4.0 ps at SS and
  -18.0 ps at FF against 30 ps. Both need the clock tree changed, by a rebuild or a clock repair on
  the routed tile. The clock-net repair of run 021 (`make tile-eco5`) failed. Its twins, placed at
  their loads' centre, lengthened the nets above them (249 ps at their inputs), and hold ended at
  -113.9 ps at FF. The next attempt keeps each twin beside its driver and repairs hold on an
  extraction made after the split.
- B0. The B0 tile and top and their sign-offs are not built. `make tile-b0` was started in run 022
  and stopped for memory in its detailed route (1,436 violations after two passes). Its 6 transition
  rounds sized 2,362 drivers and left 626 pins over 80 ps by the A0 extraction, with 3,256 cells
  changed and 13,662 nets routed again, so B0's transition target is not shown to be reachable by
  sizing alone. On the A0 tile 12,138 input pins on 1,885 nets are over 80 ps at SS (run 020), and
  its worst data transition of 119.5 ps is 0.5 ps inside A0's limit. The B0 top's second pass ran
  only on run 022's A0 top (`make top-b0-hold-a0`, figures in the table), not on run 023's or 024's.

### Design and bench

- The tile is about three times the plan's 27,000-cell estimate (ALUs of about 890 ASAP7 cells and
  multiply-accumulates of about 1,800, runs/001), and the top's 18,771 cells are above its 12,000.
- The stream FIFO has four entries, so a reference load runs at about 64% of the `fab_clk` rate.
- The mutants check passes at both levels. Run with `signoff run --only mutants,coverage` at each
  level, the top keeps 2 survivors (13 and 28, on commit dcebd94) and the tile 2 (17 and 93, on
  commit 7ab5555, where tile coverage is 99.6% of lines and 99.5% of branches). None of the four can
  be seen at the ports. They are the reset of a frame-buffer write enable (both halves are undefined
  after a core reset and rewritten before use), `pass_kind` in a lane pass's sample (only the
  records' timing changes, which the interface leaves open), and a clock gate's test enable held at
  1 or inverted (the gates then only open more often in functional mode, and the RTL has no scan
  chains to observe).
- The top's unit bench (`tests/unit/top_run_benches.sh`) runs against a behavioural tile
  (`tests/unit/malambo_tile_model.v`), which answers the top's protocol but computes no pixels. The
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
| `make tile-final`, `make top-final` | synthesis and the own stages through routing, fill and GDS; at the top, the west crossings get guides along their own M6 row after the hold stage (`flow/scripts/crossing_guides.tcl`) |
| `make tile-eco` | the tile's repair on its routed database (rail vias, transition, hold and setup, every signal net but the clock nets routed again from its guides, extraction and GDS), `build/malambo_tile/eco/6_final` |
| `make top-route TOP_TILE_VIEWS=early` | the top's clock tree, global and detailed route on the tile's early views (its clock-tree database), so that the top is routed while the tile is; same outline, pins and obstructions, other timing |
| `make tile-eco2` | a second repair round that sizes drivers by the extracted transitions first, then hold with a 10 ps margin, every signal net but the clock nets routed again |
| `make tile-eco3` | a third round for the last transition misses: drivers sized or, with no larger size, buffered; only the touched nets routed again (run 019) |
| `make tile-eco4` | a fourth round: a pin whose transition is its wire's has the wire cut at its midpoint, the rest sized: the tile's final database, `build/malambo_tile/eco4/6_final` (run 020, rebuilt in run 021; SIGNOFF PASS) |
| `make top-eco` | the top's repair on its routed database, which reads the SDC after the extraction as sign-off does. It sizes drivers for transition, adds hold buffers and repairs setup by sizing and pin swaps, hold and setup each with 10 ps of margin (20 ps more on hold from the `core_clk` inputs, for flat timing's port reference), and takes out the supply stacks under the route's violations. Its result is the top's final database, `build/malambo_top/eco/6_final` (run 024) |
| `make tile-eco5` | a fifth round that gives a clock net over 55 ps by the extracted parasitics a twin driver for half its loads; its run 021 result fails (hold -113.9 ps at FF, twins' inputs at 249 ps) and is not the final database |
| `make tile-b0`, `make top-b0` | the B0 ECO on each level's final database; the top's runs twice, the second pass repairing hold to and from `axil_clk` at FF alone (neither has run to the end; `make tile-b0` was stopped for memory in run 022) |
| `make top-b0-hold-a0` | the B0 top's second pass alone on the A0 top with the B0 SDC, for its before and after hold figures (run 022) |
| `scripts/ir_tile_load.tcl` | the top's IR drop at the tiles with their power spread along their supply straps, the stand-in for sign-off's figure there (run by `scripts/project_checks.sh`) |
| `make handoff` | GDS, netlists, SPEF and SDC of both levels, and the tile's LEF and Liberty, in `build/handoff` |
| `make signoff` | every level of A0 and B0 from a clean checkout to GDS, then `signoff run` of each, the ECO change count (`scripts/eco_changes.tcl`), the project's checks (`scripts/project_checks.sh`) and the scan shift simulation |
| `tests/run_bench.sh` | the model check and every bench run with Verilator |

The test command is `bash .ci/run`, which CI runs on every landing (about 18 to 24 minutes on 15
cores alone, 38 minutes beside other runs; 21 steps passed and none failed on cbf33d7 in about 17 minutes beside the top's DRC run, and on
6f9daf1 (with the new top unit test) and on 12cb026 (run 024's flow) in about 17 minutes each with
nothing beside it, each from a clone with an empty HOME).

`flow/scripts/eco_channels.tcl` is not part of the build. It runs as `make top-eco2` at commit 7d6477d,
where its run on run 020's top was stopped for memory without a result. The top's own routes now
close the east channel's tracks (`CHANNEL_M6_CLOSED`).
