source [file join [file dirname [info script]] corner_session.tcl]

# targets from the specification's clock tree section
set port_limit 0.25
set slew_limit 0.150
set insertion_limit 2.5
set register_offset_limit 0.15


# Arrival midway between the early and the late clock path, as port budgets
# count it, so that the derates cancel.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || $late < $early} {
    error "clock report: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "clock report: $clock reaches no register"
  }
  return $pins
}

proc spread {pins} {
  set values {}
  foreach pin $pins {
    lappend values [arrival $pin]
  }
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $values 0] $mean [lindex $values end]]
}

set stream [open $build/clock_${stage}_$corner.rpt w]
proc say {text} {
  global stream
  puts $text
  puts $stream $text
}
set failures {}
proc miss {item text} {
  global failures
  lappend failures $text
  say "FAIL $item: $text"
}

say "clock report: $stage database, $corner corner, $parasitics"

# insertion delay
set core_pins [register_pins clk]
lassign [spread $core_pins] core_min core_mean core_max
set core_latest ""
set core_late 0
foreach pin $core_pins {
  if {$core_latest eq "" || [arrival $pin] > [arrival $core_latest_pin]} {
    set core_latest_pin $pin
    set core_latest [get_full_name $pin]
  }
  if {[arrival $pin] > $insertion_limit} {
    incr core_late
  }
}
say [format "clk: %d registers, insertion delay min %.3f mean %.3f max %.3f ns (latest %s)" [llength $core_pins] $core_min $core_mean $core_max $core_latest]
if {$corner eq "slow" && $core_max > $insertion_limit} {
  miss insertion [format "clk insertion delay %.3f ns over %.3f at the slow corner (%s), %d registers over" $core_max $insertion_limit $core_latest $core_late]
}
set register_pins [register_pins reg_clk]
lassign [spread $register_pins] register_min register_mean register_max
say [format "reg_clk: %d registers, insertion delay min %.3f mean %.3f max %.3f ns, mean %+.3f ns from clk's" \
  [llength $register_pins] $register_min $register_mean $register_max [expr {$register_mean - $core_mean}]]
if {abs($register_mean - $core_mean) > $register_offset_limit} {
  miss reg-clk [format "reg_clk mean %+.3f ns from clk's, over %.2f" [expr {$register_mean - $core_mean}] $register_offset_limit]
}

# port registers of each interface, against the mean of all clk registers
set core_set {}
foreach pin $core_pins {
  dict set core_set [get_full_name [get_cells -of_objects $pin]] $pin
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {interface patterns} {
  rx {rx_data*}
  coef {coef_*}
  tone {tone_*}
  tx {tx_in* tx_out*}
  scan {scan_in* scan_out*}
} {
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs] + [llength $outputs] == 0} {
    error "clock report: interface $interface matches no port"
  }
  set cells {}
  if {[llength $inputs]} {
    set cells [concat $cells [get_fanout -from $inputs -endpoints_only -only_cells]]
  }
  if {[llength $outputs]} {
    set cells [concat $cells [get_fanin -to $outputs -startpoints_only -only_cells]]
  }
  set pins {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $core_set $name]} {
      dict set pins $name [dict get $core_set $name]
    }
  }
  if {[dict size $pins] == 0} {
    error "clock report: interface $interface reaches no clk register"
  }
  set worst 0.0
  set worst_name ""
  set over 0
  set x 0.0
  set y 0.0
  dict for {name pin} $pins {
    set offset [expr {[arrival $pin] - $core_mean}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name $name
    }
    if {abs($offset) > $port_limit} {
      incr over
    }
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    set x [expr {$x + [lindex $location 0] / double($dbu)}]
    set y [expr {$y + [lindex $location 1] / double($dbu)}]
  }
  lassign [spread [dict values $pins]] low mean high
  say [format "%-5s %4d port registers at %4.0f,%4.0f um: min %.3f mean %.3f max %.3f ns, worst %+.3f from the mean (%s), %d over %.2f" \
    $interface [dict size $pins] [expr {$x / [dict size $pins]}] [expr {$y / [dict size $pins]}] \
    $low $mean $high $worst $worst_name $over $port_limit]
  if {$over > 0} {
    miss port-$interface [format "%d port registers more than %.2f ns from the mean clock arrival" $over $port_limit]
  }
}

# SRAM clock pins and the paths at their pins
set sram_cells [get_cells -filter "ref_name =~ RM_IHPSG13*" *]
set sram_arrivals {}
foreach cell $sram_cells {
  foreach pin [get_pins -quiet -of_objects $cell -filter "name == A_CLK || name == B_CLK"] {
    set time [arrival $pin]
    lappend sram_arrivals $time
    say [format "SRAM %-55s %.3f ns, %.3f ns before the mean register" [get_full_name $pin] $time [expr {$core_mean - $time}]]
  }
}
if {[llength $sram_arrivals] == 0} {
  error "clock report: no SRAM clock pin"
}
set sram_arrivals [lsort -real $sram_arrivals]
say [format "SRAM: %d clock pins at %.3f to %.3f ns, %.3f to %.3f ns before the mean register" \
  [llength $sram_arrivals] [lindex $sram_arrivals 0] [lindex $sram_arrivals end] \
  [expr {$core_mean - [lindex $sram_arrivals end]}] [expr {$core_mean - [lindex $sram_arrivals 0]}]]
foreach {label side direction} {
  "input setup" max -to
  "input hold" min -to
  "read setup" max -from
  "read hold" min -from
} {
  set path [lindex [find_timing_paths $direction $sram_cells -path_delay $side -group_path_count 1] 0]
  if {$path eq ""} {
    error "clock report: no $label path at the SRAMs"
  }
  say [format "SRAM %-11s worst slack %.3f ns (%s)" $label [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# clock-pin slew
set worst_slew 0.0
set worst_slew_pin ""
set over 0
foreach pin [concat [all_registers -clock_pins] [get_pins -of_objects [get_cells -filter "ref_name =~ *lgcp*" *] -filter "is_clock == 1"]] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "clock report: no slew at [get_full_name $pin]"
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
  if {$slew > $slew_limit} {
    incr over
  }
}
say [format "clock-pin slew: worst %.1f ps (%s), %d pins over %.0f ps" \
  [expr {$worst_slew * 1000}] $worst_slew_pin $over [expr {$slew_limit * 1000}]]
if {$corner eq "typ" && $over > 0} {
  miss slew [format "%d clock pins over %.0f ps of slew at the typical corner" $over [expr {$slew_limit * 1000}]]
}
close $stream

if {[llength $failures] > 0} {
  puts "clock report: [llength $failures] misses"
  exit 1
}
puts "clock report: every target met"
