source [file join [file dirname [info script]] setup.tcl]

open_stage place
set_dont_use $dont_use
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# The SRAM clock pins leave the register tree. They are fed from the clock port
# ahead of it, so that each macro is clocked well before the registers at its
# pins: its inputs need 0.9 ns of hold and its outputs take most of a cycle.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend sram_pins $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off the register tree"

# Clock gates go to the centre of their registers, so that each gated branch
# is compact and its latency close to that of a free leaf.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  lappend gated_nets [$gated_net getName]
  set x 0
  set y 0
  set sinks 0
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
    incr sinks
  }
  $inst setLocation [expr {$x / $sinks}] [expr {$y / $sinks}]
  $inst setPlacementStatus PLACED
}
puts "cts: [llength $gated_nets] clock gates moved to the centre of their registers"

# Trunk from a buffer at the clk pin east through the gap between the delay-line
# pairs, then north towards the centre of the sinks, where the tree's root stands.
# Trunk buffers stand every 400 um, and the last one drives the tree.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set box_left 1e12
set box_bottom 1e12
set box_right -1e12
set box_top -1e12
foreach iterm [$clock_net getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  set box_left [expr {min($box_left, $x)}]
  set box_bottom [expr {min($box_bottom, $y)}]
  set box_right [expr {max($box_right, $x)}]
  set box_top [expr {max($box_top, $y)}]
}
set root_x [expr {($box_left + $box_right) / 2}]
set root_y [expr {($box_bottom + $box_top) / 2}]
foreach bpin [[$block findBTerm clk] getBPins] {
  set pin_box [$bpin getBBox]
}
set pin_x [expr {[$pin_box xMax] + 2 * $dbu}]
set pin_y [$pin_box yMin]
set step [expr {400 * $dbu}]
set points [list [list $pin_x $pin_y]]
for {set x [expr {$pin_x + $step}]} {$x < $root_x - $step / 2} {incr x $step} {
  lappend points [list $x $pin_y]
}
set direction [expr {$root_y > $pin_y ? 1 : -1}]
for {set y $pin_y} {abs($root_y - $y) > $step / 2} {incr y [expr {$direction * $step}]} {
  lappend points [list $root_x $y]
}

set sinks [$clock_net getITerms]
set driver_net $clock_net
set index 0
foreach point $points {
  set name [expr {$index == 0 ? "clock_port_buffer" : "clock_trunk_buffer_$index"}]
  set net_name [expr {$index == 0 ? "clk_port" : ($index == [llength $points] - 1 ? "clk_root" : "clk_trunk_$index")}]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  if {$index == 0} {
    set port_net $net
  }
  set driver_net $net
  incr index
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $driver_net
}
puts [format "cts: trunk of %d buffers from the clk pin towards the root at %.0f, %.0f um" \
  [llength $points] [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]

# The kit's fanout limit of 8 binds the clock nets too, so leaves take eight
# sinks at most. The trunk and the gated nets are named, so that the trunk is
# kept and every gated branch gets a tree of its own. The builder's dummy loads
# (639 cells on route-9) are left out: without them the latest register moved
# by 5 ps and the port registers by 3 ps at most (run tree-1), and the later
# steps of this stage balance the branches.
set register_port_net [[$block findBTerm reg_clk] getNet]
clock_tree_synthesis -clk_nets [join [concat clk_root $gated_nets [list [$register_port_net getName]]]] \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -distance_between_buffers 200 -buf_list {sg13g2_buf_8} \
  -root_buf sg13g2_buf_16 -repair_clock_nets -dont_use_dummy_load

proc place_at_centre {inst iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  $inst setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $inst setPlacementStatus PLACED
}

# With buffers 200 um apart, the builder leaves some roots of short trees with
# 16 or 32 loads, against the kit's fanout limit of 8. The loads of such a net
# are split by position into groups of eight, each driven by a copy of the
# buffer on the same input net, so that no level is added. Where that input
# net is a clock gate's output, the copies would all hang on the gate: on
# route-11 the sg13g2_slgcp_1 of chain[2].bank_gate drove four sg13g2_buf_16
# (98 fF) at 0.62 ns of slew and 0.52 ns of delay, and its bank registers
# arrived 2.504 ns late on extraction (final-clock-report). There a buffer of the
# same master beside the gate drives the original and its copies, a level that
# takes about 0.15 ns against the 0.35 ns that it saves at the gate.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm [expr {$x + $y}]]
    }
  }
  if {[llength $loads] <= 8 || $driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
    continue
  }
  set loads [lsort -integer -index 1 $loads]
  set input_net [[$driver findITerm A] getNet]
  set feeder ""
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set feeder [$iterm getInst]
    }
  }
  if {$feeder ne "" && ![string match sg13g2_buf* [[$feeder getMaster] getName]]} {
    set name [$driver getName]_feed
    set feed [odb::dbInst_create $block [$driver getMaster] $name]
    set feed_net [odb::dbNet_create $block ${name}_net]
    $feed_net setSigType CLOCK
    [$feed findITerm A] connect $input_net
    [$feed findITerm X] connect $feed_net
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $feed_net
    lassign [$feeder getLocation] x y
    $feed setLocation $x $y
    $feed setPlacementStatus PLACED
    set input_net $feed_net
    puts "cts: [$feeder getName] ([[$feeder getMaster] getName]) drives [$feed getName] ahead of its split net"
  }
  for {set first 8} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set name [$driver getName]_split_[expr {$first / 8}]
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input_net
    [$copy findITerm X] connect $copy_net
    set pins {}
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $copy_net
      lappend pins $iterm
    }
    place_at_centre $copy $pins
  }
  puts "cts: [$net getName] split into groups of eight"
}

