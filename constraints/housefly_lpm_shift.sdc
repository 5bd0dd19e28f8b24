# Units are ps and fF, as in the ASAP7 libraries.

# CLOCKS
# The tester shifts both domains at 100 MHz.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]

set_clock_uncertainty -setup 27 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_cfg}]

# TEST CONTROL
# Shift mode selects the scan inputs of every flop and opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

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
# Every port has 3.0 ns outside in both directions, against the clock of its domain. Chain 15 and the
# control port run on clk_cfg, everything else on clk_core.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[15] rst_cfg_n}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[15]}]
set core_inputs [get_ports {lkp_* res_ready ch*_req_ready ch*_rsp_valid ch*_rsp_data[*] ch*_rsp_tag[*] pt_in_* rst_core_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]} -filter "direction == input"]
set core_outputs [get_ports {lkp_ready res_* ch*_req_valid ch*_req_addr[*] ch*_req_tag[*] ch*_rsp_ready pt_out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]} -filter "direction == output"]

set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$cfg_outside -max 3000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 3000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# RESETS
# Both reset pins are asynchronous and enter three-flop synchronizers in their own domains. The bound
# is the 3.0 ns outside plus the 400 ps of the functional mode for the wire to the first stage, and
# hold does not apply to an asynchronous edge.
set reset_inputs [get_ports {rst_core_n rst_cfg_n}]
set_max_delay -ignore_clock_latency 3400 -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CLOCK DOMAIN CROSSINGS
# The two clocks stay asynchronous in shift mode. Requests and acknowledges cross through two-flop
# synchronizers, and the data beside them is held stable, so the functional bound of one core period
# is kept, and hold does not apply between them.
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 909 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
