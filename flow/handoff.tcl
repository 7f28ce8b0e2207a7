source [file join [file dirname [info script]] setup.tcl]

# A timing model written with both corners loaded takes the slow corner's
# delays, so each corner has a session of its own and read_views is not used.
set corner $::env(HANDOFF_CORNER)
set libraries [dict get {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}} $corner]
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

# The database keeps the via resistances that setRC.tcl gave for estimates,
# so extraction takes the kit's own values again.
set kit_db [odb::dbDatabase_create]
odb::read_lef $kit_db $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
foreach layer [[$kit_db getTech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    [[ord::get_db_tech] findLayer [$layer getName]] setResistance [$layer getResistance]
  }
}

# The platform's rules are nominal. Capacitance is scaled to the maximum RC
# corner for the slow view and to the minimum one for the fast view, by the
# 12% that sign-off timing applies to the same rules.
set rules $platform/rcx_patterns.rules
set scale [dict get {slow 1.12 fast 0.88} $corner]
define_process_corner -ext_model_index 0 $rules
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
