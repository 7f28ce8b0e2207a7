# Load and slack of every SRAM output net (R5), written to a table.
proc report_read_nets {path} {
  set stream [open $path w]
  puts $stream [format "%-60s %8s %8s %9s" net load_fF length_um slack_ns]
  set worst_load 0.0
  set worst_slack 1e9
  foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13*" *] {
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || $net eq "NULL"} {
        continue
      }
      set name [string map {[ \\[ ] \\]} [get_full_name $net]]
      report_net -digits 4 $name > $path.net
      set net_file [open $path.net]
      set text [read $net_file]
      close $net_file
      if {![regexp {Total capacitance: ([0-9.]+)-([0-9.]+)} $text match low high]} {
        error "read nets: no capacitance for [get_full_name $net]: $text"
      }
      set load [expr {$high * 1000.0}]
      set odb_net [[ord::get_db_block] findNet $name]
      set box [$odb_net getTermBBox]
      set length [expr {([$box dx] + [$box dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
      set slack [get_property $pin slack_max]
      puts $stream [format "%-60s %8.1f %8.1f %9.3f" [get_full_name $net] $load $length $slack]
      set worst_load [expr {max($worst_load, $load)}]
      set worst_slack [expr {min($worst_slack, $slack)}]
    }
  }
  close $stream
  file delete $path.net
  puts [format "read nets: worst load %.1f fF, worst slack %.3f ns" $worst_load $worst_slack]
}

# The respin ties the rounding enable high, so the carry-in path is timed as if
# it were already (R6), with the enable set to 1 by case analysis.
proc report_round_path {path} {
  set enable [get_pins u_fit_unit.u_round_tie.u_tie/L_LO]
  set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $enable] -filter "direction == input"]]
  set_case_analysis 1 $enable
  report_checks -path_delay max -through $gate -format full -digits 3 -corner slow > $path
  foreach corner {slow fast} {
    set slack [get_property [lindex [find_timing_paths -path_delay max -through $gate -corner $corner] 0] slack]
    puts [format "rounding carry-in: slack %.3f ns at the %s corner with the enable at 1" $slack $corner]
  }
  unset_case_analysis $enable
}
