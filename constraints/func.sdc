set_units -time ps -capacitance fF

# clocks
create_clock -name clk -period 889 [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls held off in functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# feature and skip streams
set stream_inputs [get_ports {feat_tdata[*] feat_tvalid feat_tlast skip_tdata[*] skip_tvalid skip_tlast}]
set_input_delay {*}$outside -max 400 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 445 [get_ports {feat_tready skip_tready}]
set_output_delay {*}$outside -min 0 [get_ports {feat_tready skip_tready}]

# weight stream
set weight_inputs [get_ports {wgt_tdata[*] wgt_tvalid wgt_tlast}]
set_input_delay {*}$outside -max 490 $weight_inputs
set_input_delay {*}$outside -min 0 $weight_inputs
set_output_delay {*}$outside -max 445 [get_ports wgt_tready]
set_output_delay {*}$outside -min 0 [get_ports wgt_tready]

# output stream
set stream_outputs [get_ports {out_tdata[*] out_tvalid out_tlast out_tdest}]
set_output_delay {*}$outside -max 445 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs
set_input_delay {*}$outside -max 400 [get_ports out_tready]
set_input_delay {*}$outside -min 0 [get_ports out_tready]

# register port
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$register_outside -max 1600 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 1600 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# test ports at the stream budgets
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -max 400 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 445 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# resets
# rst_n and cfg_rst_n are asynchronous and enter only the reset synchronizers, so their
# release is bounded to one period of the receiving clock and hold is not checked
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# clock domain crossings
# clk and cfg_clk are asynchronous; the start and done toggles pass synchronizers and the
# run parameters are held while the start crosses, so each path is bounded to the faster period
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
