yosys -import

set design iqc_engine
set root [file normalize [file join [file dirname [info script]] ..]]
set build $root/build/$design
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
file mkdir $build

# kit cells and macros as black boxes
read_liberty -lib $cell_lib
foreach macro $macros {
  read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# package first, then every module
set rtl $root/rtl
if {[info exists ::env(RTL_DIR)]} {
  set rtl $::env(RTL_DIR)
}
set sources [list $rtl/iqc_pkg.sv]
foreach file [lsort [glob $rtl/*.sv]] {
  if {$file ni $sources} {
    lappend sources $file
  }
}
read_slang --keep-hierarchy --top $design {*}$sources
hierarchy -check -top $design

# coarse and fine mapping with the hierarchy kept, so that cells can be counted by module
# Wide adders are mapped as Han-Carlson prefix trees, because the default ripple
# carry is far too slow for the fit unit's 66-bit accumulator at the slow corner.
# The generic ABC pass folds those trees back into ripples, so it skips the fit
# unit, whose update and accumulator adds are its tightest paths.
synth -top $design -booth -run :fine
synth -top $design -booth -noabc -extra-map +/choices/han-carlson.v -run fine:check
abc {*} {fit_unit*} %d
opt -fast
opt_clean -purge

# flip-flops named after their outputs
yosys rename -wire -suffix _reg {t:$_*DFF*}

# flip-flops and gates at the slow corner
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

abc -liberty $cell_lib {*}$dont_use_args -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"
opt_clean -purge
tee -o $build/synth_modules.txt stat -liberty $cell_lib

# flat netlist
flatten
opt_clean -purge
splitnets
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped
tee -o $build/synth_stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
