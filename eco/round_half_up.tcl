# The carry-in gate is the only load of the kept tie-low, which is found by
# its instance in the fit unit.
set tie [$block findInst u_fit_unit.u_round_tie.u_tie]
if {$tie eq "NULL" || [[$tie getMaster] getName] ne "sg13g2_tielo"} {
  error "round: no kept tie-low u_fit_unit.u_round_tie.u_tie"
}
set enable [[$tie findITerm L_LO] getNet]
set loads {}
foreach iterm [$enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
if {[llength $loads] != 1} {
  error "round: [$enable getName] has [llength $loads] loads, not one"
}
set carry_pin [lindex $loads 0]
set carry_gate [$carry_pin getInst]
set inputs 0
foreach iterm [$carry_gate getITerms] {
  if {[$iterm isInputSignal]} {
    incr inputs
  }
}
if {$inputs != 2 || ![regexp {^sg13g2_(and2|nand2)_} [[$carry_gate getMaster] getName]]} {
  error "round: the load of the tie-low is [$carry_gate getName] ([[$carry_gate getMaster] getName]), not a two-input AND"
}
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
set round_gate [$carry_gate getName]
