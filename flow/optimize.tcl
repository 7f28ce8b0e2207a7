source [file join [file dirname [info script]] setup.tcl]

set post_route_input route
set post_route_parasitics {extract optimize_0}
source $root/flow/post_route.tcl

file delete $build/optimize_figures.txt
figures optimize before

# Every signal net is routed again at the end of this stage, and that route
# can double the load of a long net without changing its length or layers,
# from the wires it lays beside it (the tx_in net of input21037 went from 0.154
# to 0.311 pF on route-9's fix stage). So buffers and inverters are sized at
# two thirds of their limit, port buffers and corridor repeaters at four
# fifths, which keeps the corridor's changes few (route-8 upsized 94 of them
# at two thirds).
set masters [cell_masters]
remove_fill
global_route -start_incremental
upsize_for_load optimize $build/optimize_capacitance.rpt 0.2 0.24

# Repair on the extracted parasitics. Placement estimates for the new nets
# stop repair inside an incremental route (EST-0104), so those nets have no
# wire until the stage's extraction.
hold_round_path
repair_design -slew_margin 20 -cap_margin 20

# Setup is repaired with half a nanosecond in hand, which the full route can
# take: on route-8 macro_men[0] met by 0.405 ns before the round's full route,
# through an sg13g2_nand3_1 at 2.09 ns of slew, and missed by 0.128 ns after
# it, at 2.46 ns. The pass-through flops keep their size, since the corridor's
# legalization fixes them where they stand.
set pass_through [get_cells -quiet -filter "ref_name =~ sg13g2_sdfrbpq_*" u_tx_stage.*]
set_dont_touch $pass_through
repair_timing -setup -setup_margin 0.5 -sequence "unbuffer,sizeup,swap,buffer"
unset_dont_touch $pass_through
release_round_path

# Hold is not repaired here. The full route below moves clock wires as well as
# data wires, and on route-3 fast hold went from +0.05 ns at repair to
# -0.178 ns once routed (run record eco-1). The ECO stage repairs it on this
# stage's extraction and routes only the nets it changes.
legalize_changes optimize $masters {300 150}

# The incremental global route ends first, on the changed nets alone, and the
# wires are cleared after it, so the other nets keep their guides (clearing
# them first made every net a changed one, GRT-0232 on route-9).
# Every signal net is routed again: an incremental route rips up stubs at the
# SRAM pins and ports that the router cannot read back (DRT-1010,
# run record eco-1), once the session has extracted.
global_route -end_incremental -congestion_report_file $build/optimize_congestion.rpt
set rerouted 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "optimize: $rerouted nets routed again"
set markers [route_detailed optimize_drc]
set markers [antenna_passes optimize $markers]
finish_placement optimize

# saved before extraction: a database written after it loses the router's
# patches (7,891 Metal2 minimum-area markers at sign-off of route-7)
save_stage optimize

# The ECO stage reads this extraction rather than extracting again.
extract_corners optimize_1
figures optimize after
puts "optimize: $markers route markers"
stage_reports optimize
