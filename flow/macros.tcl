set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# Facing pairs share a channel of rows for their port registers, so the pin
# edges keep only a narrow halo and the pins of the lower macro face up. A bank
# channel carries the buses of four banks out past the second column, which
# takes about 340 tracks, so it is wider than a delay-line channel.
set line_gap 80.0
set bank_gap 130.0
set pair_spacing 40.0
set pin_halo 10.0
set edge_halo 40.0

# The stacks stop short of the north and south core edges by a narrow halo and
# a band of rows, so that spare clusters there reach the far edges of the end
# macros.
set edge_rows [expr {$pin_halo + 6 * $row_height}]

proc place_pair_stack {insts x bottom pair_gap} {
  global pair_spacing dbu
  set y $bottom
  foreach {lower upper} $insts {
    set height [expr {[[$lower getMaster] getHeight] / double($dbu)}]
    place_macro -macro_name [$lower getName] -location [list $x $y] -orientation MX
    set y [expr {$y + $height + $pair_gap}]
    place_macro -macro_name [$upper getName] -location [list $x $y] -orientation R0
    set y [expr {$y + $height + $pair_spacing}]
  }
  return [expr {$y - $pair_spacing}]
}

proc stack_height {insts pair_gap} {
  global pair_spacing dbu
  set height 0.0
  foreach inst $insts {
    set height [expr {$height + [[$inst getMaster] getHeight] / double($dbu)}]
  }
  set pairs [expr {[llength $insts] / 2}]
  return [expr {$height + $pairs * $pair_gap + ($pairs - 1) * $pair_spacing}]
}

# delay lines on the west edge from the south corner, chains 0 and 1 in the lower pair
set delay_lines [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist]
set delay_top [place_pair_stack $delay_lines $core_left [expr {$core_bottom + $edge_rows}] $line_gap]

# banks along the north edge, tone and mirror of one chain facing each other
set banks [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_bottom [expr {$core_top - $edge_rows - [stack_height [lrange $banks 0 3] $bank_gap]}]
place_pair_stack [lrange $banks 0 3] $core_left $bank_bottom $bank_gap
place_pair_stack [lrange $banks 4 7] [expr {$core_left + $bank_width + $edge_halo}] $bank_bottom $bank_gap

# coefficient store in the band between, pins up towards the fit unit
set coefficients [lindex [macros_of RM_IHPSG13_1P_256x16_c2_bm_bist] 0]
place_macro -macro_name [$coefficients getName] -location [list $core_left [expr {$delay_top + $edge_halo}]] -orientation MX

# halos as hard blockages, narrow on the pin edge
proc blockage {x1 y1 x2 y2} {
  global block dbu core_left core_bottom core_right core_top
  set x1 [expr {max($x1, $core_left)}]
  set y1 [expr {max($y1, $core_bottom)}]
  set x2 [expr {min($x2, $core_right)}]
  set y2 [expr {min($y2, $core_top)}]
  if {$x2 > $x1 && $y2 > $y1} {
    odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  }
}

foreach inst [concat $delay_lines $banks [list $coefficients]] {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  set south $edge_halo
  set north $edge_halo
  if {[$inst getOrient] eq "MX"} {
    set north $pin_halo
  } else {
    set south $pin_halo
  }

  # A back edge that faces another macro's back edge also keeps only the narrow
  # halo, so the gap between the pairs holds rows for spare clusters.
  foreach other [concat $delay_lines $banks [list $coefficients]] {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} {
      continue
    }
    if {[$other_box yMin] >= [$box yMax] && [$other_box yMin] - [$box yMax] <= $pair_spacing * $dbu} {
      set north $pin_halo
    }
    if {[$other_box yMax] <= [$box yMin] && [$box yMin] - [$other_box yMax] <= $pair_spacing * $dbu} {
      set south $pin_halo
    }
  }
  if {$y1 - $core_bottom <= $edge_rows + 0.01} {
    set south $pin_halo
  }
  if {$core_top - $y2 <= $edge_rows + 0.01} {
    set north $pin_halo
  }
  blockage [expr {$x1 - $edge_halo}] [expr {$y1 - $south}] [expr {$x2 + $edge_halo}] [expr {$y2 + $north}]
  $inst setPlacementStatus FIRM
}

