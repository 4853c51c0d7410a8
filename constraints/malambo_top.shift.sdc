# Malambo-CGRA top, scan shift at 200 MHz (ps, fF)

# core clock
create_clock -name core_clk -period 5000 [get_ports core_clk]

# In shift every clock gate is held open, so axil_clock_gate passes every core edge and axil_clk
# equals core_clk.
set axil_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *axil_clock_gate*]
create_generated_clock -name axil_clk -source [get_ports core_clk] -edges {1 2 3} \
    [get_pins -of_objects $axil_gate -filter "direction == output"]

# stream clock, asynchronous to core_clk
create_clock -name fab_clk -period 5000 [get_ports fab_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift mode holds scan_en high, which also forces every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# design rules
set_max_transition 120 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The store SRAMs have only a typical timing view, so they take 10% each way instead of 5%.
set sram_cells [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# SoC driver and load at every port
if {![info exists ::timing_model_view] || !$::timing_model_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set axil_arrival [at_mean_arrival axil_clk]
set fab_arrival [at_mean_arrival fab_clk]

# The functional ports keep their functional budgets, and the scan ports get 40% of the shift period.

# stream input
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$fab_arrival -max 625 $stream_inputs
set_input_delay {*}$fab_arrival -min 0 $stream_inputs
set_output_delay {*}$fab_arrival -max 560 [get_ports s_axis_tready]
set_output_delay {*}$fab_arrival -min 0 [get_ports s_axis_tready]

# AXI4-Lite slave
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$axil_arrival -max 675 $axil_inputs
set_input_delay {*}$axil_arrival -min 0 $axil_inputs
set_output_delay {*}$axil_arrival -max 675 $axil_outputs
set_output_delay {*}$axil_arrival -min 0 $axil_outputs

# AXI clock phase
set_input_delay {*}$core_arrival -max 380 [get_ports axil_phase]
set_input_delay {*}$core_arrival -min 0 [get_ports axil_phase]

# result port
set result_outputs [get_ports {res_data[*] res_kind res_tile[*] res_last res_valid}]
set_input_delay {*}$core_arrival -max 380 [get_ports res_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports res_ready]
set_output_delay {*}$core_arrival -max 380 $result_outputs
set_output_delay {*}$core_arrival -min 0 $result_outputs

# scan chains 0 to 7 on core_clk and 8 on fab_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_arrival -max 2000 $core_scan_inputs
set_input_delay {*}$core_arrival -min 0 $core_scan_inputs
set_output_delay {*}$core_arrival -max 2000 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0 $core_scan_outputs
set_input_delay {*}$fab_arrival -max 2000 [get_ports scan_in[8]]
set_input_delay {*}$fab_arrival -min 0 [get_ports scan_in[8]]
set_output_delay {*}$fab_arrival -max 2000 [get_ports scan_out[8]]
set_output_delay {*}$fab_arrival -min 0 [get_ports scan_out[8]]

# synchronizer first stages, where the raw resets and every fab_clk and core_clk crossing end
set first_stages [get_pins -hierarchical *first_stage*/D]

# raw reset inputs
set reset_inputs [get_ports {core_rst_n axil_rst_n fab_rst_n}]
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
# axil_rst_n is timed from core_clk, the master of axil_clk: from a generated clock, OpenSTA adds the
# clock's source latency (the top's tree up to the axil_clk gate, 743 ps after the top's clock tree)
# to the input's arrival, which set_max_delay -ignore_clock_latency does not take off (run 011)
set_input_delay 0 -clock core_clk [get_ports axil_rst_n]
set_input_delay 0 -clock fab_clk [get_ports fab_rst_n]

# The reset inputs are asynchronous and reach only their own synchronizers. Bound them to 800 ps so
# that a reset edge lands within one core cycle at every first stage, and drop the hold check.
set_max_delay -ignore_clock_latency 800 -from $reset_inputs -to $first_stages
set_false_path -hold -from $reset_inputs -to $first_stages

# Gray pointers and reset handshake levels

# The FIFO's Gray pointers, its write-hold and flush-done levels, and the core reset's hold request
# to the fab_clk side with its echo cross in two-flop synchronizers. Bound them to 800 ps, below the
# core period, so that the bits of a Gray pointer arrive in order, and drop the hold check.
set_max_delay -ignore_clock_latency 800 -from [get_clocks {core_clk fab_clk}] -to $first_stages
set_false_path -hold -from [get_clocks {core_clk fab_clk}] -to $first_stages

# FIFO words

# A FIFO entry is written on fab_clk and read on core_clk only after the write pointer has passed its
# synchronizer, two core cycles later. Bound the entry to 800 ps so that it has settled by then.
set fifo_entries [get_pins -hierarchical *fifo*entry*/CLK]
set_max_delay -ignore_clock_latency 800 -from $fifo_entries -to [get_clocks core_clk]
set_false_path -hold -from $fifo_entries -to [get_clocks core_clk]

# s_axis_tready block level

# After a core reset that timed out on a stopped fab_clk, the core_clk level tready_block holds
# s_axis_tready low behind the fab_clk ready register. Bound its path to the port to 800 ps like the
# other levels, which leaves 240 ps inside after the 560 ps outside, and drop the hold check.
set tready_block [get_pins -hierarchical *tready_block*/CLK]
set_max_delay -ignore_clock_latency 800 -from $tready_block -to [get_ports s_axis_tready]
set_false_path -hold -from $tready_block -to [get_ports s_axis_tready]
