source [file join [file dirname [info script]] setup.tcl]

# The optimization stage's own extraction of this database is read rather than
# made again: an extraction in this session rewrites the wires that the router
# then reads, and on route-9's touch stage the router stopped on wires at the
# SRAM pins all over the block (DRT-1010).
set post_route_input optimize
set post_route_parasitics {read optimize_1}
source $root/flow/post_route.tcl
source $root/flow/wires.tcl

file delete $build/eco_figures.txt
figures eco before

# Hold is repaired after the last full route, on parasitics that time as
# sign-off does (route-9's final database read within 1.1 ps of sign-off's hold
# at every corner). The margin covers what this stage's own route changes: the
# new cells' nets, which repair times without wire, and the clock leaves of
# fixed flops that move beside a resized one.
set hold_margin 0.02
hold_endpoint_groups eco before $hold_margin

set masters [cell_masters]
set before [net_signatures]
lassign [hold_cells] hold_count hold_area
remove_fill
global_route -start_incremental

# Capacitance past nine tenths of the limit, and port buffers and corridor
# repeaters past two thirds. A port buffer that is sized here is routed again
# beside the other bus nets, which took the load of an unchanged neighbour from
# 0.227 to 0.304 pF on the first run of this stage (input21226).
set resized [upsize_for_load eco $build/eco_capacitance.rpt 0.27 0.2]

# The next drive strength of a cell's own kind in the kit, or nothing.
proc next_size {master} {
  if {![regexp {^(sg13g2_.+)_([0-9]+)$} $master match kind size]} {
    return ""
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet */${kind}_*] {
    set name [get_name $cell]
    if {[regexp "^${kind}_(\[0-9\]+)\$" $name match other] && $other > $size && [lsearch $::dont_use $name] < 0} {
      lappend sizes $other
    }
  }
  if {$sizes eq {}} {
    return ""
  }
  return ${kind}_[lindex [lsort -integer $sizes] 0]
}

# Slew misses with their limits, read from the timer's table strictly, and SRAM
# input pins within 3% of their limit: the kit's SRAM Liberty allows 0.5952 ns
# at the slow corner. With a tenth in hand route-9's touch stage sized 28
# register flops in the full rows at the SRAM pins, and 9 of them found no site
# (DPL-0036).
proc slew_rows {report} {
  report_check_types -max_slew -violators > $report
  set count [sta::max_slew_violation_count]
  set rows [dict create]
  foreach line [split [read_file $report] \n] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)\s*$} $line match pin limit slew slack]} {
      dict set rows $pin $limit
    } elseif {![regexp {^\s*$|^max slew|^Pin\s+Limit|^-+$} $line]} {
      error "slew report: unread line '$line' in $report"
    }
  }
  if {[dict size $rows] != $count} {
    error "slew report: [dict size $rows] pins read from $report, the timer counts $count"
  }
  set near 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    set name [get_full_name $pin]
    if {$slew > 0.97 * 0.5952 && ![dict exists $rows $name]} {
      dict set rows $name 0.5952
      incr near
      puts [format "eco: %s at %.3f ns" $name $slew]
    }
  }
  puts "eco: $count slew misses, $near SRAM pins near their limit"
  return $rows
}

# The driver of every pin in the table takes the next size of its own cell
# until the pin's slew is under 85% of its limit. One size was not enough for
# the wire buffers that the optimization's repair_design left 880 um from the
# coefficient SRAM's pins (A_DIN[10] at 1.71 ns, 0.88 ns as sg13g2_buf_2). A
# sized driver's net is routed again, and longer: on the first release run of
# 1.1, wire25062 stopped at sg13g2_buf_2 with delay lines 0 and 1's A_ADDR[0]
# at 95% of 0.5952 ns, and read 0.616 ns (103%) on the stage's own extraction
# after its route, so the target leaves 15% for that.
set slew_target 0.85
set targets [dict create]
dict for {pin_name limit} [slew_rows $build/eco_slew.rpt] {
  set pin [find_pin $pin_name]
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    dict lappend targets [get_full_name [get_cells -of_objects $driver]] [list $pin $limit]
  }
}
dict for {name pins} $targets {
  if {[string match spare_* $name]} {
    error "eco: the slew driver $name is a spare"
  }
  set inst [get_cells $name]
  set original [get_property $inst ref_name]
  while {1} {
    set worst 0.0
    foreach entry $pins {
      lassign $entry pin limit
      set worst [expr {max($worst, [get_property $pin slew_max] / $limit)}]
    }
    set master [get_property $inst ref_name]
    set next [next_size $master]
    if {$worst < $slew_target || $next eq ""} {
      break
    }
    replace_cell $inst [lindex [get_lib_cells */$next] 0]
  }
  if {$master ne $original} {
    incr resized
  }
  puts [format "eco: %s %s to %s for slew, %.0f%% of the limit" $name $original $master [expr {100 * $worst}]]
}
puts "eco: $resized cells sized for capacitance and slew"

