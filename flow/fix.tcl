source [file join [file dirname [info script]] setup.tcl]

# The last misses after the post-route round are mended here, on its routed
# database, with the nets that change routed again and the rest left alone.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
define_corners slow typ fast
foreach {corner cells memories} {slow slow_1p08V_125C slow_1p08V_125C typ typ_1p20V_25C typ_1p20V_25C fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
  foreach macro $macros {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$memories.lib
  }
}
read_db $build/eco.odb

set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
source $root/flow/reports.tcl
set block [ord::get_db_block]

set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.1
source $platform/setRC.tcl
foreach {via ohms} {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
  set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
}

# spares and their nets stay as they are
set spares [get_cells spare_*]
set spare_nets {}
foreach pin [get_pins -of_objects $spares -filter "direction != internal"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && $net ne "NULL"} {
    lappend spare_nets $net
  }
}
set_dont_touch $spares
set_dont_touch $spare_nets

# sign-off's extraction, as in the post-route stage
define_process_corner -ext_model_index 0 X
proc extract_corners {name} {
  global build
  set tech [ord::get_db_tech]
  set kept {}
  foreach {layer ohms} {Cont 22 Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
    set cut [$tech findLayer $layer]
    lappend kept $cut [$cut getResistance]
    $cut setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $build/$name.spef
  foreach {cut ohms} $kept {
    $cut setResistance $ohms
  }
  foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
    exec sed -e "s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $build/$name.spef > $build/${name}_$corner.spef
    read_spef -corner $corner $build/${name}_$corner.spef
  }
  file delete $build/$name.spef
}

proc worst_slack {corner side} {
  set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
  return [get_property $path slack]
}

proc shift_hold {script} {
  unset_path_exceptions -hold -from [get_clocks reg_clk] -to [get_clocks clk]
  unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks reg_clk]
  set result [uplevel 1 $script]
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
  return $result
}

proc figures {name} {
  set holds {}
  foreach corner {slow typ fast} {
    lappend holds [format %.3f [worst_slack $corner min]]
  }
  puts [format "fix %s: setup %.3f ns tns %.3f ns, hold slow/typ/fast %s ns, shift hold fast %.3f ns, slew %d cap %d" \
    $name [worst_slack slow max] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [join $holds /] \
    [shift_hold {worst_slack fast min}] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc read_file {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

extract_corners fix_0
figures before

# Hold buffers of the round stand on register outputs that also start setup
# paths: on route-7 a 0.66 ns delay gate after lane 0's result_valid_reg took
# bin_mirror_q[34] to -0.081 ns.
set candidates {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -slack_max 0.02] {
  set previous 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set lost [expr {$arrival - $previous}]
    set previous $arrival
    if {[$pin is_top_level_port]} {
      continue
    }
    set name [get_full_name [$pin instance]]
    if {[string match hold* $name] && [get_property $pin direction] eq "output" && ![dict exists $candidates $name]} {
      dict set candidates $name [list $pin $lost [get_full_name [get_property $path endpoint]]]
    }
  }
}
proc hold_through {candidates} {
  set slacks [dict create]
  dict for {name entry} $candidates {
    set worst 1.0e9
    foreach corner {slow typ fast} {
      set found [lindex [find_timing_paths -path_delay min -corner $corner -through [lindex $entry 0] -sort_by_slack] 0]
      if {$found ne ""} {
        set worst [expr {min($worst, [get_property $found slack])}]
      }
    }
    dict set slacks $name $worst
  }
  return $slacks
}
set func_slacks [hold_through $candidates]
set shift_slacks [shift_hold {hold_through $candidates}]

# A hold buffer on a failing setup path takes the smallest delay cell, or a
# plain buffer, that leaves the hold paths through it 0.1 ns at every corner
# in both modes. The trial sizes go from the smallest delay up.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
set swapped 0
dict for {name entry} $candidates {
  lassign $entry pin lost endpoint
  set kept [expr {min([dict get $func_slacks $name], [dict get $shift_slacks $name])}]
  puts [format "fix: %s on %s, hold %.3f ns, delay %.3f ns" $name $endpoint $kept $lost]
  set inst [get_cells $name]
  set original [get_property $inst ref_name]
  foreach trial {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1} {
    if {$trial eq $original} {
      break
    }
    replace_cell $inst [lindex [get_lib_cells */$trial] 0]
    set single [dict create $name $entry]
    set now [expr {min([dict get [hold_through $single] $name], [dict get [shift_hold {hold_through $single}] $name])}]
    puts [format "fix: %s as %s, hold %.3f ns" $name $trial $now]
    if {$now >= 0.1} {
      incr swapped
      break
    }
    replace_cell $inst [lindex [get_lib_cells */$original] 0]
  }
}
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap"
unset_dont_touch $spare_nets
repair_timing -hold -hold_margin 0.05
shift_hold {repair_timing -hold -hold_margin 0.05}
set_dont_touch $spare_nets

# new and resized cells legalized around the rest
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
detailed_placement -max_displacement {100 50}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every signal net is routed again. The post-route stage wrote its database
# after extraction, which drops the router's patches (7,891 Metal2 minimum-area
# markers at sign-off of route-7), and an incremental route of the nets that
# change here rips up stubs at the SRAM pins and ports that the router cannot
# read back (DRT-1010, as in runs/eco-1.rst).
set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "fix: $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $build/fix_drc.rpt -droute_end_iter 20 -verbose 1
set markers [regexp -all -line {^violation type} [read_file $build/fix_drc.rpt]]
puts "fix: $markers route markers"

for {set pass 1} {$pass <= 3 && [check_antennas] > 0} {incr pass} {
  unset_dont_touch $spare_nets
  repair_antennas -diode_only -iterations 1
  set_dont_touch $spare_nets
  detailed_route -output_drc $build/fix_antenna_$pass.rpt -droute_end_iter 20 -verbose 1
  set markers [regexp -all -line {^violation type} [read_file $build/fix_antenna_$pass.rpt]]
  puts "fix: antenna pass $pass, $markers route markers"
}
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement
save_stage fix

extract_corners fix_1
figures after
puts "fix: [check_antennas] antenna nets, $markers route markers"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/fix_electrical.rpt
report_checks -path_delay max -path_group clk -group_path_count 20 -endpoint_path_count 1 -format end > $build/fix_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $build/fix_hold.rpt
