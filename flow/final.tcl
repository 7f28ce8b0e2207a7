source [file join [file dirname [info script]] setup.tcl]

open_stage eco

# views for the stream merge and the hand-off
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_power.v
save_stage final
