source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_stage route
set_dont_use $dont_use
set_propagated_clock [all_clocks]
source $root/flow/reports.tcl
set block [ord::get_db_block]

# The database keeps setRC.tcl's via resistances for estimates, so extraction
# takes the kit's own again. The platform's rules are nominal, and capacitance
# is scaled by 12% to the maximum and minimum RC corners.
proc extract_corners {name} {
  global kit platform build
  set kit_db [odb::dbDatabase_create]
  odb::read_lef $kit_db $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  foreach layer [[$kit_db getTech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      [[ord::get_db_tech] findLayer [$layer getName]] setResistance [$layer getResistance]
    }
  }
  odb::dbDatabase_destroy $kit_db
  set rules $platform/rcx_patterns.rules
  define_process_corner -ext_model_index 0 $rules
  extract_parasitics -ext_model_file $rules
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $build/${name}_slow.spef
  adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
  write_spef $build/${name}_fast.spef
  read_spef -corner slow $build/${name}_slow.spef
  read_spef -corner fast $build/${name}_fast.spef
}

# pins and locations of every signal net, to find the nets that repair touches
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

extract_corners route
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# the rounding carry-in path, held a nanosecond short as in placement
set_case_analysis 1 [get_pins u_fit_unit.u_round_tie.u_tie/L_LO]
set round_gate [get_cells -of_objects [get_pins -of_objects [get_nets u_fit_unit.round_enable] -filter "direction == input"]]
set_max_delay 7.138 -through $round_gate

# repair on extracted parasitics, fill out of the way
set before [net_signatures]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 0.02 -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin 0.02
legalize -max_displacement {100 50}
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
  }
  # The router cannot read back its own wrong-way jogs at the ports
  # (DRT-1010), so port nets are routed again as well.
  if {![dict exists $before $name] || [dict get $before $name] ne [lsort $pins] || [llength [$net getBTerms]] > 0} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "eco: $touched nets rerouted"
global_route -end_incremental
unset_path_exceptions -through $round_gate
unset_case_analysis [get_pins u_fit_unit.u_round_tie.u_tie/L_LO]

detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 20 -verbose 1
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_antennas -report_file $build/eco_antennas.rpt
save_stage eco

extract_corners eco
report_round_path $build/eco_round_path.rpt
report_read_nets $build/eco_read_nets.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $build/eco_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $build/eco_hold.rpt
