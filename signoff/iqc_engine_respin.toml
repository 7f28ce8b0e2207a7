include = ["signoff/iqc_engine.limits.toml", "signoff/iqc_engine.power.toml"]
design = "eco/iqc_engine_respin.json"

# the respin's views, and the patched RTL resynthesized
[files]
synth = "build/iqc_engine_respin/tree/build/iqc_engine/synth.v"
odb = "build/iqc_engine_respin/final.odb"
gds = "build/iqc_engine_respin/final.gds"

# A metal-only change of the base's final database: spares are connected and
# nothing else moves, so no exception is listed. The logic changes by design,
# so it is proved by equiv against the resynthesized RTL rather than kept here.
[frozen]
start = "build/iqc_engine/final.odb"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# drivers and loads
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# scan chain ends, functional mode
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# budgets, shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[timing]
max_fanout = 8
max_delay_ns = 10.0

# register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.cross_req*", "u_reg_port.cross_tag*"]
reason = "request level and its tag into clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.cross_write*", "u_reg_port.cross_addr*", "u_reg_port.cross_wdata*"]
reason = "direction, address and write data loaded with the tag one register cycle before the request rises and changed only when the register side takes its next request, after the core side has let this one go; no reset clears them, so they are stable whenever the synchronized request is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.cross_ack*", "u_reg_bridge.core_idle*", "u_core_reset.sync_out*"]
reason = "acknowledge level, its echoed tag, the idle level and the core reset level into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.cross_rdata*"]
reason = "read data loaded with the acknowledge and held until the next request is served, sampled when the synchronized acknowledge is seen"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan mode bypasses both reset synchronizers, and the tester holds both resets released while the chains shift"

# constant fields of the link words
[[allow]]
what = "constant_output"
names = ["coef_data[16]", "coef_data[17]", "coef_data[18]", "coef_data[19]", "coef_data[20]", "coef_data[21]", "coef_data[22]", "coef_data[23]"]
reason = "bits 23 to 16 of a coefficient word are 0 in the link format"

[[allow]]
what = "constant_output"
names = ["tone_data[0]", "tone_data[1]", "tone_data[2]", "tone_data[3]", "tone_data[4]", "tone_data[5]", "tone_data[6]", "tone_data[7]", "tone_data[8]", "tone_data[9]", "tone_data[10]", "tone_data[11]", "tone_data[12]", "tone_data[13]", "tone_data[14]", "tone_data[15]", "tone_data[16]", "tone_data[17]", "tone_data[18]"]
reason = "bits 18 to 0 of a tone word are 0 in the link format"

[[allow]]
what = "constant_output"
names = ["tone_data[21]"]
reason = "with three lanes a slot has at most three tones, so the top bit of the tone count is always 0"

# synthesis
[[retimed]]
registers = ["u_measure_path.lane[*].sdft_lane.step[0]"]
reason = "the phase step is loaded at every start with an odd value and has no reset, so synthesis makes its bit 0 the constant 1; the phase that it feeds is read only after a start"

# scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch ahead of the reg_clk flops at the tail of one scan chain, open while clk is low"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
modes = ["shift"]
reason = "in shift mode clk and reg_clk carry one tester clock in phase, and the lockup latch holds the last core bit while clk is high, so the reg_clk flops take it half a cycle later"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the eight chains are stitched after global placement"
