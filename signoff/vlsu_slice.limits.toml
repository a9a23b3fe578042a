# Pulpit-VLSU lane slice, hardened partition, placed eight times
kind = "block"
kit = "asap7"

# twice the planned 21,000 cells of one slice
cells = 42000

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

# 2.5% per rail is shared between the levels: 1.0% inside a slice, 1.5% at the top
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# static IR drop is analyzed at 1.5 mW per SRAM
[power]
macro_mw.fakeregfile_128x64 = 1.5
