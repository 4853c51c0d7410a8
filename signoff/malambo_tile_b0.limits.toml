# Malambo-CGRA tile, B0 stepping: the targets beside the locked A0 limits
kind = "block"
kit = "asap7"

# 10 ps of hold uncertainty at every corner, in both modes. The 80 ps data-net transition stands in
# the B0 SDC (eco/), which electrical holds every pin to: max_slew_ns is set once, by the locked file.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8417
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.025]

# At most 6% of the standard cells added, resized or moved, a removed cell too. A cell that the ECO
# resized and legalization then moved counts twice here; scripts/eco_changes.tcl counts each cell once,
# against A0's cells.
[[goal]]
figure = "touched_cells_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 6.0
