yosys -import

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set work $::env(ECO_WORK)
file mkdir $work

# Gates from their Liberty functions. Flops, latches, clock gates and macros
# stay black boxes, and their pins are the points compared.
read_liberty -ignore_miss_func $cells
read_liberty -lib -ignore_redef $cells
foreach macro $macros {
  read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
blackbox sg13g2_dfrbp* sg13g2_sdf* sg13g2_dlh* sg13g2_dll*

# the synthesized RTL and the netlist of the changed database
read_verilog $::env(ECO_GOLD)
yosys rename iqc_engine gold
read_verilog $::env(ECO_GATE)
yosys rename iqc_engine gate

proc rename_cells {module path} {
  set stream [open $path]
  yosys cd $module
  foreach line [split [read $stream] "\n"] {
    if {[llength $line] == 2} {
      yosys rename [lindex $line 0] [lindex $line 1]
    }
  }
  yosys cd ..
  close $stream
}

# Spare flops take the names of the registers that they implement, and
# registers that synthesis named otherwise take their partners' names.
set pairs $work/pairs.txt
set command [list python3 [file join [file dirname [info script]] pair_registers.py] $cells $::env(ECO_GOLD) $::env(ECO_GATE) --out $pairs]
if {[info exists ::env(ECO_FLOPS)]} {
  rename_cells gate $::env(ECO_FLOPS)
  lappend command --flops $::env(ECO_FLOPS)
}
puts [exec {*}$command]
rename_cells gold $pairs
hierarchy -check

# functional mode, with the chains' ends left out
foreach module {gold gate} {
  yosys cd $module
  delete -port w:scan_en w:scan_mode w:scan_out
  connect -set scan_en 1'b0
  connect -set scan_mode 1'b0
  yosys cd ..
}
flatten gold gate
expose -evert gold/t:sg13g2_* gold/t:RM_* gate/t:sg13g2_* gate/t:RM_*
opt_clean gold gate

proc ports {selection} {
  global work
  tee -q -o $work/ports.txt select -list $selection
  set stream [open $work/ports.txt]
  set names {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^[^/]+/(.+)$} $line match name]} {
      dict set names $name 1
    }
  }
  close $stream
  return $names
}

# Scan pins, spare cells and the lockup latch exist only in the changed
# netlist. Any other point that is missing on either side fails the check.
set unmatched {}
set spare_inputs {}
foreach kind {i o} {
  set gold [ports gold/$kind:*]
  set gate [ports gate/$kind:*]
  foreach name [dict keys $gold] {
    if {![dict exists $gate $name]} {
      lappend unmatched "$name (only synthesized)"
    }
  }
  foreach name [dict keys $gate] {
    if {[dict exists $gold $name] || [regexp {^(spare_|scan_lockup_)} $name]} {
      continue
    }
    if {$kind eq "o" && [regexp {_reg\.(SCD|SCE)$} $name]} {
      continue
    }
    lappend unmatched "$name (only changed)"
  }
  if {$kind eq "i"} {
    foreach name [dict keys $gate] {
      if {![dict exists $gold $name]} {
        lappend spare_inputs $name
      }
    }
  }
}
if {[llength $unmatched] > 0} {
  puts "equivalence: [llength $unmatched] unmatched points, first [lrange $unmatched 0 19]"
  exit 1
}
delete -port gate/o:*_reg.SCD gate/o:*_reg.SCE gate/o:spare_* gate/o:scan_lockup_*
yosys cd gold
foreach name $spare_inputs {
  add -input $name 1
}
yosys cd ..

# both sides as gates, for a comparison output by output
design -save both
foreach module {gold gate} {
  design -load both
  hierarchy -top $module
  opt_clean -purge
  check -assert
  aigmap
  write_blif $work/$module.blif
}

# A one-hot state register takes only its valid codes: all flops at 0 for
# the reset state, whose bit is stored inverted, or that bit and one other at
# 1. Synthesis is free to treat other codes in any way, so both sides read the
# state from one decoder of a few free inputs.
proc one_hot {path register} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set lines [split $text "\n"]
  set index [lsearch -glob $lines ".inputs *"]
  set inputs {}
  set bits {}
  foreach name [lrange [regexp -all -inline {\S+} [lindex $lines $index]] 1 end] {
    if {[regexp "^[string map {. \\.} $register]\\\[(\[0-9\]+)\\\]_reg\\.Q\$" $name match bit]} {
      lappend bits $bit
    } else {
      lappend inputs $name
    }
  }
  set count [llength $bits]
  if {$count < 3} {
    error "equivalence: $register has $count state flops"
  }
  set width [expr {int(ceil(log($count) / log(2)))}]
  set selects {}
  for {set i 0} {$i < $width} {incr i} {
    lappend selects "$register.code\[$i\]"
  }
  lset lines $index ".inputs [join [concat $inputs $selects] { }]"
  set decoder {}
  for {set bit 0} {$bit < $count} {incr bit} {
    lappend decoder ".names [join $selects { }] $register\[$bit\]_reg.Q"
    for {set code 1} {$code < $count} {incr code} {
      if {$bit == 0 || $bit == $code} {
        set cube ""
        for {set i 0} {$i < $width} {incr i} {
          append cube [expr {($code >> $i) & 1}]
        }
        lappend decoder "$cube 1"
      }
    }
  }
  set end [lsearch -exact $lines ".end"]
  set lines [linsert $lines $end {*}$decoder]
  set stream [open $path w]
  puts -nonewline $stream [join $lines "\n"]
  close $stream
}
foreach module {gold gate} {
  one_hot $work/$module.blif u_reg_file.state
}

set result [exec yosys-abc -c "cec $work/gold.blif $work/gate.blif" 2>@1]
puts $result
if {![regexp {Networks are equivalent} $result]} {
  puts "equivalence: FAIL"
  exit 1
}
puts "equivalence: PASS"
