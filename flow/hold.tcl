# Spare cells are dont_touch from the clock tree on, but hold repair stops with
# RSZ-3009 on a net whose only load is a dont_touch flop, such as a scan input
# into a spare. The spare flops are released for hold repair alone, which only
# inserts buffers, and the stage stops if one of them changed cell or place.
proc repair_hold {args} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare*flop* [$inst getName]] && [$inst isDoNotTouch]} {
      lappend flops [list $inst [[$inst getMaster] getName] [$inst getLocation]]
      $inst setDoNotTouch 0
    }
  }
  repair_timing -hold {*}$args
  foreach entry $flops {
    lassign $entry inst master location
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
      error "hold repair changed the spare [$inst getName]"
    }
    $inst setDoNotTouch 1
  }
}

# Hold repair after the tree puts delay cells beside the east pins, inside the
# pass-through corridor. These copies of the place stage's procedures move them,
# and whatever else serves no port there, just west of it.
# buffers and inverters that serve a port, the pass-through register or a spare
# cluster, directly or behind others of their kind
proc corridor_repeater {inst {depth 0}} {
  if {$depth > 3 || ![regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      if {[string match u_tx_stage.* [$neighbour getName]] || [string match spare* [$neighbour getName]]
          || [corridor_repeater $neighbour [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# Logic that legalization leaves in the corridor goes just west of it, legalized
# with the corridor blocked and everything else fixed, so that the corridor holds
# only the bus, its repeaters and the spares.
proc clear_corridor {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMax] == [$core xMax] && [$box yMax] - [$box yMin] == [$core dy]} {
      set corridor $blockage
    }
  }
  set box [$corridor getBBox]
  set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set left [lindex $bounds 0]
  set moved {}
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $left && ![corridor_repeater $inst]} {
      $inst setLocation [expr {$left - [$cell getDX]}] [$cell yMin]
      lappend moved $inst
    } else {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  if {[llength $moved] > 0} {
    set hard [odb::dbBlockage_create $block {*}$bounds]
    odb::dbBlockage_destroy $corridor
    detailed_placement -max_displacement {100 40}
    set corridor [odb::dbBlockage_create $block {*}$bounds]
    $corridor setSoft
    odb::dbBlockage_destroy $hard
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "[llength $moved] cells moved out of the corridor"
}
