source [file join [file dirname [info script]] .. flow setup.tcl]

set input round_half_up
if {[info exists ::env(ECO_INPUT)]} {
  set input $::env(ECO_INPUT)
}
open_stage $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc register {name} {
  global block
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "flags: no register $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "flags: [$net getName] has no driver"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Decoded signals of the base netlist, as read from place.v. Each is checked
# against the cell that drives it, so that a different netlist stops here.
proc existing {name master} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "flags: no net $name"
  }
  set driver [[driver $net] getMaster]
  if {[$driver getName] ne $master} {
    error "flags: $name is driven by [$driver getName], not $master"
  }
  return $net
}
set finish_n [existing _09608_ sg13g2_nand3_1]
set below_limit [existing _09323_ sg13g2_o21ai_1]
set not_converged [existing _09294_ sg13g2_nand2_1]
set chain_select(0) [existing _09701_ sg13g2_nor2_1]
set chain_select_n(1) [existing _09715_ sg13g2_inv_1]
set chain_select(2) [existing _09710_ sg13g2_nor2_1]
set chain_select_n(3) [existing _09361_ sg13g2_nand2_1]
set status_address [existing _32141_ sg13g2_inv_1]
set register_read [existing _32171_ sg13g2_nor2b_1]

# registers of the RTL
set status_write [pin_net [register u_reg_file.status_write_reg] Q]
for {set chain 0} {$chain < 4} {incr chain} {
  set write_data($chain) [pin_net [register u_reg_file.control_wdata\[$chain\]_reg] Q]
  set read_register($chain) [register u_reg_file.acc_rdata\[[expr {12 + $chain}]\]_reg]
}

# unused spare gates by kind, an output without a net marks a gate as free
set free {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_.+_(inv|nand|nor|xor|a21oi|a22oi|mux|buf)_[0-9]+$} [$inst getName] match kind]} {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      dict lappend free $kind $inst
    }
  }
}

# The nearest free spare of a kind is connected and its output given a new
# net. Spare gates carry dont_touch, which is lifted for the edit.
set taken {}
proc spare_gate {kind near output connections} {
  global block free taken
  lassign [centre $near] x y
  set distance Inf
  foreach inst [dict get $free $kind] {
    lassign [centre $inst] u v
    if {hypot($u - $x, $v - $y) < $distance} {
      set distance [expr {hypot($u - $x, $v - $y)}]
      set gate $inst
    }
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $gate]
  lappend taken $gate
  $gate setDoNotTouch 0
  foreach {pin net} $connections {
    set iterm [$gate findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  set net [odb::dbNet_create $block $output]
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $gate setDoNotTouch 1
  return $net
}

# A core reset net near the flop with room for one more load, taken from the
# flops of the loop sequencer and the register file.
proc reset_net {flop} {
  global block
  lassign [centre $flop] x y
  set distance Inf
  foreach inst [$block getInsts] {
    if {![regexp {^u_(loop_sequencer|reg_file)\.} [$inst getName]] || [$inst findITerm RESET_B] eq "NULL"} {
      continue
    }
    set net [pin_net $inst RESET_B]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
      }
    }
    if {$driver eq "NULL" || [string match sg13g2_tie* [$driver getName]] || [llength [$net getITerms]] > 8} {
      continue
    }
    lassign [centre $inst] u v
    if {hypot($u - $x, $v - $y) < $distance} {
      set distance [expr {hypot($u - $x, $v - $y)}]
      set best $net
    }
  }
  return $best
}

# The flag flops, two in each cluster beside the status register, must share
# the done bits' clock, which is the ungated core clock.
set flops {spare_status_0_flop_0 spare_status_0_flop_1 spare_status_1_flop_0 spare_status_1_flop_1}
for {set chain 0} {$chain < 4} {incr chain} {
  set flop($chain) [$block findInst [lindex $flops $chain]]
  set flag($chain) [pin_net $flop($chain) Q]
  if {[pin_net $flop($chain) CLK] ne [pin_net [register u_loop_sequencer.done\[$chain\]_reg] CLK]} {
    error "flags: [$flop($chain) getName] is not on the clock of the done bits"
  }
}

# shared set term, a finish at the limit without convergence
set finish_at_limit [spare_gate nor [driver $finish_n] limit_finish \
  [list A $finish_n B $below_limit]]
set limit_stop_n [spare_gate nand [driver $finish_n] limit_stop_n \
  [list A $finish_at_limit B $not_converged]]
set limit_stop [spare_gate inv [driver $finish_n] limit_stop \
  [list A $limit_stop_n]]

