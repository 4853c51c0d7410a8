B0 stepping: 10 ps of hold uncertainty and 80 ps of data-net transition
--- a/constraints/malambo_top.shift.sdc
+++ b/constraints/malambo_top.shift.sdc
@@ -1,4 +1,4 @@
-# Malambo-CGRA top, scan shift at 200 MHz (ps, fF)
+# Malambo-CGRA top B0, scan shift at 200 MHz (ps, fF)
 
 # core clock
 create_clock -name core_clk -period 5000 [get_ports core_clk]
@@ -13,7 +13,7 @@
 create_clock -name fab_clk -period 5000 [get_ports fab_clk]
 
 set_clock_uncertainty -setup 25 [all_clocks]
-set_clock_uncertainty -hold 5 [all_clocks]
+set_clock_uncertainty -hold 10 [all_clocks]
 if {[info exists ::clock_tree_built] && $::clock_tree_built} {
     set_propagated_clock [all_clocks]
 }
@@ -22,7 +22,7 @@
 set_case_analysis 1 [get_ports scan_en]
 
 # design rules
-set_max_transition 120 [current_design]
+set_max_transition 80 [current_design]
 set_max_transition -clock_path 60 [all_clocks]
 
 # on-chip variation