# The rows between stacked macros are dead ends for routing, since no signal
# layer crosses a macro upright. Global placement keeps its logic out of them,
# so that they hold only the port registers, spares and later buffers.
set macro_list [concat $delay_lines $banks [list $coefficients]]
foreach lower $macro_list {
  set low [$lower getBBox]
  foreach upper $macro_list {
    set high [$upper getBBox]
    set gap [expr {([$high yMin] - [$low yMax]) / double($dbu)}]
    if {$gap <= 0 || $gap > $bank_gap || [$high xMax] <= [$low xMin] || [$high xMin] >= [$low xMax]} {
      continue
    }
    set left [expr {min([$low xMin], [$high xMin]) / double($dbu) - $edge_halo}]
    set right [expr {max([$low xMax], [$high xMax]) / double($dbu) + $edge_halo}]
    blockage $left [expr {[$low yMax] / double($dbu) + $pin_halo}] $right [expr {[$high yMin] / double($dbu) - $pin_halo}]
  }
  set box [$lower getBBox]
  set left [expr {[$box xMin] / double($dbu) - $edge_halo}]
  set right [expr {[$box xMax] / double($dbu) + $edge_halo}]
  if {[$box yMin] / double($dbu) - $core_bottom <= $edge_rows + 0.01} {
    blockage $left $core_bottom $right [expr {[$box yMin] / double($dbu) - $pin_halo}]
  }
  if {$core_top - [$box yMax] / double($dbu) <= $edge_rows + 0.01} {
    blockage $left [expr {[$box yMax] / double($dbu) + $pin_halo}] $right $core_top
  }
}

# The bank stacks' back edges face south, and no signal layer crosses a macro
# upright, so a net from logic south of the stacks to a bank's port registers
# runs east round them and back west along the channel. On route-5 global
# placement put bank control south of bank 0, and the net to macro_ren[1]
# detoured with 483 fF and 7.1 ns of slew, -3.80 ns at global route where
# placement estimates read the path met. With the band under the stacks blocked
# (groute-6), the same logic went into the bay above the delay lines east of
# the coefficient store, and macro_men[0] read -1.77 ns the same way. Both keep
# logic out of global placement, like the channels, so that it stands east of
# the stacks at the channel mouths, and take only the coefficient store's port
# registers, spares and later buffers.
set bank_south [tcl::mathfunc::min {*}[lmap bank $banks {expr {[[$bank getBBox] yMin] / double($dbu)}}]]
set bank_east [tcl::mathfunc::max {*}[lmap bank $banks {expr {[[$bank getBBox] xMax] / double($dbu)}}]]
set store_box [$coefficients getBBox]
set store_north [expr {[$store_box yMax] / double($dbu)}]
set line_north [expr {[[[lindex $delay_lines end] getBBox] yMax] / double($dbu)}]
blockage $core_left [expr {$store_north + $pin_halo}] [expr {$bank_east + $edge_halo}] [expr {$bank_south - $edge_halo}]
blockage [expr {[$store_box xMax] / double($dbu) + $edge_halo}] [expr {$line_north + $edge_halo}] [expr {$bank_east + $edge_halo}] [expr {$store_north + $pin_halo}]
puts [format "macros: logic kept out south of the banks from %.1f to %.1f um, west of %.1f um" \
  [expr {$line_north + $edge_halo}] [expr {$bank_south - $edge_halo}] [expr {$bank_east + $edge_halo}]]

# No row under a macro or within its pin halo, so that no rail or rail via
# stack lies over a macro or beside its pins (route-2). Rows are cut before any
# cell is placed, since a row that holds one is not cut.
cut_rows -halo_width_x $pin_halo -halo_width_y $pin_halo

