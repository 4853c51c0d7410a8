# Tile settings with one wrong value: a 55% core is off the 48% target, so the floorplan check must
# fail on TILE_UTILIZATION.
TILE_UTILIZATION := 0.55
