source [file join [file dirname [info script]] setup.tcl]

# The last electrical misses after the fix stage, mended on its routed
# database by sizing alone: each driver takes the next size of its own cell,
# only the sized cells move, and only the nets whose pins changed or moved are
# routed again, as the respin routes its nets. On route-9 the fix stage left
# one port buffer of tx_in at 310.9 fF (limit 300 fF) and one SRAM data pin at
# 0.604 ns of slew (limit 0.595 ns) at sign-off; its own full route had moved
# both, and a second full route would move others.
set post_route_input fix
source $root/flow/post_route.tcl
source $root/flow/wires.tcl

proc touch_figures {name} {
  set holds {}
  foreach corner {slow typ fast} {
    lappend holds [format %.3f [worst_slack $corner min]]
  }
  set line [format "touch %s: setup %.3f ns, hold slow/typ/fast %s ns, shift hold fast %.3f ns, slew %d cap %d" \
    $name [worst_slack slow max] [join $holds /] [shift_hold {worst_slack fast min}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $line
  return $line
}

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

# Slew misses, read from the timer's table strictly (a line that is neither
# a row nor part of its frame stops the stage, and so does a count that
# differs from the timer's own), and SRAM input pins within 3% of their
# limit: the kit's SRAM Liberty allows 0.5952 ns at the slow corner, and the
# slow corner's slew is the largest. Nets that this stage does not route again
# keep their slew, so the margin is small; with a tenth it sized 28 register
# flops in the full rows at the SRAM pins, and 9 of them found no site
# (DPL-0036, route-9's first try of this stage).
proc slew_rows {report} {
  report_check_types -max_slew -violators > $report
  set count [sta::max_slew_violation_count]
  set rows {}
  foreach line [split [read_file $report] \n] {
    if {[regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)\s*$} $line match pin limit slew slack]} {
      if {[lsearch -exact $rows $pin] < 0} {
        lappend rows $pin
      }
    } elseif {![regexp {^\s*$|^max slew|^Pin\s+Limit|^-+$} $line]} {
      error "slew report: unread line '$line' in $report"
    }
  }
  if {[llength $rows] != $count} {
    error "slew report: [llength $rows] pins read from $report, the timer counts $count"
  }
  set near 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    set name [get_full_name $pin]
    if {$slew > 0.97 * 0.5952 && [lsearch -exact $rows $name] < 0} {
      lappend rows $name
      incr near
      puts [format "touch: %s at %.3f ns" $name $slew]
    }
  }
  puts "touch: $count slew misses, $near SRAM pins near their limit"
  return $rows
}

proc find_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $pin] != 1} {
    error "touch: no pin $name"
  }
  return $pin
}

# The fix stage's own extraction of this database, read rather than made
# again: an extraction in this session rewrites the wires that the router then
# reads, and on route-9's second try of this stage the router stopped on
# wires at the SRAM pins all over the block (DRT-1010), where the respin, which
# does not extract before it routes, reads the same wires.
foreach corner {slow typ fast} {
  read_spef -corner $corner $build/fix_1_$corner.spef
}
set before_line [touch_figures before]

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
    }
    dict set before_nets [$net getName] [lsort $pins]
  }
}

global_route -start_incremental

# Capacitance: buffers and inverters past nine tenths of their limit, as in
# the round. Slew: the driver of every pin in the table takes its next size.
set resized [upsize_capacitance_violators touch $build/touch_capacitance.rpt]
set drivers {}
foreach pin_name [slew_rows $build/touch_slew.rpt] {
  set pin [find_pin $pin_name]
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [get_cells -of_objects $driver]
    if {[lsearch -exact $drivers [get_full_name $inst]] < 0} {
      lappend drivers [get_full_name $inst]
    }
  }
}
foreach name $drivers {
  set inst [get_cells $name]
  set master [get_property $inst ref_name]
  if {[string match spare_* $name]} {
    error "touch: the slew driver $name is a spare"
  }
  set next [next_size $master]
  if {$next eq ""} {
    puts "touch: $name is the largest $master already"
    continue
  }
  replace_cell $inst [lindex [get_lib_cells */$next] 0]
  puts "touch: $name $master to $next for slew"
  incr resized
}
puts "touch: $resized cells sized"

