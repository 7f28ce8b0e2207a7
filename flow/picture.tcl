source [file join [file dirname [info script]] setup.tcl]

read_views
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stream [open $::env(PICTURE_BOXES) w]

proc box_line {stream kind box dbu} {
  puts $stream [format "%s %.2f %.2f %.2f %.2f" $kind \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

box_line $stream die [$block getDieArea] $dbu
box_line $stream core [$block getCoreArea] $dbu
foreach blockage [$block getBlockages] {
  box_line $stream blockage [$blockage getBBox] $dbu
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isFiller] || [string match *fill* [$master getName]] || [string match *tap* [$master getName]]} {
    continue
  } elseif {[string match sg13g2_*df* [$master getName]]} {
    set kind flop
  } else {
    set kind cell
  }
  box_line $stream $kind [$inst getBBox] $dbu
}
close $stream
