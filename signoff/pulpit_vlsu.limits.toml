# Pulpit-VLSU top level: spine, clock trunk and ring turns, with eight hardened lane slices
kind = "block"
kit = "asap7"

# twice the planned 17,000 cells of the spine and top
cells = 34000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.010, 0.028]

# scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# register port, asynchronous to clk
[[timing.clock]]
name = ["reg_clk"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# port budgets, counted from the mean clock arrival at the registers
[[timing.port]]
name = ["lane_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["bank_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["seq_*"]
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# 2.5% per rail is shared between the levels: 1.5% at the top, 1.0% inside a slice
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained unit-stride rate, printed by the workload run of the testbench
[[goal]]
figure = "bench_load_elements_per_cycle"
min = 8.0

[[goal]]
figure = "bench_store_elements_per_cycle"
min = 8.0

# farthest bank and lane, 4-cycle L2 access, no contention
[[goal]]
figure = "bench_load_latency_cycles"
max = 26

[[goal]]
figure = "bench_credit_return_cycles"
max = 6

# block outline at RTL freeze: slices at 48% utilization, about 5:1 (780.678 x 149.850 um)
[[goal]]
figure = "die_area_um2"
max = 117000