# Only the sized cells move, and the neighbours of sized fixed cells, within
# 40 um and five rows: the sized flops stand in full register rows at the
# SRAM pins, whose fixed cells move with them and are fixed again (without
# them, 9 found no site: DPL-0036, route-9's first try of this stage; within
# 20 um and three rows, one found none on the fifth).
# Spares, the pass-through flops and the port buffers and repeaters in the
# corridor stay: on the third try a port buffer that moved beside an upsized
# one was routed again at 0.32 pF. (Buffers that serve spares west of the
# corridor move, since without them one flop found no site on the fourth.) Fill is taken out and placed again after.
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
set sized_boxes {}
foreach inst [$block getInsts] {
  if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "FIRM"} {
    set box [$inst getBBox]
    lappend sized_boxes [list [expr {[$box xMin] - 40000}] [expr {[$box yMin] - 18900}] [expr {[$box xMax] + 40000}] [expr {[$box yMax] + 18900}]]
  }
}
proc near_sized {inst} {
  set box [$inst getBBox]
  foreach window $::sized_boxes {
    lassign $window x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      return 1
    }
  }
  return 0
}
proc movable {inst} {
  set name [$inst getName]
  if {[dict get $::masters $name] ne [[$inst getMaster] getName]} {
    return 1
  }
  if {[[$inst getMaster] getType] ne "CORE" || [string match spare_* $name] || [string match u_tx_stage.* $name]} {
    return 0
  }
  return [expr {[near_sized $inst] && !([[$inst getBBox] xMax] > [$::corridor_box xMin] && [corridor_repeater $inst])}]
}
set corridor_box [[corridor_blockage] getBBox]
set held {}
set fixed {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  set movable [movable $inst]
  if {$status eq "PLACED" && !$movable} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  } elseif {$status eq "FIRM" && $movable} {
    $inst setPlacementStatus PLACED
    lappend fixed $inst
  }
}
puts "touch: [llength $fixed] fixed cells free to move"
detailed_placement -max_displacement {100 10}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $fixed {
  $inst setPlacementStatus FIRM
}

# wires of the nets whose pins changed or moved, and of any wire that the
# router cannot read back (DRT-1010)
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
  }
  set wire [$net getWire]
  set name [$net getName]
  if {$wire ne "NULL" && (![dict exists $before_nets $name] || [dict get $before_nets $name] ne [lsort $pins] || ![orthogonal $wire])} {
    odb::dbWire_destroy $wire
    lappend rerouted $name
  }
}
global_route -end_incremental
puts "touch: [llength $rerouted] nets routed again"
detailed_route -output_drc $build/touch_drc.rpt -droute_end_iter 20 -verbose 1
set markers [regexp -all -line {^violation type} [read_file $build/touch_drc.rpt]]
puts "touch: $markers route markers"

# diodes as in the fix stage, every dont_touch net released for them
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
}
set markers [antenna_passes touch $markers]
# A rerouted long net whose diodes do not take it under the ratio gets
# jumpers, as the respin does: on the third try the diodes took the tx_in net
# of input21037 from 984.7 to 206.1 on Metal3 and no further in five passes.
if {[check_antennas] > 0} {
  repair_antennas -jumper_only -iterations 3
  detailed_route -output_drc $build/touch_jumpers.rpt -droute_end_iter 20 -verbose 1
  set markers [regexp -all -line {^violation type} [read_file $build/touch_jumpers.rpt]]
  puts "touch: jumpers, $markers route markers"
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
if {[catch {check_placement -verbose} message]} {
  write_db $build/touch_failed.odb
  error "touch: $message; the database is kept as touch_failed.odb"
}
save_stage touch

extract_corners touch_1
set after_line [touch_figures after]
set antennas [check_antennas]
puts "touch: $antennas antenna nets, $markers route markers"
set stream [open $build/touch_figures.txt w]
puts $stream $before_line
puts $stream $after_line
puts $stream "touch: $resized cells sized, [llength $rerouted] nets routed again, $markers route markers, $antennas antenna nets"
close $stream
report_check_types -max_slew -max_capacitance -violators > $build/touch_electrical.rpt
report_checks -path_delay max -path_group clk -group_path_count 20 -endpoint_path_count 1 -format end > $build/touch_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $build/touch_hold.rpt
