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
