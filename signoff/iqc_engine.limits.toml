kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # twice the planned 32,000

[limits]
ir_drop_pct = 2.5              # per rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the chip

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.138              # 122.88 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0               # 50 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0               # 25 MHz scan shift
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# port budgets, functional mode
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "tone_*"
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]

[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# throughput, one slot per 1,024 cycles
[[goal]]
figure = "cycles_per_slot"
value = "bench_sweep_cycles / bench_sweep_slots"
max = 1025

# outline at 52% utilization before spares, from the frozen RTL
# (core 1,479.36 x 2,222.64 um, die 1,510.08 x 2,252.88 um)
[[goal]]
figure = "die_area_um2"
max = 3410000

# release 1.1: area and power recovery against route-9
# (1,000,288 um2 of cells, 86.4 mW on the workload)
[[goal]]
figure = "cell_area_um2"
max = 910000

[[goal]]
figure = "power_mw"
max = 78
