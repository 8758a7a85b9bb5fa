source /opt/signoff/sdc.tcl

# clk INTERFACES
set outside [at_mean_arrival clk]

# The neighbour's half of an abutted chain crossing takes 320 ps, so each of our halves is held to the same, which leaves 889 - 320 - 25 = 544 ps outside.
set_input_delay {*}$outside -max 544 [get_ports {chain_in_i[*] chain_in_q[*] chain_in_valid chain_in_time[*]}]
set_output_delay {*}$outside -max 544 [get_ports {chain_out_i[*] chain_out_q[*] chain_out_valid chain_out_time[*]}]
# Abutted copies may take their clocks up to 80 ps apart. Each half of a crossing carries 45 ps of that skew and of the OCV and uncertainty that come with it, so the chain inputs may change 45 ps before the mean arrival and the chain outputs hold 45 ps after it.
set_input_delay {*}$outside -min -45 [get_ports {chain_in_i[*] chain_in_q[*] chain_in_valid chain_in_time[*]}]
set_output_delay {*}$outside -min -45 [get_ports {chain_out_i[*] chain_out_q[*] chain_out_valid chain_out_time[*]}]

# fft_ready reaches us with a third of the cycle left.
set_input_delay {*}$outside -max 580 [get_ports fft_ready]
set_input_delay {*}$outside -min 0 [get_ports fft_ready]
set fft_outputs [get_ports {fft_data[*] fft_valid fft_first fft_last fft_kind fft_tag[*] fft_error fft_restart}]
set_output_delay {*}$outside -max 580 $fft_outputs
set_output_delay {*}$outside -min 0 $fft_outputs

set_input_delay {*}$outside -max 400 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$outside -max 400 [get_ports desc_ready]
set_output_delay {*}$outside -min 0 [get_ports desc_ready]

# Scan chains 0 to 7 and the scan enable, at 20% of the period
set scan_budget [expr {ceil(0.2 * 889)}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_en}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# cfg_clk INTERFACES
set register_side [at_mean_arrival cfg_clk]

set_input_delay {*}$register_side -max 1800 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$register_side -min 0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$register_side -max 1800 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$register_side -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# Scan chain 8
set_input_delay {*}$register_side -max 800 [get_ports {scan_in[8]}]
set_input_delay {*}$register_side -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$register_side -max 800 [get_ports {scan_out[8]}]
set_output_delay {*}$register_side -min 0 [get_ports {scan_out[8]}]

# RESETS
# rst_n is asynchronous and outside test mode reaches only the first stage of its reset_sync, so the wire to it is bounded by one clk period.
set_max_delay 889 -ignore_clock_latency -from [get_ports rst_n]
# Hold is dropped on rst_n because its synchroniser takes an edge at any time.
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n is asynchronous and outside test mode reaches only the first stage of its reset_sync, so the wire to it is bounded by one cfg_clk period.
set_max_delay 4000 -ignore_clock_latency -from [get_ports cfg_rst_n]
# Hold is dropped on cfg_rst_n because its synchroniser takes an edge at any time.
set_false_path -hold -from [get_ports cfg_rst_n]
