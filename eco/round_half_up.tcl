source [file join [file dirname [info script]] .. flow setup.tcl]

set input place
if {[info exists ::env(ECO_INPUT)]} {
  set input $::env(ECO_INPUT)
}
open_stage $input
set block [ord::get_db_block]

# the carry-in gate, the only load of the kept tie-low
set enable [$block findNet u_fit_unit.round_enable]
set loads {}
foreach iterm [$enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
if {[llength $loads] != 1} {
  error "round: u_fit_unit.round_enable has [llength $loads] loads, not one"
}
set carry_pin [lindex $loads 0]
set carry_gate [$carry_pin getInst]
set carry_box [$carry_gate getBBox]
set x [expr {([$carry_box xMin] + [$carry_box xMax]) / 2}]
set y [expr {([$carry_box yMin] + [$carry_box yMax]) / 2}]

# nearest spare tie-high
set distance Inf
foreach inst [$block getInsts] {
  if {[regexp {^spare_.*_tiehi_[0-9]+$} [$inst getName]]} {
    set box [$inst getBBox]
    set gap [expr {hypot(([$box xMin] + [$box xMax]) / 2 - $x, ([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$gap < $distance} {
      set distance $gap
      set high $inst
    }
  }
}
set high_net [[$high findITerm L_HI] getNet]

$carry_pin disconnect
$carry_pin connect $high_net
puts [format "round: %s/%s moved to %s (%s), %.1f um away" [$carry_gate getName] [[$carry_pin getMTerm] getName] \
  [$high getName] [$high_net getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]

# the carry-in path, now timed without case analysis
estimate_parasitics -placement
report_checks -path_delay max -through [get_cells [$carry_gate getName]] -format full_clock_expanded -digits 3 \
  -fields {fanout cap slew} -corner slow > $build/round_half_up_path.rpt
foreach corner {slow fast} {
  set path [lindex [find_timing_paths -path_delay max -through [get_cells [$carry_gate getName]] -corner $corner] 0]
  puts [format "round: carry-in slack %.3f ns at the %s corner" [get_property $path slack] $corner]
}
report_worst_slack -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage round_half_up
write_verilog $build/round_half_up.v
