set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spare_pitch 140.0
set clock_net [[$block findBTerm clk] getNet]

# cluster mix, flop row below and gate row above
set flop_row {
  flop_0 sg13g2_sdfrbpq_1 flop_1 sg13g2_sdfrbpq_1 tiehi_0 sg13g2_tiehi tielo_0 sg13g2_tielo
}
set gate_row {
  tielo_1 sg13g2_tielo inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1 inv_2 sg13g2_inv_2
  nand_0 sg13g2_nand2_1 nand_1 sg13g2_nand2_1 tielo_2 sg13g2_tielo nor_0 sg13g2_nor2_1
  nor_1 sg13g2_nor2_1 xor_0 sg13g2_xor2_1 tielo_3 sg13g2_tielo a21oi_0 sg13g2_a21oi_1
  a22oi_0 sg13g2_a22oi_1 mux_0 sg13g2_mux2_1 tielo_4 sg13g2_tielo buf_0 sg13g2_buf_2
}

proc row_width {cells} {
  set width 0
  foreach {name master} $cells {
    incr width [[[ord::get_db] findMaster $master] getWidth]
  }
  return $width
}
set cluster_width [expr {max([row_width $flop_row], [row_width $gate_row])}]

# Rows from south to north. Rows are cut round the macros, so the pieces of
# one row are joined and the gaps between them count as blocked.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] $row]
}
set row_count 0
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
  lassign $entry y left right row
  if {$row_count > 0 && $row_y([expr {$row_count - 1}]) == $y} {
    set last [expr {$row_count - 1}]
    lappend blocked($last) [list $row_right($last) $left]
    set row_right($last) $right
    continue
  }
  set row_y($row_count) $y
  set row_left($row_count) $left
  set row_right($row_count) $right
  set row_orient($row_count) [$row getOrient]
  set blocked($row_count) {}
  incr row_count
}
set row_height [expr {$row_y(1) - $row_y(0)}]
set site_width [[[lindex $rows 0 3] getSite] getWidth]

proc block_rows {x1 y1 x2 y2} {
  global row_y row_count row_height blocked free
  set first [expr {max(0, ($y1 - $row_y(0)) / $row_height)}]
  for {set i $first} {$i < $row_count && $row_y($i) < $y2} {incr i} {
    if {$row_y($i) + $row_height > $y1} {
      lappend blocked($i) [list $x1 $x2]
      unset -nocomplain free($i)
    }
  }
}

# macros, their halos and cells already fixed
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    block_rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# The corridor is a blockage too, soft or hard depending on the stage, and
# spare clusters belong there, so only the blockages around macros count.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft]} {
    continue
  }
  foreach inst [$block getInsts] {
    set macro [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$macro xMin] < [$box xMax] && [$box xMin] < [$macro xMax]
        && [$macro yMin] < [$box yMax] && [$box yMin] < [$macro yMax]} {
      block_rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      break
    }
  }
}

proc free_spans {i} {
  global row_left row_right blocked free
  if {![info exists free($i)]} {
    set spans {}
    set start $row_left($i)
    foreach interval [lsort -integer -index 0 $blocked($i)] {
      lassign $interval x1 x2
      if {$x1 > $start} {
        lappend spans [list $start $x1]
      }
      set start [expr {max($start, $x2)}]
    }
    if {$row_right($i) > $start} {
      lappend spans [list $start $row_right($i)]
    }
    set free($i) $spans
  }
  return $free($i)
}