# The builder hangs a few registers straight on a branch net of its tree, beside
# the buffers of the next level: on route-7 u_measure_path.line[0].delay_line.
# read_data[17]_reg sat on clknet_7_0__leaf_clk_root_regs, a net of 960 um from
# the branch buffer down to the leaf buffers at the core's south edge, and its
# clock pin saw 237 ps of slew at the typical corner (limit 150 ps). Such
# registers get a leaf buffer of their own, of the leaves' master, at their
# centre, which gives them the level that their neighbours have. Only nets of
# more than 250 um (half perimeter) are taken: the tree's repair buffers stand
# on some short leaf nets beside registers too (150 such nets in all, 438
# registers), where the slew is low and the tree's balance is kept. A clock
# gate more than 200 um from the buffer that drives it gets a buffer of its own
# beside it too: at the tree stage of route-8, u_fit_unit's gate stood 730 um
# from its buffer, with 152 ps at the typical corner. The gates' delay buffers
# below then balance their branches as before.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set branch_leaves 0
set branch_registers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_buf* $master]} {
      incr buffers
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    }
  }
  if {$buffers == 0 || [llength $registers] == 0} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span <= 250} {
    continue
  }
  set name branch_leaf_$branch_leaves
  set leaf [odb::dbInst_create $block $leaf_master $name]
  set leaf_net [odb::dbNet_create $block ${name}_net]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $net
  [$leaf findITerm X] connect $leaf_net
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  place_at_centre $leaf $registers
  puts [format "cts: %d registers on branch %s (%.0f um) moved to %s" [llength $registers] [$net getName] $span $name]
  incr branch_leaves
  incr branch_registers [llength $registers]
}
puts "cts: $branch_registers registers and clock gates on branch nets get $branch_leaves leaf buffers"
set far_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  lassign [$inst getLocation] gate_x gate_y
  set distance [expr {(abs($gate_x - $driver_x) + abs($gate_y - $driver_y)) / double($dbu)}]
  if {$distance <= 200} {
    continue
  }
  set name gate_leaf_$far_gates
  set leaf [odb::dbInst_create $block $leaf_master $name]
  set leaf_net [odb::dbNet_create $block ${name}_net]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $net
  [$leaf findITerm X] connect $leaf_net
  $clock_pin disconnect
  $clock_pin connect $leaf_net
  $leaf setLocation $gate_x $gate_y
  $leaf setPlacementStatus PLACED
  puts [format "cts: clock gate %s %.0f um from its buffer gets %s" [$inst getName] $distance $name]
  incr far_gates
}
puts "cts: $far_gates clock gates far from their buffers get a buffer beside them"

