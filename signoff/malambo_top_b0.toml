# Malambo-CGRA top, B0 stepping: the ECO on the A0 top's routed database with the B0 tile (make top-b0)
# The B0 limits come first: for each clock the first entry that matches binds, and the locked file's
# "*" entries would otherwise keep the hold uncertainty at A0's 5 ps
include = ["signoff/malambo_top_b0.limits.toml", "signoff/malambo_top.limits.toml"]
design = "designs/malambo_top.json"

# The RTL is frozen, so B0's netlist is proved against the netlist that A0 is synthesized to;
# [frozen] compares it cell by cell with A0's routed database
[files]
synth = "build/malambo_top/1_synth.v"
odb = "build/malambo_top/b0/6_final.odb"
gds = "build/malambo_top/b0/6_final.gds"

[frozen]
start = "build/malambo_top/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]

# A0's constraints with the patches in eco/, copied by make into one folder for both levels, which
# scripts/project_checks.sh then takes as its SDC_DIR
[[mode]]
name = "func"
sdc = ["build/b0/constraints/malambo_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/b0/constraints/malambo_top.shift.sdc"]

# Port budgets as for A0. axil_phase sets the phase of axil_clk and is captured in the next core
# cycle, so it gets the result port's core-clock budget.
[[timing.port]]
name = "axil_phase"
modes = ["func", "shift"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 0.675]
output_ns = [0.0, 0.675]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# SRAMs, with the power-free run-time views of the flow; the tile's own SRAMs are listed too
[[macro]]
name = "fakeram_256x64"
lib = "build/views/fakeram_256x64.lib"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lib = "build/views/fakeregfile_64x64.lib"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_128x64"
lib = "build/views/fakeram7_128x64.lib"
model = ["rtl/models/fakeram7_128x64.v"]

# The B0 tile, with its own sign-off run
[[macro]]
name = "malambo_tile"
lef = "build/malambo_tile/b0/malambo_tile.lef"
gds = "build/malambo_tile/b0/6_final.gds"
lib = { slow = "build/malambo_tile/b0/malambo_tile_slow.lib", typical = "build/malambo_tile/b0/malambo_tile_typical.lib", fast = "build/malambo_tile/b0/malambo_tile_fast.lib" }
report = "build/signoff/malambo_tile_b0/report.json"

[[inserted]]
hold = { scan_en = 0, "tile_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement; each tile's chains then start at the end of the top's, and a tile reads its scan inputs only with scan_en at 1"

# Crossings, as for A0
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axil_rst_n", "fab_rst_n"]
reason = "asynchronous reset pins, each into a two-flop synchronizer in its own clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["*fifo*write_gray*", "*fifo*read_gray*", "fifo.write_pointer[2]", "fifo.read_pointer[2]"]
reason = "Gray-coded stream FIFO pointers, one two-flop synchronizer per bit; the Gray code's top bit equals the binary pointer's, so synthesis keeps one register for both and bit 2 leaves the pointer register"

[[crossing]]
scheme = "synchroniser"
from = ["*fifo*write_held*", "*fifo*flush_done*", "*resets*hold_request*"]
reason = "levels of the FIFO flush and of the core reset handshake, which stay put until answered"

[[crossing]]
scheme = "qualified"
from = ["*fifo*entry*"]
reason = "FIFO entries, read on core_clk only once the synchronized write pointer shows them"

[[crossing]]
scheme = "other"
from = ["*resets*tready_block*"]
reason = "core_clk level that masks s_axis_tready at the port after a core reset timed out on a stopped fab_clk; it rises while fab_clk is stopped and falls only while the fab_clk ready register is low, and no fab_clk flop samples it"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY and SLVERR, whose low response bit is 0"

[[allow]]
what = "unread_input"
names = ["s_axil_wstrb"]
reason = "every write is of a whole register, so the interface takes wstrb as all ones"