# Finds the free place nearest to x y for a cluster over rows i and i + 1, and
# returns the lower row, the left edge and the distance moved.
proc nearest_place {x y} {
  global row_y row_count row_height row_left site_width cluster_width
  set candidates {}
  for {set i 0} {$i < $row_count - 1} {incr i} {
    lappend candidates [list [expr {abs($row_y($i) + $row_height - $y)}] $i]
  }
  set best {}
  set best_distance Inf
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate dy i
    if {$dy >= $best_distance} {
      break
    }
    set upper [free_spans [expr {$i + 1}]]
    foreach span [free_spans $i] {
      lassign $span a b
      foreach other $upper {
        set low [expr {max($a, [lindex $other 0])}]
        set high [expr {min($b, [lindex $other 1])}]
        set first [expr {int(ceil(($low - $row_left($i)) / double($site_width)))}]
        set last [expr {int(floor(($high - $cluster_width - $row_left($i)) / double($site_width)))}]
        if {$first > $last} {
          continue
        }
        set wanted [expr {round(($x - $cluster_width / 2.0 - $row_left($i)) / double($site_width))}]
        set left [expr {$row_left($i) + min(max($wanted, $first), $last) * $site_width}]
        set distance [expr {hypot($left + $cluster_width / 2.0 - $x, $dy)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $i $left $distance]
        }
      }
    }
  }
  if {$best eq {}} {
    error "spares: no free place for a cluster near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
  }
  return $best
}

# Each cluster ties its inputs to its own tie cells. The flops' scan pins have
# their own tie, tielo_0, which the scan stitcher replaces. Other low inputs
# take at most 7 loads on each tie, under the fanout limit of 8 with one to spare.
set spare_gates {}
proc make_cluster {name i left} {
  global block row_y row_orient flop_row gate_row clock_net spare_gates
  set cells {}
  foreach row [list $i [expr {$i + 1}]] cell_list [list $flop_row $gate_row] {
    set x $left
    foreach {kind master_name} $cell_list {
      set master [[ord::get_db] findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${name}_$kind]
      $inst setOrient $row_orient($row)
      $inst setLocation $x $row_y($row)
      $inst setPlacementStatus FIRM
      set x [expr {$x + [$master getWidth]}]
      dict set cells $kind $inst
      if {[string match tie* $kind]} {
        set net [odb::dbNet_create $block ${name}_${kind}_net]
        [$inst findITerm [expr {$kind eq "tiehi_0" ? "L_HI" : "L_LO"}]] connect $net
        dict set ties $kind $net
      }
    }
  }
  set loads 0
  foreach {kind master_name} [concat $flop_row $gate_row] {
    set inst [dict get $cells $kind]
    if {[string match tie* $kind]} {
      continue
    }
    if {[string match flop* $kind]} {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm RESET_B] connect [dict get $ties tiehi_0]
      [$inst findITerm SCE] connect [dict get $ties tielo_0]
      [$inst findITerm SCD] connect [dict get $ties tielo_0]
      set pins [list [$inst findITerm D]]
    } else {
      lappend spare_gates ${name}_$kind
      set pins {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend pins $iterm
        }
      }
    }
    foreach iterm $pins {
      $iterm connect [dict get $ties tielo_[expr {1 + $loads / 7}]]
      incr loads
    }
  }
  foreach kind [dict keys $ties] {
    lappend spare_gates ${name}_$kind
  }
}

proc place_cluster {name x y} {
  global row_y row_height cluster_width
  lassign [nearest_place $x $y] i left distance
  make_cluster $name $i $left
  block_rows $left $row_y($i) [expr {$left + $cluster_width}] [expr {$row_y($i) + 2 * $row_height}]
  cover $left $row_y($i) [expr {$left + $cluster_width}] [expr {$row_y($i) + 2 * $row_height}]
  return $distance
}

# core points every 5 um, marked once a cluster lies within 100 um
set reach [expr {100.0 * $dbu}]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_width [expr {[$core xMax] - $core_left}]
set core_height [expr {[$core yMax] - $core_bottom}]
set steps_x [expr {int(ceil($core_width / (5.0 * $dbu)))}]
set steps_y [expr {int(ceil($core_height / (5.0 * $dbu)))}]
set step_x [expr {$core_width / double($steps_x)}]
set step_y [expr {$core_height / double($steps_y)}]