# Setup by sizing and pin swaps only: rebuffering reads the nets' trees from
# the global route, which a full route leaves incomplete on some nets
# (RSZ-0074 on route-9's fix stage). The pass-through flops keep their size.
hold_round_path
set pass_through [get_cells -quiet -filter "ref_name =~ sg13g2_sdfrbpq_*" u_tx_stage.*]
set_dont_touch $pass_through
repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap"
unset_dont_touch $pass_through

# Hold in func mode, then with the register port crossings of shift mode.
# Hold repair buffers the scan inputs of spare flops too, which are then free
# for it; a spare that it resizes gets its own master back.
unset_dont_touch $spares
unset_dont_touch $spare_nets
repair_timing -hold -hold_margin $hold_margin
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
puts "eco: $restored spares restored"
release_round_path
lassign [hold_cells] count area
puts [format "eco: %d hold cells inserted (%.0f um2)" [expr {$count - $hold_count}] [expr {$area - $hold_area}]]

legalize_changes eco $masters {300 150}

# wires of the nets whose pins changed or moved, and of any wire that the
# router cannot read back (DRT-1010)
set after [net_signatures]
set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name] || ![orthogonal $wire]} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1 && [dict exists $before [$net getName]]} {
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
puts "eco: $rerouted nets routed again, the new nets besides"
set markers [route_detailed eco_drc]
set markers [antenna_passes eco $markers]

# A net that the diode passes leave over the ratio gets diodes under its route,
# at a quarter, a half and three quarters of the way from each gate over the
# ratio to the driver, and is routed again. On the second release run of 1.1
# the 1,000 um Metal2 run of net23687 (the bus into u_tx_stage.tx_out[135]_reg)
# reached its driver only through Metal3, so at Metal2 it held the flop's gate
# alone (ratio 893 against 200). Ten diode passes placed eleven diodes 50 to
# 90 um south of the flop, where the full column of pass-through flops left
# room, and the router joined them through Metal3 to Metal5, which the rule
# counts only above Metal2. The jumper pass inserts nothing on a detailed route.
# The new route of such a net can push a neighbour over the ratio (net24862
# on the third run), so the diode passes follow each round, up to three rounds.
proc antenna_nets {report} {
  set nets {}
  if {[check_antennas -report_file $report] > 0} {
    foreach line [split [read_file $report] \n] {
      if {[regexp {^Net: (\S+)} $line match name]} {
        lappend nets $name
      }
    }
    if {[llength $nets] == 0} {
      error "eco: check_antennas counts nets over the ratio, but $report names none"
    }
  }
  return $nets
}

proc wire_diodes {left_nets round} {
  global build
  set block [ord::get_db_block]
  remove_fill
  global_route -start_incremental
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set wire_diodes {}
  foreach name $left_nets {
    set net [$block findNet $name]
    set driver ""
    set gates {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        lappend gates $iterm
      }
    }
    if {$driver eq ""} {
      error "eco: antenna net $name has no driving cell"
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach gate $gates {
      lassign [$gate getAvgXY] found gate_x gate_y
      foreach share {0.25 0.5 0.75} {
        set inst [odb::dbInst_create $block $diode wire_diode_${round}_[llength $wire_diodes]]
        [$inst findITerm A] connect $net
        $inst setLocation [expr {int($gate_x + $share * ($driver_x - $gate_x))}] [expr {int($gate_y + $share * ($driver_y - $gate_y))}]
        $inst setPlacementStatus PLACED
        lappend wire_diodes $inst
      }
    }
    odb::dbWire_destroy [$net getWire]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $wire_diodes $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {100 20}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  global_route -end_incremental -congestion_report_file $build/eco_wire_diodes_congestion_$round.rpt
  set markers [route_detailed eco_wire_diodes_$round]
  puts "eco: round $round, [llength $wire_diodes] diodes under the routes of [llength $left_nets] nets ([join $left_nets {, }])"
  return $markers
}

for {set round 1} {$round <= 3} {incr round} {
  set left_nets [antenna_nets $build/eco_antennas_left_$round.rpt]
  if {[llength $left_nets] == 0} {
    break
  }
  set markers [wire_diodes $left_nets $round]
  set markers [antenna_passes eco_wire_diodes_$round $markers]
}
puts "eco: [llength [antenna_nets $build/eco_antennas_left.rpt]] nets over the antenna ratio after the diodes under routes"
finish_placement eco
save_stage eco

extract_corners eco_1
figures eco after
hold_endpoint_groups eco after $hold_margin
set stream [open $build/eco_figures.txt a]
puts $stream "eco: $resized cells sized, $rerouted nets routed again, $markers route markers"
close $stream
stage_reports eco
