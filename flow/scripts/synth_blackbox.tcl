# Tile instances in the top's netlist carry no parameters, since OpenSTA's Verilog reader takes no
# parameter overrides. The front end lists the tile's generate variable r as a parameter of the black box.
setparam -unset ROWS -unset r t:malambo_tile
