# Wadi-WFST sign-off limits, from the requirements

kind = "block"
kit = "asap7"

# twice the planned 50,000 cells
cells = 100000

# 3% of the supply at 1.25 times the workload's power is 2.4% at that power
[limits]
ir_drop_pct = 2.4

# signals on M1 to M7, the grid up to M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR and power at the slow corner, with the stated SRAM figures (estimates)
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_2048x39 = 3.5
macro_mw.fakeregfile_128x64 = 1.5

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# fabric clock
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.035]

# scan shift on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# arc requests and arc streams
[[timing.port]]
name = ["arc*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# score stream
[[timing.port]]
name = ["score_*"]
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

# committed words
[[timing.port]]
name = ["word_*"]
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

# AHB-Lite, against the fabric clock
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# every port in scan shift, 40% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads at the block's edge
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained rate of 0.6 arcs per lane per cycle over a full-beam frame
[[goal]]
figure = "sustained_arcs_per_lane"
value = "bench_sustained_arcs_per_cycle / bench_lanes"
min = 0.6

# outline fixed at RTL freeze from 53% utilization: 240 x 240 um
[[goal]]
figure = "die_area_um2"
min = 57600
max = 57600