proc cover {x1 y1 x2 y2} {
  global covered core_left core_bottom step_x step_y steps_x steps_y reach
  set first_i [expr {max(0, int(ceil(($x1 - $reach - $core_left) / $step_x)))}]
  set last_i [expr {min($steps_x, int(floor(($x2 + $reach - $core_left) / $step_x)))}]
  set first_j [expr {max(0, int(ceil(($y1 - $reach - $core_bottom) / $step_y)))}]
  set last_j [expr {min($steps_y, int(floor(($y2 + $reach - $core_bottom) / $step_y)))}]
  for {set i $first_i} {$i <= $last_i} {incr i} {
    set x [expr {$core_left + $i * $step_x}]
    for {set j $first_j} {$j <= $last_j} {incr j} {
      set y [expr {$core_bottom + $j * $step_y}]
      if {hypot(max($x1 - $x, 0, $x - $x2), max($y1 - $y, 0, $y - $y2)) <= $reach} {
        set covered($i,$j) 1
      }
    }
  }
}

# grid nodes, each moved to the nearest free place when it falls on a macro or halo
set columns [expr {int(ceil($core_width / ($spare_pitch * $dbu)))}]
set lines [expr {int(ceil($core_height / ($spare_pitch * $dbu)))}]
set cluster_count 0
set moved 0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_left + ($column + 0.5) * $core_width / $columns}]
    set y [expr {$core_bottom + ($line + 0.5) * $core_height / $lines}]
    if {[place_cluster spare_$cluster_count $x $y] > 20.0 * $dbu} {
      incr moved
    }
    incr cluster_count
  }
}

proc centre_of {pattern} {
  global block
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  if {[llength $xs] == 0} {
    error "spares: no cell matches $pattern"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# The rounding change needs a tie-high and gates beside the coefficient update,
# and the iteration-limit flags need four flops beside the status register.
lassign [centre_of {^u_fit_unit\..*cs_wdata}] x y
place_cluster spare_fit_0 $x $y
lassign [centre_of {^u_reg_file\..*(status|acc_rdata\\\[1[2-5]\\\])}] x y
place_cluster spare_status_0 $x $y
place_cluster spare_status_1 $x $y

# Grid nodes moved off a macro leave parts of the other side of that macro more
# than 100 um from a cluster, so each such point gets a cluster at the free place
# nearest to it. Points inside the two-port macros are left out, because the
# centre band of a delay line is beyond reach of any row. A macro within 1 um
# of the core edge is taken to reach it, since no row fits between.
set two_port {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $core_left < $dbu ? $core_left : [$box xMin]}]
    set y1 [expr {[$box yMin] - $core_bottom < $dbu ? $core_bottom : [$box yMin]}]
    set x2 [expr {$core_left + $core_width - [$box xMax] < $dbu ? $core_left + $core_width : [$box xMax]}]
    set y2 [expr {$core_bottom + $core_height - [$box yMax] < $dbu ? $core_bottom + $core_height : [$box yMax]}]
    lappend two_port [list $x1 $y1 $x2 $y2]
  }
}
set added 0
set out_of_reach 0
for {set i 0} {$i <= $steps_x} {incr i} {
  set x [expr {$core_left + $i * $step_x}]
  for {set j 0} {$j <= $steps_y} {incr j} {
    set y [expr {$core_bottom + $j * $step_y}]
    if {[info exists covered($i,$j)]} {
      continue
    }
    set inside 0
    foreach bounds $two_port {
      lassign $bounds x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set inside 1
      }
    }
    if {$inside} {
      continue
    }
    lassign [nearest_place $x $y] row left
    set x1 $left
    set x2 [expr {$left + $cluster_width}]
    set y1 $row_y($row)
    set y2 [expr {$row_y($row) + 2 * $row_height}]
    if {hypot(max($x1 - $x, 0, $x - $x2), max($y1 - $y, 0, $y - $y2)) > $reach} {
      incr out_of_reach
      continue
    }
    place_cluster spare_$cluster_count $x $y
    incr cluster_count
    incr added
  }
}
puts "spares: $added clusters added for coverage, $out_of_reach points out of reach of any row"

# Supplies go on before dont_touch, which global_connect skips. The flops stay
# free of dont_touch, because the clock tree builder stops on a dont_touch
# sink. Their scan chain gives them a load, which keeps them.
global_connect
set_dont_touch [get_cells $spare_gates]

set spare_area 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
  }
}
puts [format "spares: %d clusters, %d of %d grid nodes moved more than 20 um, %.0f um2" \
  [expr {$cluster_count + 3}] $moved [expr {$columns * $lines}] $spare_area]
