set db [ord::get_db]
set chain_count 8
set scan_enable [[$block findBTerm scan_en] getNet]

# clock port behind buffers and clock gates
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "scan: clock net [$net getName] has no driver"
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "scan: cannot follow the clock through [$driver getName]"
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Each synchronizer's second stage follows its first stage in the chain, so
# that the first stage feeds nothing else in either mode.
foreach inst [$block getInsts] {
  if {[string match *sync_meta* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
        set second_stage($inst) [$iterm getInst]
        set first_stage([$iterm getInst]) $inst
      }
    }
  }
}

# scan flops by clock domain, spare flops included
set core_flops {}
set register_flops {}
set register_count 0
set flop_count 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  incr flop_count
  if {[info exists first_stage($inst)]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {![info exists domain($clock)]} {
    set domain($clock) [clock_port $clock]
  }
  set box [$inst getBBox]
  set cell [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  switch $domain($clock) {
    clk { lappend core_flops $cell }
    reg_clk {
      lappend register_flops $cell
      incr register_count [expr {[info exists second_stage($inst)] ? 2 : 1}]
    }
    default { error "scan: [$inst getName] is clocked from $domain($clock)" }
  }
}
set core_flops [lsort -integer -index 1 $core_flops]

# An even count of stripes, run west and back east, starts and ends a chain
# at the east edge, where the scan ports are.
set stripe_pitch [expr {40 * [$block getDbUnitsPerMicron]}]
proc serpentine {cells} {
  global stripe_pitch second_stage
  set cells [lsort -integer -index 1 $cells]
  set height [expr {[lindex $cells end 1] - [lindex $cells 0 1]}]
  set stripes [expr {max(2, 2 * round($height / $stripe_pitch / 2.0))}]
  set count [llength $cells]
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set first [expr {$stripe * $count / $stripes}]
    set last [expr {($stripe + 1) * $count / $stripes - 1}]
    set direction [expr {$stripe % 2 ? "-increasing" : "-decreasing"}]
    foreach cell [lsort -integer $direction -index 0 [lrange $cells $first $last]] {
      set inst [lindex $cell 2]
      lappend order $inst
      if {[info exists second_stage($inst)]} {
        lappend order $second_stage($inst)
      }
    }
  }
  return $order
}

# A chain that ends on a synchronizer's first stage fails the crossing check,
# and one that ends on a flop at a port puts two ports on one net, so the last
# flop that is neither moves to the end.
proc clear_end {order} {
  global second_stage first_stage
  for {set position [expr {[llength $order] - 1}]} {$position > 0} {incr position -1} {
    set inst [lindex $order $position]
    set net [[$inst findITerm Q] getNet]
    if {![info exists second_stage($inst)] && ![info exists first_stage($inst)] && ($net eq "NULL" || [llength [$net getBTerms]] == 0)} {
      break
    }
  }
  return [concat [lreplace $order $position $position] [list [lindex $order $position]]]
}

# One band for each chain, south to north. The reg_clk flops form the tail of
# the chain whose band holds their centre, so that band takes fewer core flops.
# A synchronizer pair at the edge of a band makes that chain a flop longer and
# the last chain a flop shorter.
set centre [expr {[tcl::mathop::+ 0 {*}[lmap cell $register_flops {lindex $cell 1}]] / max(1, [llength $register_flops])}]
set tail_chain [expr {$chain_count - 1}]
for {set index 0} {$index < $chain_count} {incr index} {
  set last [expr {($index + 1) * [llength $core_flops] / $chain_count - 1}]
  if {[lindex $core_flops $last 1] >= $centre} {
    set tail_chain $index
    break
  }
}
set position 0
for {set index 0} {$index < $chain_count} {incr index} {
  set wanted [expr {$flop_count / $chain_count + ($index < $flop_count % $chain_count)}]
  if {$index == $tail_chain} {
    set wanted [expr {$wanted - $register_count}]
  }
  set band {}
  while {$position < [llength $core_flops] && ($wanted > 0 || $index == $chain_count - 1)} {
    set cell [lindex $core_flops $position]
    lappend band $cell
    incr position
    incr wanted [expr {[info exists second_stage([lindex $cell 2])] ? -2 : -1}]
  }
  set chain($index) [clear_end [serpentine $band]]
}

# new cell east of its neighbour, legalized later in the stage
proc place_beside {inst neighbour} {
  global block
  set box [$neighbour getBBox]
  set distance Inf
  foreach row [$block getRows] {
    set gap [expr {abs([[$row getBBox] yMin] - [$box yMin])}]
    if {$gap < $distance} {
      set distance $gap
      set nearest $row
    }
  }
  set left [[$nearest getBBox] xMin]
  set site [[$nearest getSite] getWidth]
  $inst setOrient [$nearest getOrient]
  $inst setLocation [expr {$left + round(([$box xMax] - $left) / double($site)) * $site}] [[$nearest getBBox] yMin]
  $inst setPlacementStatus PLACED
}

# The reg_clk flops follow a lockup latch that holds while clk is high, so they
# may capture up to half a cycle after the core flops without taking the next
# bit. The latch's gate shares the last core flop's clock net.
set latch NULL
if {[llength $register_flops] > 0} {
  set launch [lindex $chain($tail_chain) end]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup_$tail_chain]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie_$tail_chain]
  set high [odb::dbNet_create $block scan_lockup_high_$tail_chain]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
  place_beside $latch $launch
  place_beside $tie $latch
  lappend chain($tail_chain) $latch {*}[clear_end [serpentine $register_flops]]
}

# stitching
proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Spare flops give up their tie here, and flops without a load get an output net.
proc stitch {index order} {
  global block scan_enable
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $net
  }
  set position 0
  foreach inst $order {
    if {[$inst findITerm SCD] ne "NULL"} {
      reconnect [$inst findITerm SCD] $net
      reconnect [$inst findITerm SCE] $scan_enable
    } else {
      reconnect [$inst findITerm D] $net
    }
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_${index}_$position]
      $output connect $net
    }
    incr position
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $port connect $net
}

# chain list for the shift simulation, and wire estimates
set stream [open $build/scan_chains.txt w]
for {set index 0} {$index < $chain_count} {incr index} {
  stitch $index $chain($index)
  set latches [llength [lsearch -all -exact $chain($index) $latch]]
  set flops [expr {[llength $chain($index)] - $latches}]
  puts $stream "chain $index $flops"
  set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set wire 0
  foreach inst $chain($index) {
    puts $stream "[expr {$inst eq $latch ? "latch" : "flop"}] [$inst getName]"
    set box [$inst getBBox]
    set wire [expr {$wire + abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    set x [$box xMin]
    set y [$box yMin]
  }
  set box [[$block findBTerm "scan_out\[$index\]"] getBBox]
  set wire [expr {$wire + abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
  puts [format "scan: chain %d, %d flops, lockup latches %d, wire %.1f mm" $index $flops $latches [expr {$wire / 1e6}]]
}
close $stream
