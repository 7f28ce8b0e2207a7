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
