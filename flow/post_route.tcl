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

# Parasitics come before the constraints. The port budgets count from the
# register that at_mean_arrival picks when the constraints are read, and picked
# on unextracted arrivals it read route-9's input hold 43 ps (fast) to 99 ps
# (slow) above sign-off's; picked on the extraction it read within 1.1 ps.
lassign $post_route_parasitics action name
if {$action eq "extract"} {
  extract_corners $name
} else {
  foreach corner {slow typ fast} {
    read_spef -corner $corner $build/${name}_$corner.spef
  }
}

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

proc find_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $pin] != 1} {
    error "post-route: no pin $name"
  }
  return $pin
}

# The respin ties the rounding enable high, so repair holds the carry-in path a
# nanosecond short with the enable at 1 by case analysis, as placement does.
set round_tie [get_pins u_fit_unit.u_round_tie.u_tie/L_LO]
set round_gate [get_cells -of_objects [get_pins -of_objects [get_nets u_fit_unit.round_enable] -filter "direction == input"]]
proc hold_round_path {} {
  global round_tie round_gate
  set_case_analysis 1 $round_tie
  set_max_delay 7.138 -through $round_gate
}
proc release_round_path {} {
  global round_tie round_gate
  unset_path_exceptions -through $round_gate
  unset_case_analysis $round_tie
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# pins, locations and masters of every signal net
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc remove_fill {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
}

proc hold_cells {} {
  set count 0
  set area 0.0
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
      incr count
    }
  }
  return [list $count $area]
}

# Drivers over a share of their capacitance limit on the extracted
# parasitics: for the report, every pin's limit is lowered to that load and put
# back after it. The table of report_check_types is read line by line; a line
# that is neither a row nor part of its frame stops the stage, and so does a
# count that differs from the timer's own. Returns pin and load (pF) of each row.
proc capacitance_rows {report floor} {
  set_max_capacitance $floor [current_design]
  report_check_types -max_capacitance -violators > $report
  set count [sta::max_capacitance_violation_count]
  set_max_capacitance 1000 [current_design]
  set rows [dict create]
  foreach line [split [read_file $report] \n] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)\s*$} $line match pin limit load slack]} {
      dict set rows $pin $load
    } elseif {![regexp {^\s*$|^max capacitance|^Pin\s+Limit|^-+$|^=+$|^\s*Pin\s|^Corner|^Warning|^max_capacitance} $line]} {
      error "capacitance report: unread line '$line' in $report"
    }
  }
  if {[dict size $rows] != $count} {
    error "capacitance report: [dict size $rows] pins read from $report, the timer counts $count"
  }
  return $rows
}

