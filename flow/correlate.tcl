# Closure item C1: the flow's global-route estimate against sign-off's extraction,
# both on the final routed database, at the slow corner in func mode.
#
# CORRELATE_PARASITICS  extracted (read CORRELATE_SPEF, sign-off's or a merged
#                       estimate), estimated (from the guides in final.odb, as the
#                       global-route stage estimates), placement (Steiner trees, as
#                       placement estimates), or spefs (write both estimates, as
#                       STEM_placement_slow.spef, STEM_groute_slow.spef and the fast
#                       ones, STEM being CORRELATE_OUT without its extension)
# CORRELATE_LIB         kit: the kit's Liberty, as every stage of the flow reads it;
#                       platform: the flow's copy of the cells' Liberty, which
#                       sign-off's timing reads (the SRAMs' views are the kit's)
# CORRELATE_ENDPOINTS   file of endpoints to time; without it the session takes the
#                       worst 20 and writes them there
# CORRELATE_OUT         report file
# CORRELATE_STAGE       the database, final unless named (groute for the
#                       global-route stage's own result)
#
# Not a stage of the chain: make correlation runs it on the final database, after
# the base's sign-off has written its SPEF.
source [file join [file dirname [info script]] setup.tcl]

set parasitics $::env(CORRELATE_PARASITICS)
set library $::env(CORRELATE_LIB)
set endpoints_file $::env(CORRELATE_ENDPOINTS)
set out $::env(CORRELATE_OUT)

if {$library eq "kit"} {
  read_views
} elseif {$library eq "platform"} {
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
  define_corners slow fast
  read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach macro $macros {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
  }
} else {
  error "CORRELATE_LIB is $library, not kit or platform"
}
set stage final
if {[info exists ::env(CORRELATE_STAGE)]} {
  set stage $::env(CORRELATE_STAGE)
}
read_db $build/$stage.odb
set ::clock_tree_built 1
read_constraints
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]

if {$parasitics eq "spefs"} {
  set stem [file rootname $out]
  estimate_parasitics -placement -spef_file ${stem}_placement.spef
  estimate_parasitics -global_routing -spef_file ${stem}_groute.spef
  exit
}

if {$parasitics eq "extracted"} {
  read_spef -corner slow $::env(CORRELATE_SPEF)
} elseif {$parasitics eq "estimated"} {
  estimate_parasitics -global_routing
} elseif {$parasitics eq "placement"} {
  estimate_parasitics -placement
} else {
  error "CORRELATE_PARASITICS is $parasitics, not extracted, estimated, placement or spefs"
}

set report [open $out w]
puts $report "# flow/correlate.tcl: $stage.odb, $parasitics parasitics, $library library, slow corner, func mode"
with_output_to_variable text {report_worst_slack -max -digits 3}
puts $report [string trim $text]
with_output_to_variable text {report_tns -max -digits 3}
puts $report [string trim $text]

# the endpoints: the worst 20 of the first session, or that session's list
if {[file exists $endpoints_file]} {
  set stream [open $endpoints_file]
  set endpoints [split [string trim [read $stream]] "\n"]
  close $stream
  if {[llength $endpoints] != 20} {
    error "$endpoints_file holds [llength $endpoints] endpoints, not 20"
  }
} else {
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -corner slow] {
    set name [get_full_name [get_property $path endpoint]]
    if {[lsearch -exact $endpoints $name] < 0 && [llength $endpoints] < 20} {
      lappend endpoints $name
    }
  }
  set stream [open $endpoints_file w]
  puts $stream [join $endpoints "\n"]
  close $stream
}

# each endpoint's worst path: slack, data arrival and, for every net of the
# path, the stage delay of its driver and the net's delay to the next pin
foreach endpoint $endpoints {
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    set pin [get_ports $endpoint]
  }
  set paths [find_timing_paths -path_delay max -to $pin -corner slow]
  if {[llength $paths] != 1} {
    error "no single worst path to $endpoint"
  }
  set path [lindex $paths 0]
  puts $report "endpoint $endpoint slack [format %.3f [get_property $path slack]]"
  set previous ""
  set previous_time 0
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    set time [get_property $point arrival]
    if {$previous ne ""} {
      set kind [expr {[get_property $point_pin direction] eq "input" ? "net" : "cell"}]
      puts $report "  $kind [get_full_name $previous] [get_full_name $point_pin] [format %.3f [expr {$time - $previous_time}]] slew [format %.3f [get_property $point_pin slew_max]]"
    }
    set previous $point_pin
    set previous_time $time
  }
}
close $report

# every endpoint within 2 ns of failing, for the offsets over the whole design
set stream [open $out.endpoints w]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 2.0 -corner slow] {
  puts $stream "[get_full_name [get_property $path endpoint]] [format %.3f [get_property $path slack]]"
}
close $stream

# the five worst paths in full, for reading
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -corner slow \
  -fields {capacitance slew fanout} -digits 3 > $out.paths
