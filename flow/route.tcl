source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_stage groute
set_propagated_clock [all_clocks]

# fill before detailed routing, without decap cells
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect

# The last hundred or so Metal2 markers do not converge (route-2), so the
# router stops after 20 rounds and the markers are reported.
detailed_route -output_drc $build/route_drc.rpt -drc_report_iter_step 5 -droute_end_iter 20 -verbose 1
check_antennas -report_file $build/route_antennas.rpt

save_stage route
