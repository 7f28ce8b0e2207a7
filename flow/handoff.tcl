source [file join [file dirname [info script]] setup.tcl]

# A timing model written with both corners loaded takes the slow corner's
# delays, so each corner has a session of its own and read_views is not used.
set corner $::env(HANDOFF_CORNER)
set libraries [dict get {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner]
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[lindex $libraries 0].lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_[lindex $libraries 1].lib
}
read_db $build/final.odb

set handoff $build/handoff
file mkdir $handoff

# views that do not depend on the corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/iqc_engine.lef
  write_verilog $handoff/iqc_engine.v
  file copy -force $root/constraints/func.sdc $root/constraints/shift.sdc $handoff
}

# Extraction as sign-off runs it (runs/eco-1.rst): the kit's rules, its cut
# resistances, and capacitance scaled by 12% up for the slow view and down for
# the fast one.
foreach {layer ohms} {Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
adjust_rc -cc_factor $scale -gndc_factor $scale
write_spef $handoff/iqc_engine_$corner.spef
read_spef $handoff/iqc_engine_$corner.spef

# The model is made from the func constraints without set_driving_cell, which
# write_timing_model would count into every arc from the clock port.
set stream [open $root/constraints/func.sdc]
if {![regsub -all -line {^set_driving_cell .*$} [read $stream] {} constraints]} {
  error "constraints/func.sdc has no set_driving_cell line to leave out"
}
close $stream
set stream [open $build/handoff_model.sdc w]
puts $stream $constraints
close $stream
set ::clock_tree_built 1
read_sdc $build/handoff_model.sdc
set_propagated_clock [all_clocks]

# loads set by the constraints reach the timer only through a fresh read
read_spef $handoff/iqc_engine_$corner.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name iqc_engine_$corner -cell_name iqc_engine $handoff/iqc_engine_$corner.lib
