# Units are ps and fF, as in the ASAP7 libraries.

# CLOCKS
create_clock -name clk_core -period 909 [get_ports clk_core]
create_clock -name clk_cfg -period 5000 [get_ports clk_cfg]

set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_clock_uncertainty -setup 150 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# TEST CONTROL
# Functional mode keeps the scan multiplexers on their data inputs and the clock gates on their enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Both SRAM macros have a typical view only, so their delays carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_128x64}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# Lookups in and results out
set lookup_inputs [get_ports {lkp_valid lkp_addr[*] lkp_family lkp_tag[*] res_ready}]
set lookup_outputs [get_ports {lkp_ready res_valid res_index[*] res_tag[*]}]
set_input_delay {*}$core_outside -max 365 $lookup_inputs
set_input_delay {*}$core_outside -min 0 $lookup_inputs
set_output_delay {*}$core_outside -max 365 $lookup_outputs
set_output_delay {*}$core_outside -min 0 $lookup_outputs

# Node channels
set channel_inputs [get_ports {ch*_req_ready ch*_rsp_valid ch*_rsp_data[*] ch*_rsp_tag[*]}]
set channel_outputs [get_ports {ch*_req_valid ch*_req_addr[*] ch*_req_tag[*] ch*_rsp_ready}]
set_input_delay {*}$core_outside -max 455 $channel_inputs
set_input_delay {*}$core_outside -min 0 $channel_inputs
set_output_delay {*}$core_outside -max 455 $channel_outputs
set_output_delay {*}$core_outside -min 0 $channel_outputs

# Pass-through bus
set passthru_inputs [get_ports {pt_in_data[*] pt_in_ctrl[*]}]
set passthru_outputs [get_ports {pt_out_data[*] pt_out_ctrl[*]}]
set_input_delay {*}$core_outside -max 410 $passthru_inputs
set_input_delay {*}$core_outside -min 0 $passthru_inputs
set_output_delay {*}$core_outside -max 410 $passthru_outputs
set_output_delay {*}$core_outside -min 0 $passthru_outputs

# Control port
set control_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set control_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 2000 $control_inputs
set_input_delay {*}$cfg_outside -min 0 $control_inputs
set_output_delay {*}$cfg_outside -max 2000 $control_outputs
set_output_delay {*}$cfg_outside -min 0 $control_outputs

# Scan ports
# The chains shift only in shift mode, which holds their 3.0 ns budgets. Here they get the lookup
# budget of their clock, so that the chain ends that drive scan_out stay short. Chain 15 runs on
# clk_cfg.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 365 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 365 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$cfg_outside -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[15]}]

# RESETS
# Both reset pins are asynchronous and enter three-flop synchronizers in their own domains. Each pin
# gets its domain's clock only to be timed, and the bound keeps the wire to the first stage short.
# Hold does not apply to an asynchronous edge.
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$cfg_outside 0 [get_ports rst_cfg_n]
set reset_inputs [get_ports {rst_core_n rst_cfg_n}]
set_max_delay -ignore_clock_latency 400 -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CLOCK DOMAIN CROSSINGS
# Requests and acknowledges cross through two-flop synchronizers, and the address, write data and read
# data beside them stay stable until the synchronized edge has passed. One core period keeps every
# path across inside the window of the synchronizers, and hold does not apply between unrelated clocks.
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
