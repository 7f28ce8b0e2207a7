# Spare cells are dont_touch from the clock tree on, but repair stops with
# RSZ-3006 or RSZ-3009 on a net that has a dont_touch spare flop among its
# loads, such as a scan input. The spare flops are released for the repair
# command alone, and any that it resized goes back to its own cell.
proc spares_released {body} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare*flop* [$inst getName]] && [$inst isDoNotTouch]} {
      lappend flops [list $inst [$inst getMaster] [$inst getLocation]]
      $inst setDoNotTouch 0
    }
  }
  uplevel 1 $body
  set restored 0
  foreach entry $flops {
    lassign $entry inst master location
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
      incr restored
    }
    if {[$inst getLocation] ne $location} {
      error "repair moved the spare [$inst getName]"
    }
    $inst setDoNotTouch 1
  }
  puts "spares: [llength $flops] spare flops released for repair, $restored resized back"
}

proc repair_hold {args} {
  spares_released [list repair_timing -hold {*}$args]
}