# A buffer or inverter loaded past per_drive pF for each unit of drive (the
# kit's Liberty allows 0.3 pF a unit) takes the next size of its kind.
# repair_design judges nets on its own estimate, which read up to 10% short of
# the extraction on the port input buffers of route-7, so these drivers are
# sized on the extracted load. Port buffers and repeaters of the corridor may
# get a higher share, which keeps the corridor's changes few.
proc upsize_for_load {stage report per_drive {corridor_per_drive {}}} {
  if {$corridor_per_drive eq {}} {
    set corridor_per_drive $per_drive
  }
  set corridor_box [[corridor_blockage] getBBox]
  set resized 0
  dict for {pin_name load} [capacitance_rows $report [expr {min($per_drive, $corridor_per_drive)}]] {
    if {[llength [get_ports -quiet $pin_name]] == 1} {
      puts "$stage: port $pin_name left to the clock tree"
      continue
    }
    set inst [get_cells -of_objects [find_pin $pin_name]]
    set master [get_property $inst ref_name]
    if {![regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master match kind size]} {
      continue
    }
    set db_inst [sta::sta_to_db_inst $inst]
    set share $per_drive
    if {[[$db_inst getBBox] xMax] > [$corridor_box xMin] && [corridor_repeater $db_inst]} {
      set share $corridor_per_drive
    }
    if {$load <= $share * $size} {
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

# Only new and resized cells move, and the neighbours of resized fixed cells
# within 40 um and five rows. Resized flops stand in the full register rows at
# the SRAM pins, whose fixed cells move with them and are fixed again (without
# the neighbours, 9 found no site: DPL-0036 on route-9's touch stage). Spares,
# the pass-through flops and the corridor's port buffers and repeaters never
# move as neighbours: on route-9 a port buffer that moved beside an upsized one
# was routed again at 0.32 pF.
# New or resized port buffers and repeaters of the corridor find no site with
# the corridor blocked (DPL-0036 on 36 upsized input buffers, route-8), so they
# are legalized first, alone, with the corridor open.
proc legalize_changes {stage masters displacement} {
  global spares
  set block [ord::get_db_block]
  set corridor_box [[corridor_blockage] getBBox]
  set windows {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "FIRM" && [dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      set box [$inst getBBox]
      lappend windows [list [expr {[$box xMin] - 40000}] [expr {[$box yMin] - 18900}] [expr {[$box xMax] + 40000}] [expr {[$box yMax] + 18900}]]
    }
  }
  set held {}
  set freed {}
  set movable {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set moves [expr {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]}]
    if {!$moves && [llength $windows] > 0 && [[$inst getMaster] getType] eq "CORE"
        && ![string match spare_* $name] && ![string match u_tx_stage.* $name]} {
      set box [$inst getBBox]
      foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          set moves [expr {!([$box xMax] > [$corridor_box xMin] && [corridor_repeater $inst])}]
          break
        }
      }
    }
    if {$status eq "PLACED" && !$moves} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    } elseif {$status eq "FIRM" && $moves} {
      $inst setPlacementStatus PLACED
      lappend freed $inst
    }
    if {$moves && [$inst getPlacementStatus] eq "PLACED"} {
      lappend movable $inst
    }
  }

  # corridor repeaters first
  set inside {}
  set outside {}
  foreach inst $movable {
    if {[[$inst getBBox] xMax] > [$corridor_box xMin] && [corridor_repeater $inst]} {
      lappend inside $inst
    } else {
      lappend outside $inst
    }
  }
  if {[llength $inside] > 0} {
    foreach inst $outside {
      $inst setPlacementStatus LOCKED
    }
    detailed_placement -max_displacement $displacement
    foreach inst $outside {
      $inst setPlacementStatus PLACED
    }
    foreach inst $inside {
      $inst setPlacementStatus LOCKED
    }
  }
  legalize_outside_corridor -max_displacement $displacement

  foreach inst [concat $held $inside] {
    $inst setPlacementStatus PLACED
  }
  foreach inst $freed {
    $inst setPlacementStatus FIRM
  }
  foreach spare $spares {
    [sta::sta_to_db_inst $spare] setPlacementStatus FIRM
  }
  puts "$stage: [llength $movable] cells legalized ([llength $inside] corridor repeaters with the corridor open), [llength $freed] fixed cells moved, [llength $held] held"
}

proc route_detailed {name} {
  global build
  detailed_route -output_drc $build/$name.rpt -droute_end_iter 20 -verbose 1
  set markers [regexp -all -line {^violation type} [read_file $build/$name.rpt]]
  puts "$name: $markers route markers"
  return $markers
}

# Diodes and a route again while nets are over the ratio, up to five passes;
# from the third on, repair aims 20% under the limit, since the nets that are
# left already have a diode that the rule still counts short. A net that the
# diodes do not take under gets jumpers, as the respin does (route-9's touch
# stage took the tx_in net of input21037 from 984.7 to 206.1 on Metal3 and no
# further in five passes). Every dont_touch net is released for the diodes and
# held again after them: besides the spares' own nets, repair leaves nets
# dont_touch (fit_start, whose spare scan input hold repair had buffered,
# stopped route-8 with ODB-0373).
proc antenna_passes {stage markers} {
  global build
  set held_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held_nets $net
    }
  }
  for {set pass 1} {$pass <= 5} {incr pass} {
    set nets [check_antennas -report_file $build/${stage}_antennas_before_$pass.rpt]
    puts "$stage: antenna pass $pass, $nets nets over the ratio"
    if {$nets == 0} {
      break
    }
    if {$pass >= 3} {
      repair_antennas -diode_only -iterations 1 -ratio_margin 20
    } else {
      repair_antennas -diode_only -iterations 1
    }
    set markers [route_detailed ${stage}_antenna_$pass]
  }
  if {[check_antennas] > 0} {
    repair_antennas -jumper_only -iterations 3
    set markers [route_detailed ${stage}_jumpers]
  }
  foreach net $held_nets {
    $net setDoNotTouch 1
  }
  return $markers
}

