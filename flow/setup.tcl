set design iqc_engine
set root [file normalize [file join [file dirname [info script]] ..]]
set build $root/build/$design
if {[info exists ::env(FLOW_BUILD)]} {
  set build $::env(FLOW_BUILD)
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set threads 8
if {[info exists ::env(FLOW_THREADS)]} {
  set threads $::env(FLOW_THREADS)
}
set_thread_count $threads
file mkdir $build

# views
proc read_views {} {
  global kit macros
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
  define_corners slow fast
  read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach macro $macros {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
  }
}

# The flow times the func constraints with scan_en and scan_mode left free, so
# that the scan enable net is buffered and shift paths are repaired as well.
proc read_constraints {} {
  global root platform
  read_sdc $root/constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports scan_mode]
  set_input_delay -clock clk 4.0 [get_ports {scan_en scan_mode}]

  # Both are constants in every signed-off mode and change only between test
  # phases, many tester cycles apart, so their hold is not repaired.
  set_false_path -hold -from [get_ports {scan_en scan_mode}]
  source $platform/setRC.tcl

  # Estimates take each layer's values from sign-off's extraction of route-3,
  # with capacitance scaled by 1.12 slow and 0.88 fast as there. The platform's
  # file has up to six times the resistance and under half the Metal5
  # capacitance, and hid 2 ns of setup on long nets driven by small gates.
  foreach {corner scale} {slow 1.12 fast 0.88} {
    foreach {layer fF} {Metal2 0.165 Metal3 0.191 Metal4 0.178 Metal5 0.207} {
      set_layer_rc -corner $corner -layer $layer -resistance 0.00044 -capacitance [expr {$fF * $scale / 1000.0}]
    }
    set_wire_rc -corner $corner -resistance 0.00044 -capacitance [expr {0.183 * $scale / 1000.0}]
  }

  # The platform gives vias a tenth of the kit's resistance, which sign-off
  # uses, and long nets across the SRAM channels change layer often.
  foreach {via ohms} {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
    set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
  }
}

# supplies of cells and macros
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

proc open_stage {name} {
  global build
  read_views
  read_db $build/$name.odb
  read_constraints
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb.tmp
  file rename -force $build/$name.odb.tmp $build/$name.odb
}

# Detailed placement around the fixed cells. Repair may have upsized scan flops
# that stand fixed at the SRAM pins, in the corridor or in the spare clusters,
# and those are legalized with the rest and fixed again.
proc legalize {args} {
  set resized {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "FIRM" && [string match sg13g2_sdfrbpq_* $master] && $master ne "sg13g2_sdfrbpq_1"} {
      $inst setPlacementStatus PLACED
      lappend resized $inst
    }
  }
  detailed_placement {*}$args
  foreach inst $resized {
    $inst setPlacementStatus FIRM
  }
  clear_corridor
}

# buffers and inverters that serve a port, the pass-through register or a spare
# cluster, directly or behind others of their kind
proc corridor_repeater {inst {depth 0}} {
  if {$depth > 3 || ![regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      if {[string match u_tx_stage.* [$neighbour getName]] || [string match spare* [$neighbour getName]]
          || [corridor_repeater $neighbour [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# Logic that legalization leaves in the corridor goes just west of it, legalized
# with the corridor blocked and everything else fixed, so that the corridor holds
# only the bus, its repeaters and the spares.
proc clear_corridor {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMax] == [$core xMax] && [$box yMax] - [$box yMin] == [$core dy]} {
      set corridor $blockage
    }
  }
  set box [$corridor getBBox]
  set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set left [lindex $bounds 0]
  set moved {}
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $left && ![corridor_repeater $inst]} {
      $inst setLocation [expr {$left - [$cell getDX]}] [$cell yMin]
      lappend moved $inst
    } else {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  if {[llength $moved] > 0} {
    set hard [odb::dbBlockage_create $block {*}$bounds]
    odb::dbBlockage_destroy $corridor
    # The rows west of the register port are full, and a flop moved out there
    # can find no site within 100 um (DPL-0036 on the gated banks' placement).
    if {[catch {detailed_placement -max_displacement {100 40}}]} {
      detailed_placement -max_displacement {300 150}
    }
    set corridor [odb::dbBlockage_create $block {*}$bounds]
    $corridor setSoft
    odb::dbBlockage_destroy $hard
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  puts "place: [llength $moved] cells moved out of the corridor"
}

set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Setup repair can string long runs of buffers onto a side path (50 of them
# ahead of one bank bin register after the tree). They are taken out and the
# path repaired again by sizing alone.
proc remove_buffer_chains {stage} {
  set chained {}
  foreach inst [get_cells -quiet rebuffer*] {
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {[llength $loads] == 1 && [string match rebuffer* [get_full_name [get_cells -of_objects $loads]]]} {
      lappend chained [get_full_name $inst]
    }
  }
  puts "$stage: [llength $chained] chained rebuffers removed"
  if {[llength $chained] > 0} {
    remove_buffers {*}$chained
    repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap"
  }
}
