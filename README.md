# Malambo-CGRA

Malambo-CGRA is the motion-search and filter array of a 4K camera encoder, in ASAP7 at 1.188 GHz. Four
identical tiles each score one 16 x 16 candidate block every 16 core cycles, and the top keeps the best
sum of absolute differences across the tiles. A tile holds a ping-pong frame buffer of sixteen 64 x 64
SRAMs, a two-layer barrel-shift switch and three rows of eight 16-bit ALUs, each row with its own
128 x 64 context SRAM; the last row adds an 8 x 8 multiply-accumulate for half-pel filters and
transforms. The top holds the reference-window store, the configuration loader, a 32-bit AXI4-Lite
slave, a 256-bit AXI4-Stream pixel input and a 128-bit result port. The tile (`malambo_tile`) is
hardened once and placed four times under `malambo_top`.

![routed tile (run 006): frame buffer at the south end, context SRAMs on the west edge, pins on the east edge](runs/tile_routed.png)

The design is **not signed off**. The tile has been taken to GDS with the project's own stages and
run through sign-off: SIGNOFF OPEN, 24 checks pass and four are open (ir, slack, clocks and
electrical, each in `signoff/pending`); the top has been
placed, clocked and globally routed, and its detailed route and sign-off are open. The tile has three
ALU rows (`ROWS` = 3), chosen at the first synthesis, so the design has 80 SRAMs rather than the 84
planned at four rows.

## Targets and measured results

Figures come from the commits and runs named in the last column (runs/README.rst). "Sign-off" means
`signoff run signoff/malambo_tile.toml` on the routed tile of run 006, last run at commit 46edb0b
(SIGNOFF OPEN); flow figures are the flow's own extraction. The SRAM figures rest on typical-only
views, and the top's timing on the tile's Liberty views.

| target | specification | measured | run |
|---|---|---|---|
| candidate rate per tile | at most 16.0 cycles per candidate | 16.00 | bench `workload`, CI on dc79074 |
| bench, coverage, mutants | every run passes; 90% of lines and branches | 11 of 11 runs; top 97.9% / 96.6%, tile 98.2% / 98.6%; mutants pass at both levels | CI on dc79074 |
| tile setup WNS at SS | at least 0 | -10.7 ps (sign-off, output `cfg_rdata[35]`); internal paths met | 006 |
| tile hold at FF | at least 0, 5 ps uncertainty | -11.3 ps on 153 scan inputs (sign-off) | 006 |
| tile data-net transition | at most 120 ps | 159 pins over at SS, worst 276 ps (sign-off) | 006 |
| tile port registers | within 5% of the period (42.1 ps) of their mean | 1 of 594 over, at 47.6 ps (sign-off) | 006 |
| tile clock nets at SS | at most 60 ps | 143 ps at the SRAM clock pins (`scripts/clock_report.tcl`) | 006 |
| tile IR drop | 2% of the 3% per rail | VDD 3.75%, VSS 2.94% (sign-off) | 006 |
| tile routing, LVS | clean | routing and LVS pass (sign-off); DRC see runs/006 | 006 |
| tile utilization | 48% within a point | 48.57% (`scripts/utilization.tcl`) | 006 |
| SLVT share | at most 25% of cells per level | tile 4.9% after the routed recovery; top not measured | 006 |
| hold buffers | at most 10% of cell area | tile 2.68% (4,223 cells) | 006 |
| tile outline | 1:2, pins on one long edge, M1 to M6 | die 132.354 x 262.710 um, core 130.194 x 260.550 um | 004, 006 |
| free M6 tracks over the tile | a third kept for the top | routed use over row 0: M5 11.9%, M6 7.1% of the tile's own tracks | 006 (R11) |
| SRAM input hold at B0 (R8) | the ECO within 6% of cells | 129 of 2,491 pins short at FF with 10 ps: about 125 cells (0.14%) | 006 |
| scan chains | 8 in the tile, 9 at the top | all pass the shift simulation on the placed levels | CI on dc79074, `scripts/scan_shift` |
| four-state reset (R3) | no control output unknown after reset | passes; fails on its bad-input case | CI on dc79074 |
| top | as above | placed and clocked, globally routed with congestion allowed; detailed route not finished | 007 |

## What is open

- The tile's sign-off misses in `signoff/pending`: transition (159 pins), hold on scan inputs
  (-11.3 ps), output setup at `cfg_rdata[35]` (-10.7 ps), one port register 47.6 ps from the mean, IR
  drop (3.75% / 2.94% against 2%), DRC markers, and the SRAM clock pins' 143 ps of transition.
- The routed-database repair stage (`make tile-eco`: transition, hold and setup) is written, and its
  first run stopped in detailed route with DRT-1231 (a pin without access point); the levels and views
  take the tile before it.
- The top's detailed route, GDS and `signoff run`, flat timing across the hierarchy (the script
  `scripts/flat_timing.tcl` is written and has run on placed databases only), the top's IR drop and
  the sum of both levels' drops. The top's global route overflows by about 1,000 in the channel
  between the west tiles, where the stream and AXI4-Lite logic sits (runs/007); detailed route
  started from 29,636 violations.
- The top is placed and clocked with views of the tile before its last threshold restore (run 006),
  so a clean rebuild gives slightly different tile views.
- The SRAM clock lead is 47 ps on average at SS but 13 ps at FF (least -23 ps), short of the plan's
  35 ps at FF.
- The tile is about three times the plan's 27,000-cell estimate (ALUs of about 890 ASAP7 cells and
  multiply-accumulates of about 1,800, runs/001), and the top's 18,771 cells are above its 12,000.
- The stream FIFO has four entries, so a reference load runs at about 64% of the `fab_clk` rate.
- The top's unit bench (`tests/unit/top_run_benches.sh`) was run against a behavioural tile that is
  not in the repository, so it does not run from a clean checkout; the top-level bench covers the
  same behaviour with the real tile.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog: `common/` wrappers for SRAMs, clock gates and synchronizers, `tile/`, `top/`, `models/` behavioural SRAM models with the kit LEFs' pins |
| `tb/` | the top-level testbench, the SystemVerilog reference model, the kernel programs and the four-state reset bench |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings per level and the own Tcl stages after it |
| `signoff/` | sign-off configurations, the locked limits and the open items (`signoff/pending`) |
| `designs/` | design descriptions read by sign-off |
| `doc/` | specification, interface, constraints and design review (reStructuredText) |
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
| `make handoff` | GDS, netlists, SPEF and SDC of both levels, and the tile's LEF and Liberty, in `build/handoff` |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` of each level, the project's checks (`scripts/project_checks.sh`) and the scan shift simulation |
| `tests/run_bench.sh` | the model check and every bench run with Verilator |

The test command is `bash .ci/run`, which CI runs on every landing (about 18 to 21 minutes on 15
cores; 19 steps passed on 46edb0b).
