source [file join [file dirname [info script]] setup.tcl]

open_stage global_place
set_dont_use $dont_use
source $root/flow/reports.tcl

# The respin ties the rounding enable high, so the carry-in path is repaired as
# if it were already enabled.
set_case_analysis 1 [get_pins u_fit_unit.u_round_tie.u_tie/L_LO]

# That path must keep 1 ns of setup slack, so repair sees it a nanosecond short.
set round_gate [get_cells -of_objects [get_pins -of_objects [get_nets u_fit_unit.round_enable] -filter "direction == input"]]
set_max_delay 7.138 -through $round_gate

set block [ord::get_db_block]

# The corridor kept logic out of global placement. From here on it is a soft
# blockage, so that repair can put repeaters of the bus and the ports there.
set core [$block getCoreArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$core xMax] && [$box yMin] == [$core yMin] && [$box yMax] == [$core yMax] && ![$blockage isSoft]} {
    set corridor [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $corridor setSoft
    odb::dbBlockage_destroy $blockage
  }
}

# The rows between stacked macros were kept free of logic in global placement.
# From here on they take repair buffers, clock buffers and spares.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set halo 0
  foreach inst [$block getInsts] {
    set macro [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$macro xMin] < [$box xMax] && [$box xMin] < [$macro xMax]
        && [$macro yMin] < [$box yMax] && [$box yMin] < [$macro yMax]} {
      set halo 1
      break
    }
  }
  if {!$halo} {
    $blockage setSoft
  }
}

# One tie cell for each load, the kept rounding tie left alone. This follows
# global placement, because the SRAMs' tied pins face rows that global
# placement kept empty.
set_dont_touch [get_cells u_fit_unit.u_round_tie.u_tie]
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# spare clusters, before the chains so that their flops are stitched in
source $root/flow/spares.tcl

# The RTL ties scan_out low until the chains exist, so those ties go first.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
  }
}

# scan chains stitched by location into the existing scan ports
source $root/flow/scan.tcl

# ties left without a load by the stitching go
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]] && ![string match spare* [$inst getName]]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
    }
  }
}

# every endpoint constrained once the chains are in
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# a buffer at every port, then electrical repair and legal placement
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

detailed_placement -max_displacement {500 300}
clear_corridor

# setup repair on legal placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap,buffer"
remove_buffer_chains placement
repair_design -slew_margin 20 -cap_margin 20

# Spare flops go back to their own size, since their neighbours in the cluster
# are fixed. They carry no dont_touch, which would stop repair and the clock tree.
set spare_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
foreach inst [$block getInsts] {
  if {[string match spare*flop* [$inst getName]] && [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    $inst swapMaster $spare_master
  }
}

# A chain can hop from a spare flop to a cluster 800 um away, and once the flop
# is back at its own size nothing later can buffer that net, since spare nets
# are dont_touch from the clock tree on. Such a net gets a repeater beside the flop.
estimate_parasitics -placement
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set repeaters 0
foreach inst [$block getInsts] {
  if {![string match spare*flop* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [get_property [get_pins [$inst getName]/Q] slew_max] < 0.6} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_repeater_$repeaters]
  set buffered [odb::dbNet_create $block scan_repeated_$repeaters]
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      $iterm disconnect
      $iterm connect $buffered
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  incr repeaters
}
puts "place: $repeaters long scan nets of spare flops buffered"
# A buffer that repair puts over a delay line can be 120 um from the nearest row.
legalize -max_displacement {300 150}
check_placement -verbose

unset_path_exceptions -through $round_gate
unset_case_analysis [get_pins u_fit_unit.u_round_tie.u_tie/L_LO]
estimate_parasitics -placement
report_read_nets $build/place_read_nets.rpt
report_round_path $build/place_round_path.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -path_group clk -group_path_count 20 -endpoint_path_count 1 -format end > $build/place_endpoints.rpt
report_checks -path_delay max -path_group clk -group_path_count 3 -fields {fanout cap slew} -digits 3 > $build/place_timing.rpt
report_design_area

save_stage place
write_verilog $build/place.v
