# clocks
create_clock -name clk -period 8.138 [get_ports clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan enable and the reset bypass are held off, as in normal operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Data transitions stop at the slow Liberty's second-largest slew index, so that no delay is read at the edge of
# its tables.
set_max_transition 1.263 [current_design]

source /opt/signoff/sdc.tcl

# clk: receive samples
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 3.3 [get_ports rx_data*]
set_input_delay {*}$core_outside -min 0.0 [get_ports rx_data*]

# clk: coefficient link
set_input_delay {*}$core_outside -max 3.3 [get_ports coef_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports coef_ready]
set_output_delay {*}$core_outside -max 3.3 [get_ports {coef_valid coef_data*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {coef_valid coef_data*}]

# clk: tone-generator link
set_input_delay {*}$core_outside -max 4.1 [get_ports tone_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports tone_ready]
set_output_delay {*}$core_outside -max 4.1 [get_ports {tone_valid tone_data*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {tone_valid tone_data*}]

# clk: pass-through bus
set_input_delay {*}$core_outside -max 4.4 [get_ports tx_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports tx_in*]
set_output_delay {*}$core_outside -max 4.4 [get_ports tx_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports tx_out*]

# clk: scan chain ends, but for chain 5, which ends in the register domain
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 4.0 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 4.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# reg_clk: register port
set register_outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_outside -max 8.0 $register_inputs
set_input_delay {*}$register_outside -min 0.0 $register_inputs
set_output_delay {*}$register_outside -max 8.0 $register_outputs
set_output_delay {*}$register_outside -min 0.0 $register_outputs

# reg_clk: end of scan chain 5
set_output_delay {*}$register_outside -max 4.0 [get_ports {scan_out[5]}]
set_output_delay {*}$register_outside -min 0.0 [get_ports {scan_out[5]}]

# register port crossing
set crossing_bound 8.0

# Request and tag cross through two-flop synchronizers. Address, direction and write data leave one register
# cycle before the request and are sampled two core cycles after it is captured, so with an 8 ns bound and no hold
# check they settle at least 28 ns before they are sampled, and the tag arrives ahead of the request.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Acknowledge, tag, idle and core reset levels cross through two-flop synchronizers, and the read data is sampled
# two register cycles after the acknowledge is captured. The 8 ns bound with no hold check is shorter than the core
# period by which the tag leads the acknowledge, so the tag is never synchronized after it.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# resets
set resets [get_ports {rst_n reg_rst_n}]

# Both resets are asserted asynchronously and released through two-flop synchronizers, so they are bounded
# like a crossing and have no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
