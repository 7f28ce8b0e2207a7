source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] hold.tcl]

set ::clock_tree_built 1
open_stage cts
set_dont_use $dont_use
set_propagated_clock [all_clocks]
source $root/flow/reports.tcl

# The SRAM channels are dead ends for routing, and the stock reserves of 0.65
# on Metal2 and 0.5 on Metal3 overflowed there (route-1), so these are lower.
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.1
global_route -congestion_report_file $build/groute_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Guides cover whole gcells, so the global-route estimate reads nets within one
# or two gcells at about twice their wire, and setup 0.59 ns short of sign-off
# on route-9 (run record correlation-2). Repair reads a merged estimate instead:
# nets whose Steiner estimate is under 5 fF take it, the rest keep the guides.
# The global-route SPEF is written last, so that it stays the resizer's source
# and nets changed after read_spef are estimated again from their new guides.
# With read_spef alone those nets are timed with no wire at all (EST-0027).
proc read_merged_estimate {} {
  global build root
  set stem $build/groute_parasitics
  estimate_parasitics -placement -spef_file ${stem}_placement.spef
  estimate_parasitics -global_routing -spef_file ${stem}_groute.spef
  foreach corner {slow fast} {
    puts [exec python3 $root/scripts/merge_spef.py ${stem}_groute_$corner.spef ${stem}_placement_$corner.spef 5 ${stem}_merged_$corner.spef]
    read_spef -corner $corner ${stem}_merged_$corner.spef
  }
}

read_merged_estimate
puts "groute: merged estimate"
report_worst_slack -max -digits 3
report_tns -digits 3

# the rounding carry-in path, held a nanosecond short as in placement
set_case_analysis 1 [get_pins u_fit_unit.u_round_tie.u_tie/L_LO]
set round_gate [get_cells -of_objects [get_pins -of_objects [get_nets u_fit_unit.round_enable] -filter "direction == input"]]
set_max_delay 7.138 -through $round_gate

# Repair in two rounds. Nets out of the SRAM channels detour round the macros,
# which placement estimates do not see, and a round on those estimates that read
# -0.49 ns read -2.16 ns once routed again. The second round sees the first one's
# buffers routed and their short nets merged again. Inside an incremental route,
# setup repair with buffering stopped with GRT-0229, and chained rebuffers stay
# because remove_buffers crashes once the design is routed.
foreach round {1 2} {
  spares_released {
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap,buffer"
  }
  legalize -max_displacement {300 150}
  global_route -congestion_report_file $build/groute_repaired_$round.rpt
  read_merged_estimate
  puts "groute: repair round $round"
  report_worst_slack -max -digits 3
  report_tns -digits 3
}

# Hold inside an incremental route rerouted after every buffer and had not
# finished 700 endpoints after 20 minutes, so it works on placement estimates.
estimate_parasitics -placement
repair_hold -hold_margin 0.03
legalize -max_displacement {300 150}
global_route -congestion_report_file $build/groute_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Antenna diodes from the global route. They and the rerouted nets cost up to
# a nanosecond on long read nets (groute-3), but a second repair after them
# stopped with EST-0104 once the route was no longer incremental.
repair_antennas -iterations 5 -ratio_margin 30

# Diode placement shifts neighbours, and on route-10 it pushed a nand3 from the
# corridor's edge into it, so the corridor is cleared again, and the nets of
# any cell so moved are routed again incrementally. The stage's repairs leave
# some resized pass-through flops PLACED instead of FIRM, and the clearing moved
# three of them out of the corridor on the first release run of 1.1
# (final-floorplan-check FAIL cells), so they are fixed first, as the post-route
# stages' legalization does.
set fixed_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_tx_stage.* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
      && [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
    incr fixed_flops
  }
}
puts "groute: $fixed_flops pass-through flops fixed before the corridor is cleared"
global_route -start_incremental
clear_corridor
global_route -end_incremental -congestion_report_file $build/groute_corridor.rpt
check_placement -verbose
global_connect

# reports on the merged estimate, after the plain one's worst slack
unset_path_exceptions -through $round_gate
unset_case_analysis [get_pins u_fit_unit.u_round_tie.u_tie/L_LO]
estimate_parasitics -global_routing
puts "groute: global-route estimate"
report_worst_slack -max -digits 3
report_tns -digits 3
read_merged_estimate
puts "groute: merged estimate"
report_round_path $build/groute_round_path.rpt
report_read_nets $build/groute_read_nets.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -path_group clk -group_path_count 20 -endpoint_path_count 1 -format end > $build/groute_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 -format full_clock_expanded > $build/groute_timing.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $build/groute_hold.rpt
report_design_area

save_stage groute
