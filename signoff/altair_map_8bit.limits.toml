# altair_map_8bit: the specification's targets for the 8-bit derivative of the
# 800 MHz part's low-power revision, with 8-bit state metrics and a two-macro
# forward-metric store, laid out in the cost-reduced slot
kind = "block"
kit = "asap7"

# ceiling at twice the estimate of about 30,000 cells at width 8
cells = 60000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

# axi_clk and its forwarded copy axi_clk_out
[[timing.clock]]
name = "axi_clk*"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.070]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# sample link, west edge
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# axi4-lite, forwarded axi clock and interrupt, north edge
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.25]

# 48 decoded bit pairs per 64 cycles, from the testbench's workload run
[[goal]]
figure = "bench_pairs_per_64_cycles"
min = 48.0

# the cost-reduced slot: a 3:2 outline of at most 14,000 um2
[[goal]]
figure = "die_area_um2"
max = 14000.0

# ir allowance: each macro counts its full-activity power on top of its
# workload figure, since a gated macro's workload figure no longer stands for
# full activity; 10 x 4.0 + 4 x 1.5 = 46.0 mW in all
[power]
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeram7_64x21 = 1.5

# workload power at TT without the ir allowance
[[goal]]
figure = "workload_power_mw"
value = "power_mw - 46.0"
max = 40.0
