source [file join [file dirname [info script]] setup.tcl]

read_views
read_verilog $build/synth.v
link_design $design
read_constraints

# scan flops go in before the grid, which scan_replace does not survive
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

# core sized for the cells and macros at the target utilization
set utilization 0.52
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width 0.48
set row_height 3.78
set core_width [expr {sqrt(($cell_area + $macro_area) / $utilization * 2.0 / 3.0)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil(1.5 * $core_width / $row_height) * $row_height}]
set margin_x [expr {32 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source $root/flow/macros.tcl
source $root/flow/pins.tcl
source $root/flow/pdn.tcl

save_stage floorplan
