source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_stage cts
set_propagated_clock [all_clocks]

# Metal2 and Metal3 carry the cells' pin access, so they keep more reserve
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $build/groute_congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/groute_timing.rpt

save_stage groute