proc finish_placement {stage} {
  global build
  filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
  global_connect
  if {[catch {check_placement -verbose} message]} {
    write_db $build/${stage}_failed.odb
    error "$stage: $message; the database is kept as ${stage}_failed.odb"
  }
}

# worst slack at each corner, func hold and shift hold, electrical and antenna
# misses and hold cells, printed and added to the stage's figures file
proc figures {stage name} {
  global build
  set setup [worst_slack slow max]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set holds {}
  set shifts {}
  foreach corner {slow typ fast} {
    lappend holds [format %.3f [worst_slack $corner min]]
    lappend shifts [format %.3f [shift_hold [list worst_slack $corner min]]]
  }
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  set antennas [check_antennas -report_file $build/${stage}_antennas_$name.rpt]
  lassign [hold_cells] count area
  report_round_path $build/${stage}_round_path_$name.rpt
  set line [format "%s %s: setup %.3f ns tns %.3f ns, hold slow/typ/fast %s ns, shift %s ns, slew %d cap %d, antenna nets %d, hold cells %d (%.0f um2)" \
    $stage $name $setup $tns [join $holds /] [join $shifts /] $slews $caps $antennas $count $area]
  puts $line
  set stream [open $build/${stage}_figures.txt a]
  puts $stream $line
  close $stream
  return [list $setup [tcl::mathfunc::min {*}$holds {*}$shifts] [expr {$slews + $caps}] $antennas]
}

# Hold endpoints under a margin at one corner, each with its slack and group:
# SRAM inputs, scan data inputs and scan ports, port registers (from an input
# port or to an output port), the register port crossings (timed for hold in
# shift mode only) and the other register to register paths. The paths are read
# at once, since a later change of the exceptions frees them.
proc hold_paths {corner margin} {
  set found {}
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set end_name [get_full_name $end]
    set start [get_property $path startpoint]
    if {[$end is_top_level_port]} {
      set group [expr {[string match scan_out* $end_name] ? "scan" : "port"}]
    } elseif {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $end] ref_name]]} {
      set group sram
    } elseif {[get_property $end lib_pin_name] in {SCD SCE}} {
      set group scan
    } elseif {[$start is_top_level_port]} {
      set group [expr {[string match scan_* [get_full_name $start]] ? "scan" : "port"}]
    } elseif {[get_name [get_property $path startpoint_clock]] ne [get_name [get_property $path endpoint_clock]]} {
      set group crossing
    } else {
      set group register
    }
    lappend found [list $end_name [get_property $path slack] $group]
  }
  return $found
}

# Each endpoint counts once, at its worst corner and mode.
proc hold_endpoint_groups {stage name margin} {
  global build
  set worst [dict create]
  foreach corner {slow typ fast} {
    foreach entry [concat [hold_paths $corner $margin] [shift_hold [list hold_paths $corner $margin]]] {
      lassign $entry end slack group
      if {![dict exists $worst $end] || [lindex [dict get $worst $end] 0] > $slack} {
        dict set worst $end [list $slack $group]
      }
    }
  }
  set counts [dict create sram 0 scan 0 port 0 crossing 0 register 0]
  set stream [open $build/${stage}_hold_endpoints_$name.txt w]
  dict for {end entry} $worst {
    lassign $entry slack group
    dict incr counts $group
    puts $stream [format "%-10s %8.3f %s" $group $slack $end]
  }
  close $stream
  set line [format "%s %s: %d hold endpoints under %.3f ns: sram %d, scan %d, port %d, crossing %d, register %d" \
    $stage $name [dict size $worst] $margin {*}[dict values $counts]]
  puts $line
  set stream [open $build/${stage}_figures.txt a]
  puts $stream $line
  close $stream
}

proc stage_reports {stage} {
  global build
  report_read_nets $build/${stage}_read_nets.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${stage}_electrical.rpt
  report_checks -path_delay max -path_group clk -group_path_count 20 -endpoint_path_count 1 -format end > $build/${stage}_endpoints.rpt
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 -format full_clock_expanded > $build/${stage}_timing.rpt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $build/${stage}_hold.rpt
  report_design_area
}
