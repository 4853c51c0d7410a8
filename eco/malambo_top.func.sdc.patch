B0 stepping: 10 ps of hold uncertainty and 80 ps of data-net transition
--- a/constraints/malambo_top.func.sdc
+++ b/constraints/malambo_top.func.sdc
@@ -1,4 +1,4 @@
-# Malambo-CGRA top, functional mode (ps, fF)
+# Malambo-CGRA top B0, functional mode (ps, fF)
 
 # core clock
 create_clock -name core_clk -period 841.7 [get_ports core_clk]
@@ -14,7 +14,7 @@
 create_clock -name fab_clk -period 1250 [get_ports fab_clk]
 
 set_clock_uncertainty -setup 25 [all_clocks]
-set_clock_uncertainty -hold 5 [all_clocks]
+set_clock_uncertainty -hold 10 [all_clocks]
 if {[info exists ::clock_tree_built] && $::clock_tree_built} {
     set_propagated_clock [all_clocks]
 }
@@ -23,7 +23,7 @@
 set_case_analysis 0 [get_ports scan_en]
 
 # design rules
-set_max_transition 120 [current_design]
+set_max_transition 80 [current_design]
 set_max_transition -clock_path 60 [all_clocks]
 
 # on-chip variation