# Each cluster has one a22oi and one a21oi, so chains 0 and 2 take the first
# form and chains 1 and 3 the second, which uses the inverted chain select.
for {set chain 0} {$chain < 4} {incr chain} {
  set keep [spare_gate nand $flop($chain) limit_keep_$chain [list A $status_write B $write_data($chain)]]
  if {$chain % 2 == 0} {
    set next_n [spare_gate a22oi $flop($chain) limit_next_n_$chain \
      [list A1 $limit_stop A2 $chain_select($chain) B1 $flag($chain) B2 $keep]]
  } else {
    set set_term [spare_gate nor $flop($chain) limit_set_$chain [list A $limit_stop_n B $chain_select_n($chain)]]
    set next_n [spare_gate a21oi $flop($chain) limit_next_n_$chain [list A1 $flag($chain) A2 $keep B1 $set_term]]
  }
  set next [spare_gate inv $flop($chain) limit_next_$chain [list A $next_n]]
  [$flop($chain) findITerm D] disconnect
  [$flop($chain) findITerm D] connect $next
  set reset [reset_net $flop($chain)]
  [$flop($chain) findITerm RESET_B] disconnect
  [$flop($chain) findITerm RESET_B] connect $reset
}

# A status read leaves bits 15 to 12 of the read data at 0, so a multiplexer
# in front of each of those read data registers inserts the flag.
set status_read_n [spare_gate nand [driver $status_address] status_read_n \
  [list A $status_address B $register_read]]
set status_read [spare_gate inv [driver $status_address] status_read [list A $status_read_n]]
for {set chain 0} {$chain < 4} {incr chain} {
  set old [pin_net $read_register($chain) D]
  set bit [expr {12 + $chain}]
  set data [spare_gate mux $read_register($chain) status_rdata_$bit [list A0 $old A1 $flag($chain) S $status_read]]
  [$read_register($chain) findITerm D] disconnect
  [$read_register($chain) findITerm D] connect $data
}

# spare cells used, by cluster
set stream [open $build/iteration_flags_flops.txt w]
for {set chain 0} {$chain < 4} {incr chain} {
  puts $stream "[$flop($chain) getName] u_loop_sequencer.limit_flags\[$chain\]_reg"
  lappend taken $flop($chain)
}
close $stream
set clusters {}
foreach inst $taken {
  regexp {^(spare_.+)_([a-z0-9]+_[0-9]+)$} [$inst getName] match cluster kind
  dict lappend clusters $cluster "$kind ([[$inst getMaster] getName])"
}
foreach cluster [lsort -dictionary [dict keys $clusters]] {
  lassign [centre [$block findInst ${cluster}_flop_0]] x y
  puts [format "flags: %s at %.1f %.1f um, %d cells: %s" $cluster [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [llength [dict get $clusters $cluster]] [join [dict get $clusters $cluster] ", "]]
}
puts "flags: [llength $taken] spare cells in [dict size $clusters] clusters"

# timing of the new paths at placement parasitics
estimate_parasitics -placement
set flag_inputs {}
set flag_clocks {}
set read_inputs {}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend flag_inputs [get_pins [$flop($chain) getName]/D]
  lappend flag_clocks [get_pins [$flop($chain) getName]/CLK]
  lappend read_inputs [get_pins [$read_register($chain) getName]/D]
}
report_checks -path_delay max -to $flag_inputs -group_path_count 4 -endpoint_path_count 1 -format full -digits 3 \
  -fields {fanout cap slew} -corner slow > $build/iteration_flags_paths.rpt
report_checks -path_delay max -through [get_nets {status_read status_rdata_*}] -group_path_count 4 -endpoint_path_count 1 \
  -format full -digits 3 -fields {fanout cap slew} -corner slow >> $build/iteration_flags_paths.rpt
report_checks -path_delay max -from $flag_clocks -through [get_nets status_rdata_*] -group_path_count 4 -endpoint_path_count 1 -format full -digits 3 -corner slow \
  >> $build/iteration_flags_paths.rpt
foreach {label pins} [list set $flag_inputs read $read_inputs] {
  foreach {check corner} {max slow min fast} {
    set worst Inf
    foreach pin $pins {
      set path [lindex [find_timing_paths -to $pin -path_delay $check -corner $corner] 0]
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    puts [format "flags: %s paths, worst %s slack %.3f ns at the %s corner" $label \
      [expr {$check eq "max" ? "setup" : "hold"}] $worst $corner]
  }
}
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage iteration_flags
write_verilog $build/iteration_flags.v