# Pass-through corridor on the east edge. Its register stands at half height,
# so both halves of the bus see the same wire. The corridor is blocked for
# global placement, and placement turns it soft for the repeaters.
set corridor_width 150.0
set corridor_left [expr {$core_right - $corridor_width}]
set tx_flops {}
foreach inst [$block getInsts] {
  if {[string match u_tx_stage.* [$inst getName]]} {
    lappend tx_flops [list [$inst getName] $inst]
  }
}
set tx_flops [lsort -dictionary -index 0 $tx_flops]
set flop_width [expr {[[[lindex $tx_flops 0 1] getMaster] getWidth] / double($dbu)}]
set columns [expr {int(floor($corridor_width / $flop_width))}]
set band_rows [expr {int(ceil([llength $tx_flops] / double($columns)))}]
set band_bottom [expr {$core_bottom + floor(($core_height - $band_rows * $row_height) / 2.0 / $row_height) * $row_height}]
set band_top [expr {$band_bottom + $band_rows * $row_height}]
set column_left [expr {$core_right - $columns * $flop_width}]
for {set bit 0} {$bit < [llength $tx_flops]} {incr bit} {
  set inst [lindex $tx_flops $bit 1]
  set x [expr {$column_left + ($bit / $band_rows) * $flop_width}]
  set y [expr {$band_bottom + ($bit % $band_rows) * $row_height}]
  set row [expr {round(($y - $core_bottom) / $row_height)}]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}
blockage $corridor_left $core_bottom $core_right $core_top
puts [format "macros: %d delay lines, %d banks, corridor %.1f um, %d pass-through flops in %d rows" \
  [llength $delay_lines] [llength $banks] $corridor_width [llength $tx_flops] $band_rows]

# Each SRAM pin that meets a single register gets that register in the channel
# row next to it, because the macro drives at most 64 fF, its clock-to-output
# leaves little of the period and its setup takes half of it. Rows fill from
# the pin edge out.
set read_registers 0
foreach inst [concat $delay_lines $banks [list $coefficients]] {
  set box [$inst getBBox]
  set macro_left [expr {[$box xMin] / double($dbu)}]
  set macro_right [expr {[$box xMax] / double($dbu)}]
  if {[$inst getOrient] eq "MX"} {
    set first_row [expr {int(ceil(([$box yMax] / double($dbu) + $pin_halo - $core_bottom) / $row_height))}]
    set row_step 1
  } else {
    set first_row [expr {int(floor(([$box yMin] / double($dbu) - $pin_halo - $core_bottom) / $row_height)) - 1}]
    set row_step -1
  }
  set registers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set others {}
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend others $other
      }
    }
    if {[llength $others] != 1 || [llength [$net getBTerms]] != 0} {
      continue
    }
    set flop [[lindex $others 0] getInst]
    if {![string match sg13g2_*df* [[$flop getMaster] getName]] || [$flop getPlacementStatus] eq "FIRM"} {
      continue
    }
    set pin_box [$iterm getBBox]
    lappend registers [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] $flop [$iterm isOutputSignal]]
  }
  # rows of registers in pin order, read registers nearest the macro, each row
  # packed round the mean of its pins
  set registers [lsort -integer -decreasing -index 2 [lsort -real -index 0 $registers]]
  set widest 0.0
  foreach entry $registers {
    set widest [expr {max($widest, [[[lindex $entry 1] getMaster] getWidth] / double($dbu))}]
  }
  set per_row [expr {int(floor(($macro_right - $macro_left) / $widest))}]
  for {set first 0; set level 0} {$first < [llength $registers]} {incr first $per_row; incr level} {
    set group [lrange $registers $first [expr {$first + $per_row - 1}]]
    set total 0.0
    set pins 0.0
    foreach entry $group {
      set total [expr {$total + [[[lindex $entry 1] getMaster] getWidth] / double($dbu)}]
      set pins [expr {$pins + [lindex $entry 0]}]
    }
    set x [expr {min(max($pins / [llength $group] - $total / 2.0, $macro_left), $macro_right - $total)}]
    set x [expr {$core_left + ceil(($x - $core_left) / $site_width - 1e-6) * $site_width}]
    set row [expr {$first_row + $row_step * $level}]
    foreach entry $group {
      set flop [lindex $entry 1]
      $flop setOrient [expr {$row % 2 ? "MX" : "R0"}]
      $flop setLocation [expr {round($x * $dbu)}] [expr {round(($core_bottom + $row * $row_height) * $dbu)}]
      $flop setPlacementStatus FIRM
      set x [expr {$x + [[$flop getMaster] getWidth] / double($dbu)}]
      incr read_registers
    }
  }
}
puts "macros: $read_registers registers placed at their pins"
