source [file join [file dirname [info script]] setup.tcl]

set post_route_input route
source $root/flow/post_route.tcl

# the rounding carry-in path, held a nanosecond short during repair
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

proc figures {round} {
  global build
  set setup [worst_slack slow max]
  set tns [sta::total_negative_slack_cmd max]
  set holds {}
  foreach corner {slow typ fast} {
    lappend holds [format %.3f [worst_slack $corner min]]
  }
  set shift [shift_hold {worst_slack fast min}]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  set antennas [check_antennas -report_file $build/eco_antennas_$round.rpt]
  report_round_path $build/eco_round_path_$round.rpt
  set line [format "eco %s: setup %.3f ns tns %.3f ns, hold slow/typ/fast %s ns, shift hold fast %.3f ns, slew %d cap %d, antenna nets %d" \
    $round $setup [sta::time_sta_ui $tns] [join $holds /] $shift $slews $caps $antennas]
  if {$round > 0} {
    append line [format ", %d nets rerouted, %d route markers, %d s" $::rerouted $::route_markers $::round_seconds]
  }
  puts $line
  set stream [open $build/eco_rounds.txt a]
  puts $stream $line
  close $stream
  return [list $setup $tns [tcl::mathfunc::min {*}$holds $shift] [expr {$slews + $caps}] $antennas]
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

# The router reaches a pin off the routing grid (the SRAM pins and the ports)
# through a stub that ends in an extended point and turns by a wrong-way jog on
# the same layer. When a later session rips up such a wire, to clear the way
# for a new one beside it, the router merges the stub and the jog into one
# slanted segment and stops (DRT-1010). Rerouting the nets on those pins only
# moved the fault to their neighbours in the pin row, and rerouting all 3,750 of
# them through the full channels left 650,000 markers after the first pass, so
# a round routes every signal net again on the kept guides.
proc clear_signal_wires {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}

# Only new and resized cells move; the rest are locked for the legalizer and
# placed again after it. A resized fixed flop moves and is fixed again.
proc place_repaired {masters} {
  global spares
  set locked {}
  set fixed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set unchanged [expr {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]}]
    if {$status eq "PLACED" && $unchanged} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {$status eq "FIRM" && !$unchanged} {
      $inst setPlacementStatus PLACED
      lappend fixed $inst
    }
  }
  # hold buffers at the register rows of the SRAM pins found no site within
  # 100 um (DPL-0036 on route-5), so they may go as far as legalization does
  legalize_outside_corridor -max_displacement {300 150}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $fixed {
    $inst setPlacementStatus FIRM
  }
  foreach spare $spares {
    [sta::sta_to_db_inst $spare] setPlacementStatus FIRM
  }
  puts "eco: [llength $locked] cells locked, [llength $fixed] fixed cells moved"
}

proc route_changes {name} {
  global build
  detailed_route -output_drc $build/${name}_drc.rpt -droute_end_iter 20 -verbose 1
  set ::route_markers [regexp -all -line {^violation type} [read_file $build/${name}_drc.rpt]]
}

# The full route of a round moves clock wires too: on route-3, fast hold went
# from +0.05 ns at repair to -0.178 ns once routed (runs/eco-1.rst), so hold is
# repaired with a quarter nanosecond in hand.
set hold_margin 0.25

proc eco_round {round} {
  global block build
  set start [clock seconds]

  # fill out of the way
  foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set before [net_signatures]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Repair on the extracted parasitics. Placement estimates for the new nets
  # stop repair inside an incremental route (EST-0104), so those nets have no
  # wire until the next round's extraction.
  global_route -start_incremental
  upsize_capacitance_violators "eco $round" $build/eco_${round}_capacitance.rpt
  hold_round_path
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap,buffer"
  # chained rebuffers stay: removing them inside the incremental route stopped
  # with GRT-0703 (route-5)

  # Hold repair buffers the scan inputs of spare flops too, which are then free
  # for it; a spare that it resizes gets its own master back.
  global spares spare_nets
  unset_dont_touch $spares
  unset_dont_touch $spare_nets
  repair_timing -hold -hold_margin $::hold_margin
  shift_hold {repair_timing -hold -hold_margin $::hold_margin}
  set_dont_touch $spares
  set_dont_touch $spare_nets
  set restored 0
  foreach spare $spares {
    set inst [sta::sta_to_db_inst $spare]
    set master [dict get $masters [$inst getName]]
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr restored
    }
  }
  puts "eco $round: $restored spares restored"
  release_round_path
  place_repaired $masters

  # nets whose pins changed or moved
  set touched 0
  set after [net_signatures]
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      incr touched
    }
  }
  global_route -end_incremental
  set ::rerouted [clear_signal_wires]
  puts "eco $round: $touched nets changed, $::rerouted routed again"
  if {[info exists ::env(ECO_KEEP)]} {
    write_db $build/eco_${round}_repaired.odb
  }
  route_changes eco_$round

  # Rerouted long nets can break the antenna rule again, so diodes go in and
  # the router runs again until the check is clean. That route is incremental
  # and can meet DRT-1010 near the SRAM pins: the pass's diodes then come out.
  for {set pass 1} {$pass <= 3 && [check_antennas] > 0} {incr pass} {
    set cells [dict create]
    foreach inst [$block getInsts] {
      dict set cells [$inst getName] 1
    }
    # a diode on a spare's net would stop on its dont_touch (ODB-0373, route-5)
    unset_dont_touch $spare_nets
    repair_antennas -diode_only -iterations 1
    set_dont_touch $spare_nets
    if {[catch {route_changes eco_${round}_antenna_$pass} message]} {
      set removed 0
      foreach inst [$block getInsts] {
        if {![dict exists $cells [$inst getName]]} {
          odb::dbInst_destroy $inst
          incr removed
        }
      }
      puts "eco $round: antenna pass $pass stopped ($message), $removed diodes taken out"
      break
    }
  }
  filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
  global_connect
  set ::round_seconds [expr {[clock seconds] - $start}]
}

file delete $build/eco_rounds.txt
extract_corners eco_0
set last [figures 0]

# Rounds while they gain: worst setup or hold better by 5 ps, or fewer
# electrical or antenna misses. Each round routes every signal net again (about
# 30 minutes on 14 threads), so make runs one unless ECO_ROUNDS asks for more.
set rounds 1
if {[info exists ::env(ECO_ROUNDS)]} {
  set rounds $::env(ECO_ROUNDS)
}
for {set round 1} {$round <= $rounds} {incr round} {
  lassign $last setup tns hold electrical antennas
  if {$setup >= 0 && $hold >= 0 && $electrical == 0 && $antennas == 0} {
    break
  }
  eco_round $round
  # saved before extraction: a database written after it loses the router's
  # patches (7,891 Metal2 minimum-area markers at sign-off of route-7)
  save_stage eco
  set saved 1
  extract_corners eco_$round
  set now [figures $round]
  lassign $now new_setup new_tns new_hold new_electrical new_antennas
  set gained [expr {$new_setup > $setup + 0.005 || $new_hold > $hold + 0.005 || $new_electrical < $electrical || $new_antennas < $antennas}]
  set last $now
  if {!$gained} {
    break
  }
}
if {![info exists saved]} {
  save_stage eco
}

# reports on the last extraction
report_read_nets $build/eco_read_nets.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/eco_electrical.rpt
report_checks -path_delay max -path_group clk -group_path_count 20 -endpoint_path_count 1 -format end > $build/eco_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 -format full_clock_expanded > $build/eco_timing.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $build/eco_hold.rpt
report_design_area
