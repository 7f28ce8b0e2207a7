# One corner in one session, as sign-off times it: the kit views of CLOCK_CORNER
# (slow, typ or fast), the database of CLOCK_STAGE, the constraints, propagated
# clocks, and CLOCK_SPEF (a routed database's extraction at this corner) or
# placement estimates. Sourced by flow/clock_report.tcl and flow/slew_report.tcl.
source [file join [file dirname [info script]] setup.tcl]

set stage cts
if {[info exists ::env(CLOCK_STAGE)]} {
  set stage $::env(CLOCK_STAGE)
}
set corner slow
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner $::env(CLOCK_CORNER)
}

# one corner in the session, as sign-off times clocks
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_views $corner]} {
  error "corner session: no corner $corner, only [dict keys $corner_views]"
}
if {![file exists $build/$stage.odb]} {
  error "corner session: no database $build/$stage.odb"
}
lassign [dict get $corner_views $corner] cell_view macro_view
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_view.lib
}
read_db $build/$stage.odb
set ::clock_tree_built 1

# The flow's wire values are set per corner of a two-corner session. Here the
# session has one corner, which takes the values of its own corner, and the
# typical corner the slow values without their 12% capacitance scale.
rename set_layer_rc flow_set_layer_rc
rename set_wire_rc flow_set_wire_rc
proc corner_values {command arguments} {
  global corner
  set index [lsearch -exact $arguments -corner]
  if {$index < 0} {
    return [$command {*}$arguments]
  }
  set wanted [lindex $arguments [expr {$index + 1}]]
  set arguments [lreplace $arguments $index [expr {$index + 1}]]
  if {$corner eq "typ" && $wanted eq "slow"} {
    set capacitance [lsearch -exact $arguments -capacitance]
    lset arguments [expr {$capacitance + 1}] [expr {[lindex $arguments [expr {$capacitance + 1}]] / 1.12}]
  } elseif {$wanted ne $corner} {
    return
  }
  $command {*}$arguments
}
proc set_layer_rc {args} {
  corner_values flow_set_layer_rc $args
}
proc set_wire_rc {args} {
  corner_values flow_set_wire_rc $args
}
read_constraints
set_propagated_clock [all_clocks]

# CLOCK_SPEF: a routed database's extraction at this corner (sign-off's), read
# in place of the placement estimate
if {[info exists ::env(CLOCK_SPEF)]} {
  if {![file exists $::env(CLOCK_SPEF)]} {
    error "corner session: no SPEF $::env(CLOCK_SPEF)"
  }
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted parasitics ([file tail $::env(CLOCK_SPEF)])"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}
