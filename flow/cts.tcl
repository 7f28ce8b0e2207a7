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

# The kit's fanout limit of 8 binds the clock nets too, so leaves take eight
# sinks at most and the trunk is buffered every 100 um.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 -repair_clock_nets

# One buffer for the delay lines, one for the banks and one for the coefficient
# store, each driving a buffer beside every macro of its group. One buffer for
# eight banks gave 0.97 ns of slew at their clock pins, on a 0.38 ns limit.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set dbu [$block getDbUnitsPerMicron]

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

foreach group {line bank coef} pattern {*delay_line* *measure_banks* *coef_store*} {
  set net [odb::dbNet_create $block sram_clock_$group]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$group]
  [$buffer findITerm A] connect $clock_net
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

# The clock port drives the tree's root and the three SRAM buffers, which lie
# up to 2 mm apart. A buffer at the pin takes that net from the port's driver.
set port_net [odb::dbNet_create $block clk_port]
$port_net setSigType CLOCK
set port_buffer [odb::dbInst_create $block $buffer_master clock_port_buffer]
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $port_net
}
[$port_buffer findITerm A] connect $clock_net
[$port_buffer findITerm X] connect $port_net
foreach bpin [[$block findBTerm clk] getBPins] {
  set pin_box [$bpin getBBox]
}
$port_buffer setLocation [expr {[$pin_box xMax] + 2 * $dbu}] [$pin_box yMin]
$port_buffer setPlacementStatus PLACED

# In shift mode both clock ports carry one tester clock, and the reg_clk tree,
# with a hundred flops beside their pins, arrived 2.7 ns before the clk tree
# (route-2): its paths into clk flops missed hold by up to 2.5 ns. Delay cells
# ahead of its root bring its mean arrival up to that of clk.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_arrival [mean_clock_arrival clk slow]
set register_arrival [mean_clock_arrival reg_clk slow]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set stages [expr {max(0, int(round(($core_arrival - $register_arrival) / 0.62)))}]
set register_net [[$block findBTerm reg_clk] getNet]
foreach bpin [[$block findBTerm reg_clk] getBPins] {
  set pin_box [$bpin getBBox]
}
set loads [$register_net getITerms]
set driver_net $register_net
for {set stage 0} {$stage < $stages} {incr stage} {
  set cell [odb::dbInst_create $block $delay_master reg_clk_delay_$stage]
  set net [odb::dbNet_create $block reg_clk_delayed_$stage]
  $net setSigType CLOCK
  [$cell findITerm A] connect $driver_net
  [$cell findITerm X] connect $net
  $cell setLocation [expr {[$pin_box xMin] - (10 + 8 * $stage) * $dbu}] [$pin_box yMin]
  $cell setPlacementStatus PLACED
  set driver_net $net
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $driver_net
}
puts [format "cts: clk arrives at %.3f ns, reg_clk at %.3f ns, %d delay cells ahead of the reg_clk tree" \
  $core_arrival $register_arrival $stages]

global_connect
legalize -max_displacement {300 100}
check_placement -verbose

save_stage clock_tree
