kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the 50,000-cell estimate

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.8
macro_mw.fakeram7_256x34 = 1.0
macro_mw.fakeregfile_64x64 = 1.0

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["pclk"]
modes = ["func", "bist", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# PORT BUDGETS
[[timing.port]]
name = ["axi_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]

[[timing.port]]
name = ["dsp_*", "cpl_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# THROUGHPUT
[[goal]]
figure = "bench_dispatch_mpps"
min = 425.0

[[goal]]
figure = "bench_push_mpps"
min = 425.0

# BIST
[[goal]]
figure = "bench_bist_cycles"
max = 49999

# OUTLINE
# Fixed at RTL freeze: a 2:1 die of 311.04 x 155.52 um, 56% utilization counting halos on the frozen cell area.
[[goal]]
figure = "die_area_um2"
max = 48373.0
