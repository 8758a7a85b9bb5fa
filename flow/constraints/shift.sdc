# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# MODE
# Shift runs in test mode, where the reset synchronisers are bypassed and the reset pins reach the flops directly.
set_case_analysis 1 [get_ports test_mode]

set constraints [file dirname [file normalize [info script]]]
source $constraints/environment.tcl
source /opt/signoff/sdc.tcl

# clk INTERFACES
set outside [at_mean_arrival clk]
set budget [expr {0.2 * 10000}]

# With the synchronisers bypassed, each reset pin is an ordinary input of its own clock.

set clk_inputs [get_ports {chain_in_i[*] chain_in_q[*] chain_in_valid chain_in_time[*] fft_ready desc_valid desc_data[*] rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_outputs [get_ports {chain_out_i[*] chain_out_q[*] chain_out_valid chain_out_time[*] fft_data[*] fft_valid fft_first fft_last fft_kind fft_tag[*] fft_error fft_restart desc_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max $budget $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max $budget $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# cfg_clk INTERFACES
set register_side [at_mean_arrival cfg_clk]

set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] cfg_rst_n scan_in[8]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[8]}]
set_input_delay {*}$register_side -max $budget $cfg_inputs
set_input_delay {*}$register_side -min 0 $cfg_inputs
set_output_delay {*}$register_side -max $budget $cfg_outputs
set_output_delay {*}$register_side -min 0 $cfg_outputs

source $constraints/crossings.tcl