# The builder's branch points that fall on a macro are legalized into the
# nearest channel, often the gap between the delay-line pairs: on route-9
# clkbuf_7_20__f_clk_root_regs drove five leaf buffers up to 660 um away, and
# its registers arrived 2.524 ns late on extraction. Each buffer of the free
# tree that drives two or more leaf buffers goes to the centre of its loads,
# and where that centre lies on a macro, to the load nearest to it. Moving the
# levels above as well, and the gated trees, made the latest register 0.17 ns
# later (run tree-1), since each move lengthens the net that feeds the buffer.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - 10 * $dbu}] [expr {[$box yMin] - 10 * $dbu}] \
      [expr {[$box xMax] + 10 * $dbu}] [expr {[$box yMax] + 10 * $dbu}]]
  }
}

proc on_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return 1
    }
  }
  return 0
}

proc tree_buffer {inst} {
  return [string match sg13g2_buf* [[$inst getMaster] getName]]
}

proc buffer_height {inst} {
  global heights
  if {[dict exists $heights $inst]} {
    return [dict get $heights $inst]
  }
  set height 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    set load [$iterm getInst]
    if {![$iterm isOutputSignal] && [tree_buffer $load]} {
      set height [expr {max($height, [buffer_height $load] + 1)}]
    }
  }
  dict set heights $inst $height
  return $height
}

set heights {}
set branches {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] && [tree_buffer $inst]} {
    lappend branches [list $inst [buffer_height $inst]]
  }
}
set moved_branches 0
foreach entry [lsort -integer -index 1 $branches] {
  set inst [lindex $entry 0]
  if {[lindex $entry 1] != 1 || ![string match *clk_root_regs [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] < 2} {
    continue
  }
  set x 0
  set y 0
  foreach load $loads {
    lassign [$load getLocation] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  lassign [$inst getLocation] old_x old_y
  if {abs($x - $old_x) + abs($y - $old_y) < 100 * $dbu} {
    continue
  }
  if {[on_macro $x $y]} {
    set nearest ""
    foreach load $loads {
      lassign [$load getLocation] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set target [list $load_x $load_y]
      }
    }
    lassign $target x y
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved_branches
}
puts "cts: $moved_branches branch buffers moved to the centre of their loads"

source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

# The builder's list holds sg13g2_buf_8 alone, so its leaves are eight-times
# buffers whatever their load. A four-times leaf takes about 0.12 ns longer at
# the slow corner, so a leaf becomes sg13g2_buf_4 where its latest register
# arrives by 2.27 ns, which keeps it 0.1 ns inside the 2.5 ns target for the
# extracted wires, and where the slew at its pins stays within 0.16 ns at the
# slow corner (about 100 ps at the typical one, against 150 ps). Buffers that
# drive a clock gate keep their size, since the gate's branch follows them.
proc load_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    set worst [expr {max($worst, [get_property [get_pins $name] slew_max])}]
  }
  return $worst
}

proc latest_load {inst} {
  set latest 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set pin [get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/CLK"]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

set small_leaf [[ord::get_db] findMaster sg13g2_buf_4]
set large_leaf [[ord::get_db] findMaster sg13g2_buf_8]
set candidates {}
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|branch_leaf|gate_leaf)} [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_8"} {
    continue
  }
  set leaf 1
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isOutputSignal] && ([tree_buffer [$iterm getInst]] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1")} {
      set leaf 0
    }
  }
  if {$leaf && [latest_load $inst] < 2.27} {
    lappend candidates $inst
  }
}
foreach inst $candidates {
  $inst swapMaster $small_leaf
}
estimate_parasitics -placement
set small_leaves 0
foreach inst $candidates {
  if {[load_slew $inst] > 0.16} {
    $inst swapMaster $large_leaf
  } else {
    incr small_leaves
  }
}
estimate_parasitics -placement
puts "cts: $small_leaves leaf buffers resized to sg13g2_buf_4"

