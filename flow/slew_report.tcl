source [file join [file dirname [info script]] corner_session.tcl]

# The ten worst transitions at data pins in one corner's session (CLOCK_STAGE,
# CLOCK_CORNER, CLOCK_SPEF as for flow/clock_report.tcl), a figure for the run
# records. Clock nets, supply nets and unconnected pins are left out. This is no
# check: sign-off's electrical check holds the limits. Writes
# slew_STAGE_CORNER.rpt.
set block [ord::get_db_block]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] 1
  }
}
set slews {}
set pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match sg13g2_fill* [$master getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $clock_nets [$net getName]]} {
      continue
    }
    set pin [get_pins -quiet "$name/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      error "slew report: no timing pin for $name/[[$iterm getMTerm] getName]"
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      continue
    }
    lappend slews [list $slew "$name/[[$iterm getMTerm] getName]" [$master getName]]
    incr pins
  }
}
if {$pins == 0} {
  error "slew report: no data pin timed"
}
set slews [lsort -real -decreasing -index 0 $slews]
set stream [open $build/slew_${stage}_$corner.rpt w]
set line "slew report: $stage database, $corner corner, $parasitics: $pins data pins"
puts $line
puts $stream $line
foreach entry [lrange $slews 0 9] {
  set line [format "  %.3f ns  %-70s %s" {*}$entry]
  puts $line
  puts $stream $line
}
close $stream
