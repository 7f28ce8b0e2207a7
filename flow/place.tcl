source [file join [file dirname [info script]] setup.tcl]

open_stage floorplan
set_dont_use $dont_use

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# one tie cell for each load, the kept rounding tie left alone
set_dont_touch [get_cells u_fit_unit.u_round_tie.u_tie]
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# timing-driven global placement at the slow corner
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
global_placement -timing_driven -routability_driven -density 0.6
save_stage global_place

# scan chains stitched by location into the existing scan ports
set_dft_config -max_chains 8 -clock_mixing clock_mix -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern {scan_in[{}]} -scan_out_name_pattern {scan_out[{}]}
report_dft_plan -verbose
execute_dft_plan

# every endpoint constrained once the chains are in
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# repair on placement parasitics
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement -max_displacement {500 300}
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/place_timing.rpt
report_design_area

save_stage place
