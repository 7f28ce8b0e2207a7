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

# Decoded signals of the base netlist, found by eco/trace_nets.py as the nets
# that compute them from the registers named there. Each is checked against
# the cell that drove it in that search, so that another database stops here.
set stream [open $build/traced_nets.txt]
set traced [dict create]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(\S+) (\S+) (\S+) (\S+)$} $line match signal net driver master]} {
    dict set traced $signal [list $net $driver $master]
  }
}
close $stream
proc traced {signal} {
  global block traced
  if {![dict exists $traced $signal]} {
    error "flags: $signal was not traced"
  }
  lassign [dict get $traced $signal] name driver_name master
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "flags: no net $name for $signal"
  }
  set driver [driver $net]
  if {[$driver getName] ne $driver_name || [[$driver getMaster] getName] ne $master} {
    error "flags: $signal on $name is driven by [$driver getName] ([[$driver getMaster] getName]), not $driver_name ($master)"
  }
  return $net
}
set finish_n [traced finish_n]
set below_limit [traced below_limit]
set not_converged [traced not_converged]
set chain_select(0) [traced chain_select_0]
set chain_select_n(1) [traced chain_select_n_1]
set chain_select(2) [traced chain_select_2]
set chain_select_n(3) [traced chain_select_n_3]
set status_address [traced status_address]
set register_read [traced register_read]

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
proc nearest_free {kind near} {
  global free
  lassign [centre $near] x y
  set distance Inf
  set gate NULL
  foreach inst [dict get $free $kind] {
    lassign [centre $inst] u v
    if {hypot($u - $x, $v - $y) < $distance} {
      set distance [expr {hypot($u - $x, $v - $y)}]
      set gate $inst
    }
  }
  return [list $gate $distance]
}

proc spare_gate {kind near output connections} {
  global block free taken
  set gate [lindex [nearest_free $kind $near] 0]
  if {$gate eq "NULL"} {
    error "flags: no free spare $kind"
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

# The port that clocks a flop through buffers and inverters of the tree alone,
# or nothing where a clock gate or another cell with more inputs comes first
proc clock_port {flop} {
  set net [pin_net $flop CLK]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set source [driver $net]
    set inputs {}
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# The flag flops, two in each cluster beside the status register, must share
# the done bits' clock, which is the ungated core clock.
set flops {spare_status_0_flop_0 spare_status_0_flop_1 spare_status_1_flop_0 spare_status_1_flop_1}
for {set chain 0} {$chain < 4} {incr chain} {
  set flop($chain) [$block findInst [lindex $flops $chain]]
  set flag($chain) [pin_net $flop($chain) Q]
  set done_clock [clock_port [register u_loop_sequencer.done\[$chain\]_reg]]
  if {$done_clock ne "clk" || [clock_port $flop($chain)] ne $done_clock} {
    error "flags: [$flop($chain) getName] is not on the ungated clock of the done bits"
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

# A status read takes bits 15 to 12 of the read data from the flags, as the
# changed RTL does apart from the register multiplexer, so a multiplexer in
# front of each of those read data registers inserts the flag.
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
