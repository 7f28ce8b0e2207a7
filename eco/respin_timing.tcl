source [file join [file dirname [info script]] .. flow setup.tcl]

set ::clock_tree_built 1
open_stage final
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extraction as in the post-route repair stage: the kit's via resistance, the
# platform's nominal rules, and capacitance 12% up and down for the corners.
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
write_spef $build/final_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $build/final_fast.spef
read_spef -corner slow $build/final_slow.spef
read_spef -corner fast $build/final_fast.spef

# The carry-in gate is found again from the kept tie-low, whose net lost its
# only load, and the spare tie-high that drives it now. No case analysis.
set tie [$block findInst u_fit_unit.u_round_tie.u_tie]
set enable [[$tie findITerm L_LO] getNet]
foreach iterm [$enable getITerms] {
  if {[$iterm isInputSignal]} {
    error "carry-in: the kept tie-low still drives [[$iterm getInst] getName]"
  }
}
set round_gate {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_.*_tiehi_[0-9]+$} [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm L_HI] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && ![string match spare_* [$load getName]]} {
      lappend round_gate [$load getName]
    }
  }
}
if {[llength $round_gate] != 1} {
  error "carry-in: [llength $round_gate] gates outside the spare clusters take a spare tie-high: $round_gate"
}
report_checks -path_delay max -through [get_cells $round_gate] -format full_clock_expanded -digits 3 \
  -fields {fanout cap slew} -corner slow > $build/carry_in.rpt
foreach corner {slow fast} {
  set path [lindex [find_timing_paths -path_delay max -through [get_cells $round_gate] -corner $corner] 0]
  set slack($corner) [get_property $path slack]
  puts [format "carry-in: %s, slack %.3f ns at the %s corner, no case analysis" $round_gate $slack($corner) $corner]
}

# iteration-limit flags, set and read paths
set stream [open $build/iteration_flags_flops.txt]
set flag_inputs {}
set flag_clocks {}
foreach line [split [string trim [read $stream]] "\n"] {
  lappend flag_inputs [get_pins [lindex $line 0]/D]
  lappend flag_clocks [get_pins [lindex $line 0]/CLK]
}
close $stream
set read_inputs {}
foreach bit {12 13 14 15} {
  lappend read_inputs [get_pins [[$block findInst "u_reg_file.acc_rdata\\\[$bit\\\]_reg"] getName]/D]
}
report_checks -path_delay max -to $flag_inputs -group_path_count 4 -endpoint_path_count 1 -format full -digits 3 \
  -fields {fanout cap slew} -corner slow > $build/iteration_flags_paths.rpt
report_checks -path_delay max -to $read_inputs -group_path_count 4 -endpoint_path_count 1 -format full -digits 3 \
  -fields {fanout cap slew} -corner slow >> $build/iteration_flags_paths.rpt
foreach {label pins} [list set $flag_inputs read $read_inputs] {
  foreach {check corner} {max slow min fast} {
    set worst Inf
    foreach pin $pins {
      set path [lindex [find_timing_paths -to $pin -path_delay $check -corner $corner] 0]
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    puts [format "flags: %s paths, worst %s slack %.3f ns at the %s corner" $label \
      [expr {$check eq "max" ? "setup" : "hold"}] $worst $corner]
  }
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# The specification asks for 1 ns of slow-corner setup slack on the carry-in.
if {$slack(slow) < 1.0} {
  puts [format "FAIL carry-in: %s, %.3f ns of setup slack at the slow corner, below 1 ns" $round_gate $slack(slow)]
  exit 1
}
puts [format "carry-in: PASS, %.3f ns of slack at the slow corner" $slack(slow)]
