set_units -time ps -capacitance fF

# clocks
# both clocks come from the tester's shift clock, so they are timed together
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode holds test_mode and scan_en high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set register_outside [at_mean_arrival cfg_clk]

# clk ports
set clk_inputs [get_ports {feat_tdata[*] feat_tvalid feat_tlast skip_tdata[*] skip_tvalid skip_tlast
                           wgt_tdata[*] wgt_tvalid wgt_tlast out_tready scan_in[*] scan_en test_mode rst_n}]
set clk_outputs [get_ports {feat_tready skip_tready wgt_tready out_tdata[*] out_tvalid out_tlast out_tdest scan_out[*]}]
set_input_delay {*}$outside -max 4000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 4000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# cfg_clk ports
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] cfg_rst_n}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$register_outside -max 4000 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 4000 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs
