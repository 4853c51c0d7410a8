B0 stepping: 10 ps of hold uncertainty and 80 ps of data-net transition
--- a/constraints/malambo_tile.func.sdc
+++ b/constraints/malambo_tile.func.sdc
@@ -1,9 +1,9 @@
-# Malambo-CGRA tile, functional mode (ps, fF)
+# Malambo-CGRA tile B0, functional mode (ps, fF)
 
 # core clock
 create_clock -name core_clk -period 841.7 [get_ports core_clk]
 set_clock_uncertainty -setup 25 [get_clocks core_clk]
-set_clock_uncertainty -hold 5 [get_clocks core_clk]
+set_clock_uncertainty -hold 10 [get_clocks core_clk]
 if {[info exists ::clock_tree_built] && $::clock_tree_built} {
     set_propagated_clock [all_clocks]
 }
@@ -12,7 +12,7 @@
 set_case_analysis 0 [get_ports scan_en]
 
 # design rules
-set_max_transition 120 [current_design]
+set_max_transition 80 [current_design]
 set_max_transition -clock_path 60 [all_clocks]
 
 # on-chip variation
