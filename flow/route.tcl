source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_stage cts
set_propagated_clock [all_clocks]
source $root/flow/reports.tcl

# Metal2 and Metal3 carry the cells' pin access, so they keep more reserve
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $build/route_congestion.rpt

# antenna diodes from the global route, then fill before detailed routing
repair_antennas -iterations 5 -ratio_margin 30
legalize
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect

detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/route_antennas.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

save_stage route
