source [file join [file dirname [info script]] setup.tcl]

open_stage place
set_dont_use $dont_use
source $root/flow/reports.tcl

# The kit's fanout limit of 8 binds the clock nets too, so leaves take eight
# sinks at most and the trunk is buffered every 100 um.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 -repair_clock_nets
set_propagated_clock [all_clocks]

# port budgets count from the mean arrival once the tree exists
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_case_analysis 1 [get_pins u_fit_unit.u_round_tie.u_tie/L_LO]
set round_gate [get_cells -of_objects [get_pins -of_objects [get_nets u_fit_unit.round_enable] -filter "direction == input"]]
set_max_delay 7.138 -through $round_gate

# setup, then hold at both corners
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
legalize -max_displacement {100 20}
check_placement -verbose

unset_path_exceptions -through $round_gate
unset_case_analysis [get_pins u_fit_unit.u_round_tie.u_tie/L_LO]
estimate_parasitics -placement
report_round_path $build/cts_round_path.rpt
report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -path_group clk -group_path_count 20 -endpoint_path_count 1 -format end > $build/cts_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $build/cts_hold.rpt
report_design_area

save_stage cts