# The tree builder clocks every gate at about the same time, but a gate's own
# branch takes two to five levels, from 36 registers to 718. Each gated branch
# whose mean arrival at the slow corner is more than 60 ps ahead of the free
# registers gets buffers ahead of its gate, as long as its latest register
# stays 0.15 ns ahead of the latest free one.

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_buf* [$master getName]] || [string match sg13g2_inv* [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set sinks [concat $sinks [clock_sinks [$output getNet]]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# mean and latest arrival at the flops among the sinks
proc late_arrivals {iterms} {
  set total 0.0
  set latest 0.0
  set count 0
  foreach iterm $iterms {
    if {[[$iterm getMTerm] getName] ne "CLK" || [string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set name "[string map {\\ {}} [[$iterm getInst] getName]]/CLK"
    set arrival [get_property [get_pins $name] arrival_max_rise]
    set total [expr {$total + $arrival}]
    set latest [expr {max($latest, $arrival)}]
    incr count
  }
  return [list [expr {$total / $count}] $latest]
}

set gates {}
foreach iterm [clock_sinks [$block findNet clk_root]] {
  if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates [$iterm getInst]
  }
}
set gate_buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set gate_buffers 0
for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -placement
  lassign [late_arrivals [clock_sinks [$block findNet clk_root]]] free_mean free_latest
  set added 0
  foreach gate $gates {
    lassign [late_arrivals [clock_sinks [[$gate findITerm GCLK] getNet]]] gated_mean gated_latest
    set lead [expr {min($free_mean - $gated_mean, $free_latest - $gated_latest - 0.15)}]
    if {$lead <= 0.06} {
      continue
    }
    for {set count 0} {$count < max(1, round($lead / 0.15))} {incr count} {
      set input [$gate findITerm CLK]
      set input_net [$input getNet]
      set buffer [odb::dbInst_create $block $gate_buffer_master clock_gate_delay_$gate_buffers]
      set net [odb::dbNet_create $block clock_gate_delayed_$gate_buffers]
      $net setSigType CLOCK
      $input disconnect
      [$buffer findITerm A] connect $input_net
      [$buffer findITerm X] connect $net
      $input connect $net
      $buffer setLocation {*}[$gate getLocation]
      $buffer setPlacementStatus PLACED
      incr gate_buffers
      incr added
    }
  }
  if {$added == 0} {
    break
  }
}
puts "cts: $gate_buffers buffers ahead of clock gates"

# The port registers of each interface are balanced against the mean arrival
# of all registers, from which their budgets count. A port register more than
# 0.12 ns ahead of it at the slow corner gets a buffer of its own on its leaf
# net, one for each leaf.
estimate_parasitics -placement
set all_pins [all_registers -rise_clock clk -edge_triggered -clock_pins]
set total 0.0
set core_pins {}
foreach pin $all_pins {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  dict set core_pins [get_full_name $pin] 1
}
set core_mean [expr {$total / [llength $all_pins]}]
set early {}
foreach patterns {rx_data* coef_* tone_* {tx_in* tx_out*} {scan_in* scan_out*}} {
  set cells {}
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set cells [concat $cells [get_fanout -from $inputs -endpoints_only -only_cells]]
  }
  if {[llength $outputs]} {
    set cells [concat $cells [get_fanin -to $outputs -startpoints_only -only_cells]]
  }
  foreach cell $cells {
    set pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if {[llength $pin] == 1 && [dict exists $core_pins [get_full_name $pin]] && [get_property $pin arrival_max_rise] < $core_mean - 0.12} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend early [[$iterm getNet] getName] [get_full_name $pin]
    }
  }
}
set skew_buffers 0
dict for {net_name pins} $early {
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [string map {\\ {}} $net_name]] \
    -load_pins [get_pins [lsort -unique $pins]] -buffer_name port_skew_buffer_$skew_buffers -net_name port_skew_$skew_buffers
  incr skew_buffers
}
puts [format "cts: %d port registers on %d leaves delayed by a buffer" [llength [concat {*}[dict values $early]]] $skew_buffers]

