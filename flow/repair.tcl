source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] hold.tcl]

# Port budgets count from the mean arrival at the registers, which the
# constraints can measure only when they are first read with the tree built.
set ::clock_tree_built 1
open_stage clock_tree
set_dont_use $dont_use
set_propagated_clock [all_clocks]
source $root/flow/reports.tcl

# the rounding carry-in path, held a nanosecond short as in placement
set_case_analysis 1 [get_pins u_fit_unit.u_round_tie.u_tie/L_LO]
set round_gate [get_cells -of_objects [get_pins -of_objects [get_nets u_fit_unit.round_enable] -filter "direction == input"]]
set_max_delay 7.138 -through $round_gate

# setup, then hold at both corners
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
remove_buffer_chains cts
repair_hold -hold_margin 0.03
legalize -max_displacement {500 300}
check_placement -verbose
global_connect

unset_path_exceptions -through $round_gate
unset_case_analysis [get_pins u_fit_unit.u_round_tie.u_tie/L_LO]
estimate_parasitics -placement
report_round_path $build/cts_round_path.rpt
report_read_nets $build/cts_read_nets.rpt
report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -path_group clk -group_path_count 20 -endpoint_path_count 1 -format end > $build/cts_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $build/cts_hold.rpt
report_design_area

save_stage cts
