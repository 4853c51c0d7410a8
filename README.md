# Malambo-CGRA

Malambo-CGRA is the motion-search and filter array of a 4K camera encoder, in ASAP7 at 1.188 GHz. Four
identical tiles each score one 16 x 16 candidate block every 16 core cycles, and the top keeps the best
sum of absolute differences across the tiles. A tile holds a ping-pong frame buffer of sixteen 64 x 64
SRAMs, a two-layer barrel-shift switch and three rows of eight 16-bit ALUs, each row with its own
128 x 64 context SRAM; the last row adds an 8 x 8 multiply-accumulate for half-pel filters and
transforms. The top holds the reference-window store, the configuration loader, a 32-bit AXI4-Lite
slave, a 256-bit AXI4-Stream pixel input and a 128-bit result port. The tile (`malambo_tile`) is
hardened once and placed four times under `malambo_top`.

![placed tile (run 002c): frame buffer at the south end, context SRAMs on the west edge, pins on the east edge](runs/tile_placed.png)

The design is **not signed off**. Both levels have been taken through detailed placement; clock trees,
routing, GDS and the full sign-off runs are open (see What is open). The tile has three ALU rows
(`ROWS` = 3), chosen at the first synthesis, so the design has 80 SRAMs rather than the 84 planned at
four rows.

## Targets and measured results

Figures come from the commits and runs named in the last column (runs/README.rst); the bench figures are
from commit bdfba14 as CI runs it. Timing is setup at SS 0.63 V 100 C with 25 ps uncertainty and 5%
derates, after detailed placement with ideal clocks, so it is an estimate until the tree and the
routing exist. The SRAM figures rest on typical-only views.

| target | specification | measured | run |
|---|---|---|---|
| candidate rate per tile | at most 16.0 cycles per candidate | 16.00 | bench `workload`, CI on bdfba14 |
| bench (sign-off `bench`) | every run passes | 11 of 11 runs pass, 1.7 s in all | CI on bdfba14 |
| coverage | 90% of lines and branches | top 97.9% lines, 96.6% branches; tile 98.2%, 98.6% | sign-off `coverage`, d81aaea |
| mutants | 26 of 30, 14 of 20 in control | passes at both levels | CI on bdfba14 |
| tile cells | 27,000 estimated, at most 81,000 synthesized logic cells | 78,222 synthesized, 70,967 without buffers | runs/001, bdfba14 |
| top cells | 12,000 estimated, at most 36,000 | 18,771 synthesized, 16,918 without buffers | runs/003 |
| tile outline | 1:2 at 48% utilization | core 125.226 x 250.560 um (1:2); 48% at the floorplan, 50.60% after placement | runs/002 (002c) |
| top die | set by the tiles, channels at most 12 um | 324.772 x 535.552 um, 10 um channels | runs/003 (003b) |
| tile setup WNS / TNS | at least 0 (placement: no worse than -42 ps) | -0.9 ps / -1.5 ps | runs/002 (002c) |
| top setup WNS / TNS | at least 0 (placement: no worse than -42 ps) | -7.4 ps / -39.7 ps | runs/003 (003b) |
| SLVT share | at most 25% of cells per level | tile 36.7%, top 28.7% (open) | runs/002, runs/003 |
| M5 / M6 use over row 0 | the switch fits on two thirds of M6 | 13.0% / 5.0% at global route, no overflow | runs/002 (002c) |
| scan chains | 8 in the tile, 9 at the top | 8 of 1,094 to 1,095 flops; top 8 of 440 to 441 and chain 8 of 1,322 | runs/002, runs/003 |
| hold, transition, clock nets, hold buffers, IR drop | see doc/specification.rst | not run | |

## What is open

- Clock trees, routing, antenna repair, fill and GDS at both levels, the hand-off views of the routed
  tile, and the full `signoff run` of each level. No sign-off check after placement has run, so slack,
  hold, clocks, electrical, power, IR drop, DRC and LVS are all open.
- The four-state Icarus simulation (no control output unknown after reset, review finding R3), the scan
  shift simulation through every chain, flat timing across the hierarchy, and the scripts for skew,
  insertion delay, clock-net transition, SLVT share and hold-buffer area.
- SLVT share is above 25% at both levels after placement (`signoff/pending`).
- The tile is at 50.60% utilization after placement against 48% (`signoff/pending`): the outline is
  derived from the synthesized area, and the port buffers, ties and repair buffers come on top.
- The M6 supply straps cover 48 of the 1,326 M6 tracks kept free for the top (`signoff/pending`).
- The tile is about three times the plan's 27,000-cell estimate (ALUs of about 890 ASAP7 cells and
  multiply-accumulates of about 1,800, runs/001), and the top's 18,771 cells are above its 12,000.
- Output-port transitions after placement are above the 120 ps limit in places: the tile's 64
  `cfg_rdata` outputs at about 150 ps (their drivers sit about 90 um from the pins) and the top's
  `res_*` outputs at about 205 ps (they cross an east tile, which has no rows for repeaters).
- Global placement is routability-driven with a repair pass rather than timing-driven (the
  timing-driven mode took about 30 minutes on the tile), and the placement stages load only the slow
  corner. The free M6 tracks are kept by the track pattern, which the detailed router has not yet been
  seen to respect.
- The stream FIFO has four entries, so a reference load runs at about 64% of the `fab_clk` rate.
- The top's unit bench (`tests/unit/top_run_benches.sh`) was run against a behavioural tile that is
  not in the repository, so it does not run from a clean checkout; the top-level bench covers the
  same behaviour with the real tile.
- Review runs still to do: R8 (hold at every SRAM pin at FF), R9 (power report with the stripped SRAM
  views from `scripts/sram_views.tcl`), R10 (port-register skew) and S3 (the tiles' power at the top);
  see doc/design_review.rst.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog: `common/` wrappers for SRAMs, clock gates and synchronizers, `tile/`, `top/`, `models/` behavioural SRAM models with the kit LEFs' pins |
| `tb/` | the top-level testbench, the SystemVerilog reference model and the kernel programs |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings per level and the own Tcl stages after it |
| `signoff/` | sign-off configurations, the locked limits and the open items (`signoff/pending`) |
| `designs/` | design descriptions read by sign-off |
| `doc/` | specification, interface, constraints and design review (reStructuredText) |
| `scripts/` | the project's own checks and view generators |
| `tests/` | cases written here (`tests/cases/`) and unit benches (`tests/unit/`) |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

Tools: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform, OpenROAD, Yosys (with `read_slang`), Verilator 5, Icarus Verilog 13 and tclsh.
`build/` holds every product; it can be a link to a cache folder.

| command | what it does |
|---|---|
| `bash .ci/run` (or `make ci`) | the landing checks: benches and mutants through sign-off, the tile flow to global placement with its log, macro and supply checks, the early sign-off of both levels and the floorplan check with its bad-input case |
| `make tile-place`, `make top-place` | synthesis and the own stages through detailed placement |
| `tests/run_bench.sh` | the model check and every bench run with Verilator |
| `signoff run signoff/malambo_top.toml --only lock,design,bench` | the bench as sign-off runs it |

The test command is `bash .ci/run`, which CI runs on every landing (about 20 minutes on 15 cores).
