# Malambo-CGRA tile, hardened once and placed four times at the top
include = "signoff/malambo_tile.limits.toml"
design = "designs/malambo_tile.json"

# The tile's final database is the routed database after its fourth repair round (make tile-eco4); CI judges
# the database after global placement with -D stage=3_gpl, and -D stage=6_final the routed database
# before the repair
[vars]
stage = "eco4/6_final"

[files]
synth = "build/malambo_tile/1_synth.v"
odb = "build/malambo_tile/$stage.odb"
gds = "build/malambo_tile/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/malambo_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/malambo_tile.shift.sdc"]

# Every tile port is registered inside the tile, so the top gets 500 ps of each core cycle and the
# tile the rest (doc/constraints.rst derives the split). The inputs keep 20 ps of the launching
# register's clock-to-output for hold. The functional ports keep that budget in
# shift, and the scan ports get the 40% of the shift period that the top's scan ports have.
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

# The row mask keeps the interface's width for up to five rows, and a tile with ROWS = 3 reads only
# its low three bits
[[allow]]
what = "unread_input"
names = ["cfg_rows[3]", "cfg_rows[4]"]
reason = "row mask bits of rows 3 and 4, which a tile with ROWS = 3 does not have"
