source [file join [file dirname [info script]] setup.tcl]

# The last misses after the post-route round are mended here, on its routed
# database: sizing, setup and hold repair, then every signal net routed again,
# the unchanged ones on the round's guides.
set post_route_input eco
source $root/flow/post_route.tcl

# The reserves stay the global-route stage's (0.3, 0.2, 0.1), as in the round.
# Route-8 took them down to 0.2, 0.1 and 0 here to get past GRT-0232, which
# came from this stage's order: it destroyed every signal wire before the
# incremental global route ended, so that route took all 62,690 nets for
# changed ones (route-9's first try stopped so again with the round's
# reserves). The round ends the incremental route first and then clears the
# wires, and so does this stage now.

proc figures {name} {
  set holds {}
  foreach corner {slow typ fast} {
    lappend holds [format %.3f [worst_slack $corner min]]
  }
  puts [format "fix %s: setup %.3f ns tns %.3f ns, hold slow/typ/fast %s ns, shift hold fast %.3f ns, slew %d cap %d" \
    $name [worst_slack slow max] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [join $holds /] \
    [shift_hold {worst_slack fast min}] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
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
# The post-route round sized port input buffers loaded past nine tenths of
# their limit, and its full route then took four others from under 0.27 pF to
# up to 0.32 pF (route-8). A full route can double a long net's load without
# changing its length or layers, from the wires it lays beside it: the tx_in
# net of input21141 went from 0.166 to 0.321 pF on route-8, and that of
# input21037 from 0.154 to 0.311 pF on route-9, both about 1.1 mm. Here every
# buffer or inverter loaded past 0.2 pF for each unit of drive, two thirds of
# its limit, takes the next size; port buffers and repeaters of the corridor
# only past 0.24 pF, which keeps the corridor's changes few (route-8 upsized 94
# of them here at 0.2). The touch stage sizes what this stage's route leaves.
proc upsize_for_route {stage report} {
  set corridor_box [[corridor_blockage] getBBox]
  set_max_capacitance 0.2 [current_design]
  report_check_types -max_capacitance -violators > $report
  set count [sta::max_capacitance_violation_count]
  set_max_capacitance 1000 [current_design]
  set resized 0
  set rows 0
  foreach line [split [read_file $report] \n] {
    if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)\s*$} $line match pin_name limit load slack]} {
      if {[regexp {^\s*$|^max capacitance|^Pin\s+Limit|^-+$} $line]} {
        continue
      }
      error "capacitance report: unread line '$line' in $report"
    }
    incr rows
    if {[llength [get_ports -quiet $pin_name]] == 1} {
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
    if {![regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master match kind size] || $size >= 16} {
      continue
    }
    set db_inst [sta::sta_to_db_inst $inst]
    set threshold 0.2
    if {[[$db_inst getBBox] xMax] > [$corridor_box xMin] && [corridor_repeater $db_inst]} {
      set threshold 0.24
    }
    if {$load <= $threshold * $size} {
      continue
    }
    set next [dict get {1 2 2 4 4 8 8 16} $size]
    replace_cell $inst [lindex [get_lib_cells */sg13g2_${kind}_$next] 0]
    puts "$stage: [get_full_name $inst] $master to sg13g2_${kind}_$next, $load pF"
    incr resized
  }
  if {$rows != $count} {
    error "capacitance report: $rows pins read from $report, the timer counts $count"
  }
  puts "$stage: $resized buffers and inverters upsized for their load"
}
upsize_for_route fix $build/fix_capacitance.rpt

