# Scan shift check with one chain cut: the first scan input in the netlist is left unconnected, so
# the trace and the simulation must both fail on that flop's chain.
0,/\.SI([^)]*)/s//.SI()/
