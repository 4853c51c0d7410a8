# Malambo-CGRA tile, B0 stepping: the ECO on the A0 tile's routed database (make tile-b0)
# The B0 limits come first: for each clock the first entry that matches binds, and the locked file's
# "*" entries would otherwise keep the hold uncertainty at A0's 5 ps
include = ["signoff/malambo_tile_b0.limits.toml", "signoff/malambo_tile.limits.toml"]
design = "designs/malambo_tile.json"

# The RTL is frozen, so B0's netlist is proved against the netlist that A0 is synthesized to;
# [frozen] compares it cell by cell with A0's routed database
[files]
synth = "build/malambo_tile/1_synth.v"
odb = "build/malambo_tile/b0/6_final.odb"
gds = "build/malambo_tile/b0/6_final.gds"

# A0 is the tile after its repair stage (make tile-eco)
[frozen]
start = "build/malambo_tile/eco4/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]

# A0's constraints with the patches in eco/, copied by make into one folder for both levels, which
# scripts/project_checks.sh then takes as its SDC_DIR
[[mode]]
name = "func"
sdc = ["build/b0/constraints/malambo_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/b0/constraints/malambo_tile.shift.sdc"]

# Port budgets as for A0 (doc/constraints.rst)
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0.4, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.020, 0.500]
output_ns = [0.0, 0.500]

# SRAMs, with the power-free run-time views of the flow
[[macro]]
name = "fakeregfile_64x64"
lib = "build/views/fakeregfile_64x64.lib"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_128x64"
lib = "build/views/fakeram7_128x64.lib"
model = ["rtl/models/fakeram7_128x64.v"]

# The top's store SRAM is simulated in the top's bench, which tests the tile where it stands
[[macro]]
name = "fakeram_256x64"
lib = "build/views/fakeram_256x64.lib"
model = ["rtl/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[allow]]
what = "unread_input"
names = ["cfg_rows[3]", "cfg_rows[4]"]
reason = "row mask bits of rows 3 and 4, which a tile with ROWS = 3 does not have"
