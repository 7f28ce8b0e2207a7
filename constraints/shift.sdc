# clocks
# Both clock ports carry the same tester clock in phase, so paths between them are timed.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan enable and the reset bypass are held on while the chains shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# clk: scan chains
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 10.0 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max 10.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# clk: functional ports
set core_inputs [get_ports {rx_data* coef_ready tone_ready tx_in*}]
set core_outputs [get_ports {coef_valid coef_data* tone_valid tone_data* tx_out*}]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# reg_clk: register port
set register_outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_outside -max 10.0 $register_inputs
set_input_delay {*}$register_outside -min 0.0 $register_inputs
set_output_delay {*}$register_outside -max 10.0 $register_outputs
set_output_delay {*}$register_outside -min 0.0 $register_outputs

# reg_clk: chain 5 ends on the register-domain flops behind its lockup latch
set_output_delay {*}$register_outside -max 10.0 [get_ports {scan_out[5]}]
set_output_delay {*}$register_outside -min 0.0 [get_ports {scan_out[5]}]

# resets
set resets [get_ports {rst_n reg_rst_n}]

# In scan mode the tester drives both resets straight to the flops and keeps them released while the chains
# shift, so they are bounded without a hold check.
set_max_delay 10.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