# A buffer beside the pin buffer feeds one buffer for the delay lines, one for
# the banks and one for the coefficient store, each driving a buffer beside
# every macro of its group. One buffer for
# eight banks gave 0.97 ns of slew at their clock pins, on a 0.38 ns limit.
set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
set sram_buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer]
[$sram_buffer findITerm A] connect $port_net
[$sram_buffer findITerm X] connect $sram_net
$sram_buffer setLocation [expr {$pin_x + 10 * $dbu}] $pin_y
$sram_buffer setPlacementStatus PLACED

foreach group {line bank coef} pattern {*delay_line* *measure_banks* *coef_store*} {
  set net [odb::dbNet_create $block sram_clock_$group]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$group]
  [$buffer findITerm A] connect $sram_net
  [$buffer findITerm X] connect $net
  set inputs {}
  set macros 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} {
      continue
    }
    set pins {}
    foreach iterm $sram_pins {
      if {[$iterm getInst] eq $inst} {
        lappend pins $iterm
      }
    }
    set leaf_net [odb::dbNet_create $block sram_clock_${group}_$macros]
    $leaf_net setSigType CLOCK
    set leaf [odb::dbInst_create $block $buffer_master sram_clock_buffer_${group}_$macros]
    [$leaf findITerm A] connect $net
    [$leaf findITerm X] connect $leaf_net
    foreach iterm $pins {
      $iterm connect $leaf_net
    }
    place_at_centre $leaf $pins
    lappend inputs [$leaf findITerm A]
    incr macros
  }
  place_at_centre $buffer $inputs
  puts "cts: sram_clock_$group drives $macros macro buffers"
}

# Spare cells are dont_touch from here on, so that no repair moves or resizes
# one. The flops get it only now, since a dont_touch sink stops the tree builder.
set_dont_touch [get_cells spare_*]

# In shift mode both clock ports carry one tester clock. Where the reg_clk tree,
# with a hundred flops beside their pins, arrived first, its paths into clk
# flops missed hold (route-2, and route-3 at the fast corner), and where it
# arrives last, the paths from clk flops into its synchronizers would. Buffers
# ahead of its root bring its mean arrival close to that of clk. The clk tree's
# wires slow down less than cells at the slow corner, so the chain ends where
# one more buffer would widen the larger of the two offsets. The buffers stand
# west of the pass-through corridor.
set corridor_left [$core_box xMax]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$core_box xMax] && [$box yMin] == [$core_box yMin] && [$box yMax] == [$core_box yMax]} {
    set corridor_left [expr {min($corridor_left, [$box xMin])}]
  }
}
foreach bpin [[$block findBTerm reg_clk] getBPins] {
  set pin_box [$bpin getBBox]
}
set register_net [[$block findBTerm reg_clk] getNet]
set loads [$register_net getITerms]

proc register_offsets {} {
  estimate_parasitics -placement
  set offsets {}
  foreach corner {slow fast} {
    lappend offsets [expr {[mean_clock_arrival reg_clk $corner] - [mean_clock_arrival clk $corner]}]
  }
  return $offsets
}

proc widest {offsets} {
  return [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
}

set delay_master [[ord::get_db] findMaster sg13g2_buf_2]
set driver_net $register_net
set offsets [register_offsets]
set stages 0
while {$stages < 32} {
  set cell [odb::dbInst_create $block $delay_master reg_clk_delay_$stages]
  set net [odb::dbNet_create $block reg_clk_delayed_$stages]
  $net setSigType CLOCK
  [$cell findITerm A] connect $driver_net
  [$cell findITerm X] connect $net
  $cell setLocation [expr {$corridor_left - (40 + 8 * ($stages % 16)) * $dbu}] \
    [expr {[$pin_box yMin] - ($stages / 16) * 4 * $dbu}]
  $cell setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  set next_offsets [register_offsets]
  if {[widest $next_offsets] >= [widest $offsets]} {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $driver_net
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    break
  }
  set driver_net $net
  set offsets $next_offsets
  incr stages
}
estimate_parasitics -placement
puts [format "cts: %d buffers ahead of the reg_clk tree, reg_clk %+.3f ns from clk at the slow corner, %+.3f at the fast corner" \
  $stages {*}$offsets]

global_connect
legalize -max_displacement {300 100}
check_placement -verbose

save_stage clock_tree
