# Shared by the post-route stages (eco.tcl, fix.tcl): sign-off's views, its
# extraction and the repairs that both stages run on a routed database.
# The caller sources setup.tcl and sets post_route_input to the stage it opens.

# Sign-off's views: the platform's cell Liberty at every corner it times, the
# typical one too, since hold misses there as much as at the others.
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
read_db $build/$post_route_input.odb

# sign-off's constraints, scan held off
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
source $root/flow/reports.tcl
set block [ord::get_db_block]

# layers and reserves of the global-route stage
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.1

# wire estimates for the nets that repair makes
source $platform/setRC.tcl
foreach {via ohms} {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
  set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
}

# Spares wait for a metal fix and are left as they stand. Their nets are kept
# too: repair stops when it has to buffer at a pin that is dont_touch (RSZ-3006
# on a spare flop's scan input).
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
puts "post-route: [llength $spares] spares and [llength $spare_nets] of their nets dont_touch"

# Extraction as sign-off runs it: its rules, its cut resistances, one raw SPEF
# whose capacitance unit is scaled to 1.12 pF at the slow corner and 0.88 pF
# at the fast one. The database keeps its own cut resistances.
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

# Shift mode times the register port crossings for hold, since both clocks
# then carry the one tester clock in phase. The func session gets those checks
# back for a hold pass, which matched sign-off's shift hold on route-3.
proc shift_hold {script} {
  unset_path_exceptions -hold -from [get_clocks reg_clk] -to [get_clocks clk]
  unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks reg_clk]
  set result [uplevel 1 $script]
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
  return $result
}

proc worst_slack {corner side} {
  set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
  return [get_property $path slack]
}

proc read_file {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# Drivers near or over their capacitance limit on the extracted parasitics:
# for the report, every pin's limit is lowered to 0.27 pF, nine tenths of the
# smallest cells' 0.3 pF, and put back after it. The table of
# report_check_types is read line by line; a line that is neither a row nor
# part of its frame stops the stage, and so does a count that differs from the
# timer's own. Returns pin and load (pF) of each row.
proc capacitance_rows {report} {
  set_max_capacitance 0.27 [current_design]
  report_check_types -max_capacitance -violators > $report
  set count [sta::max_capacitance_violation_count]
  set_max_capacitance 1000 [current_design]
  set rows [dict create]
  foreach line [split [read_file $report] \n] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)\s*$} $line match pin limit load slack]} {
      dict set rows $pin $load
    } elseif {[regexp {^\s*$|^max capacitance|^Pin\s+Limit|^-+$|^=+$|^\s*Pin\s|^Corner|^Warning|^max_capacitance} $line]} {
      continue
    } else {
      error "capacitance report: unread line '$line' in $report"
    }
  }
  if {[dict size $rows] != $count} {
    error "capacitance report: [dict size $rows] pins read from $report, the timer counts $count"
  }
  return $rows
}

# A buffer or inverter loaded past nine tenths of its limit (0.3 pF for each
# unit of drive in the kit's Liberty) takes the next size of its kind.
# repair_design judges the nets on its own estimate, which read up to 10%
# short of the extraction on the port input buffers of route-7, and the full
# route after repair moved their loads again, so these drivers are sized on
# the extracted load with a tenth in hand. Other drivers stay with repair_design.
proc upsize_capacitance_violators {stage report} {
  set resized 0
  dict for {pin_name load} [capacitance_rows $report] {
    if {[llength [get_ports -quiet $pin_name]] == 1} {
      puts "$stage: port $pin_name left to the clock tree"
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    }
    if {[llength $pin] != 1} {
      error "$stage: no pin $pin_name from $report"
    }
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {![regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master match kind size]} {
      continue
    }
    if {$load <= 0.27 * $size} {
      continue
    }
    set next [dict get {1 2 2 4 4 8 8 16 16 16} $size]
    if {$next == $size} {
      puts "$stage: $pin_name is the largest $kind already, $load pF"
      continue
    }
    replace_cell $inst [lindex [get_lib_cells */sg13g2_${kind}_$next] 0]
    puts "$stage: [get_full_name $inst] $master to sg13g2_${kind}_$next, $load pF"
    incr resized
  }
  puts "$stage: $resized buffers and inverters upsized for their load"
  return $resized
}

# Diodes and a route again while nets are over the ratio, up to five passes;
# from the third on, repair aims 20% under the limit, since the nets that are
# left already have a diode that the rule still counts short.
proc antenna_passes {stage markers} {
  global build spare_nets
  for {set pass 1} {$pass <= 5} {incr pass} {
    set nets [check_antennas -report_file $build/${stage}_antennas_before_$pass.rpt]
    puts "$stage: antenna pass $pass, $nets nets over the ratio"
    if {$nets == 0} {
      break
    }
    unset_dont_touch $spare_nets
    if {$pass >= 3} {
      repair_antennas -diode_only -iterations 1 -ratio_margin 20
    } else {
      repair_antennas -diode_only -iterations 1
    }
    set_dont_touch $spare_nets
    detailed_route -output_drc $build/${stage}_antenna_$pass.rpt -droute_end_iter 20 -verbose 1
    set markers [regexp -all -line {^violation type} [read_file $build/${stage}_antenna_$pass.rpt]]
    puts "$stage: antenna pass $pass, $markers route markers"
  }
  return $markers
}

# The corridor is a soft blockage after placement. A post-route legalization
# runs with it made hard, so that no new or resized cell lands in it (route-7's
# round put 84 hold buffers there, and on route-8 clearing them afterwards left
# 172 of 484 without a site within reach). The pass-through flops stand fixed
# in it; 21 of them were PLACED on route-8's routed database, and they are
# fixed again first, so that the corridor's clearing never moves them.
proc corridor_blockage {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$core xMax] && [$box yMax] - [$box yMin] == [$core dy]} {
      return $blockage
    }
  }
  error "post-route: no corridor blockage"
}

proc legalize_outside_corridor {args} {
  set block [ord::get_db_block]
  set fixed 0
  foreach inst [$block getInsts] {
    if {[string match u_tx_stage.* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
        && [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
  set soft [corridor_blockage]
  set box [$soft getBBox]
  set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set hard [odb::dbBlockage_create $block {*}$bounds]
  odb::dbBlockage_destroy $soft
  detailed_placement {*}$args
  set soft [odb::dbBlockage_create $block {*}$bounds]
  $soft setSoft
  odb::dbBlockage_destroy $hard
  puts "post-route: $fixed pass-through flops fixed, legalized with the corridor blocked"
  clear_corridor
}
