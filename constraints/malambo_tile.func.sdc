# Malambo-CGRA tile, functional mode (ps, fF)

# core clock
create_clock -name core_clk -period 841.7 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift is off in this mode. scan_en also forces every clock gate open through its test enable.
set_case_analysis 0 [get_ports scan_en]

# design rules
set_max_transition 120 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAMs have only a typical timing view, so they take 10% each way instead of 5%.
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# top registers and channel at every port
if {![info exists ::timing_model_view] || !$::timing_model_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]

# broadcast, configuration, command and result ports
# Every input is launched by a top register or the previous tile's chain end, whose clock-to-output
# at the fast corner is at least 25 ps, so the inputs keep 20 ps of it for hold.
set tile_inputs [get_ports {core_rst_n tile_id[*] bc_* cfg_valid cfg_write cfg_rows[*] cfg_target[*] cfg_index[*] cfg_wdata[*] ctl_start ctl_kind ctl_half ctl_x0[*] ctl_y0[*] ctl_nx[*] ctl_ny[*] ctl_period[*] out_credit}]
set tile_outputs [get_ports {cfg_rvalid cfg_rdata[*] cfg_done ctl_busy ctl_overflow out_valid out_kind out_last out_data[*]}]
set_input_delay {*}$core_arrival -max 500 $tile_inputs
set_input_delay {*}$core_arrival -min 20 $tile_inputs
set_output_delay {*}$core_arrival -max 500 $tile_outputs
set_output_delay {*}$core_arrival -min 0 $tile_outputs

# scan chains, timed like the other ports
set_input_delay {*}$core_arrival -max 500 [get_ports scan_in[*]]
set_input_delay {*}$core_arrival -min 20 [get_ports scan_in[*]]
set_output_delay {*}$core_arrival -max 500 [get_ports scan_out[*]]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out[*]]
