source [file join [file dirname [info script]] setup.tcl]

open_stage floorplan
set_dont_use $dont_use

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# timing-driven global placement at the slow corner
# Metal1 carries the rails and the cells' pins, and its 8.5 ohm/um is over
# three times Metal2's, so signals start on Metal2 and clocks on Metal3.
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
global_placement -timing_driven -routability_driven -density 0.68
save_stage global_place
