source [file join [file dirname [info script]] .. flow setup.tcl]

set ::clock_tree_built 1
read_views
read_db $::env(RESPIN_BASE)
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# pins of every signal net, to find the nets that the changes touch
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      lappend list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend list [$bterm getName]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend places "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $places]
}

set before [net_pins]
set cells_before [cell_places]

# The spares and their nets are dont_touch from the clock tree on, so that no
# repair takes them. This change is the one they wait for.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }
}

# both changes, connections only
global_route -start_incremental
source $root/eco/round_half_up.tcl
source $root/eco/iteration_flags.tcl

# the spares wait for the next change as before
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

# Only the wires of nets whose pins changed are taken out, so that the router
# keeps every other net as the base routed it.
set after [net_pins]
set rerouted {}
foreach name [lsort [dict keys $after]] {
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
# wires that the detailed router cannot read back (DRT-1010)
source $root/flow/wires.tcl
set oblique 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![orthogonal $wire]} {
    odb::dbWire_destroy $wire
    lappend rerouted [$net getName]
    incr oblique
  }
}
puts "respin: $oblique nets with a segment that is not orthogonal"

global_route -end_incremental
set stream [open $build/respin_nets.txt w]
puts $stream [join $rerouted "\n"]
close $stream
puts "respin: [llength $rerouted] nets rerouted"

set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
detailed_route -output_drc $build/respin_drc.rpt -drc_report_iter_step 5 -droute_end_iter 20 -verbose 1

# Antenna repair by jumpers only, since a diode would add a cell. A touched
# net that still breaks the rule stops the stage.
proc touched_antennas {nets} {
  set count 0
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if {[llength [$net getITerms]] > 1} {
      incr count [check_antennas -net $name]
    }
  }
  return $count
}
set violations [touched_antennas $rerouted]
puts "respin: $violations antenna violations on the rerouted nets"
if {$violations > 0} {
  repair_antennas -jumper_only -iterations 3
  detailed_route -output_drc $build/respin_drc.rpt -drc_report_iter_step 5 -droute_end_iter 20 -verbose 1
  set violations [touched_antennas $rerouted]
  if {$violations > 0} {
    error "respin: $violations antenna violations on the rerouted nets after repair"
  }
}
check_antennas -report_file $build/respin_antennas.rpt

# The base is filled, so the filler step must find no gap.
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
set cells_after [cell_places]
if {$cells_after ne $cells_before} {
  set changed 0
  foreach line $cells_before {
    dict set old $line 1
  }
  foreach line $cells_after {
    if {![dict exists $old $line]} {
      incr changed
    }
  }
  error "respin: $changed cells added, moved or resized"
}
puts "respin: [llength $cells_after] cells, none added, moved or resized"

# views for the stream merge, equivalence and sign-off
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_power.v
save_stage final