# No repair_design here: the round ran it on the extracted parasitics and left
# no slew miss, and on the round's database it finds 12 fanout misses that are
# its antenna diodes, which the kit's Liberty counts as loads against its
# default fanout of 8 and sign-off does not (route-8: place10327 at 12 here, 8
# at sign-off, where no pin is over the limit). Route-8's fanout repair put an
# sg13g2_buf_1 on the 770 um enable net of the third delay line, whose A_WEN
# and A_MEN then saw 1.33 ns of slew against 0.6 ns.
#
# Setup is repaired with half a nanosecond in hand, which the full route can
# take: on route-8 macro_men[0] met by 0.405 ns in the round, through _64516_,
# an sg13g2_nand3_1 at 2.09 ns of slew, and missed by 0.128 ns after the
# route, at 2.46 ns. 15 endpoints were under 0.5 ns after the round. Sizing
# and pin swaps only: rebuffering reads the nets' trees from the global route,
# which the round's full route left incomplete on some nets (RSZ-0074 on
# _27652_, route-9's second try).
# The pass-through flops keep their size: the legalization below fixes them
# where they stand before it runs, so that the corridor's clearing never
# moves them.
set pass_through [get_cells -quiet -filter "ref_name =~ sg13g2_sdfrbpq_*" u_tx_stage.*]
set_dont_touch $pass_through
repair_timing -setup -setup_margin 0.5 -sequence "sizeup,swap"
unset_dont_touch $pass_through
unset_dont_touch $spare_nets
repair_timing -hold -hold_margin 0.05
shift_hold {repair_timing -hold -hold_margin 0.05}
set_dont_touch $spare_nets

# New and resized cells legalized around the rest. A resized fixed flop (the
# register rows at the SRAM pins are FIRM) moves with them and is fixed again,
# as in the round: route-9's third try left two overlaps at check_placement
# after setup repair had sized up seven cells and the stage had kept the FIRM
# ones where they stood.
set locked {}
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  set unchanged [expr {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]}]
  if {$status eq "PLACED" && $unchanged} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {$status eq "FIRM" && !$unchanged && [dict exists $before $name]} {
    $inst setPlacementStatus PLACED
    lappend fixed $inst
  }
}
puts "fix: [llength $fixed] resized fixed cells legalized"
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
# Port buffers and repeaters of the bus stand in the corridor, and a resized
# one there finds no site with the corridor blocked (DPL-0036 on 36 upsized
# input buffers, route-8). They are legalized first, alone, with the corridor
# open, and held while the rest is legalized with it blocked.
set corridor_box [[corridor_blockage] getBBox]
set inside {}
set outside {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[[$inst getBBox] xMax] > [$corridor_box xMin] && [corridor_repeater $inst]} {
    lappend inside $inst
  } else {
    lappend outside $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {100 50}
foreach inst $outside {
  $inst setPlacementStatus PLACED
}
foreach inst $inside {
  $inst setPlacementStatus LOCKED
}
puts "fix: [llength $inside] corridor repeaters legalized with the corridor open"
legalize_outside_corridor -max_displacement {100 50}
foreach inst [concat $locked $inside] {
  $inst setPlacementStatus PLACED
}
foreach inst $fixed {
  $inst setPlacementStatus FIRM
}

# Every signal net is routed again: an incremental route of the nets that
# change here rips up stubs at the SRAM pins and ports that the router cannot
# read back (DRT-1010, as in runs/eco-1.rst). On route-7 this full route also
# restored the router's patches that the post-route stage's database had lost
# (7,891 Metal2 minimum-area markers), which that stage no longer loses. The
# incremental global route ends first, on the changed nets alone, and the
# other nets keep the round's guides.
global_route -end_incremental -congestion_report_file $build/fix_congestion.rpt
set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "fix: $rerouted nets routed again"
detailed_route -output_drc $build/fix_drc.rpt -droute_end_iter 20 -verbose 1
set markers [regexp -all -line {^violation type} [read_file $build/fix_drc.rpt]]
puts "fix: $markers route markers"

# Diodes and routes again; route-7's three passes took the full route's 75
# nets to one (ratio 273.5), so up to five run, the later ones with margin.
# Nets that repair left dont_touch beyond the spares' own list (fit_start, whose
# spare scan input hold repair had buffered, stopped the first pass of route-8
# with ODB-0373) are released for the diodes and held again after them.
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
}
puts "fix: [llength $held_nets] dont_touch nets released for antenna repair"
set markers [antenna_passes fix $markers]
foreach net $held_nets {
  $net setDoNotTouch 1
}
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
if {[catch {check_placement -verbose} message]} {
  write_db $build/fix_failed.odb
  error "fix: $message; the database is kept as fix_failed.odb"
}
save_stage fix

extract_corners fix_1
figures after
puts "fix: [check_antennas] antenna nets, $markers route markers"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/fix_electrical.rpt
report_checks -path_delay max -path_group clk -group_path_count 20 -endpoint_path_count 1 -format end > $build/fix_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $build/fix_hold.rpt
