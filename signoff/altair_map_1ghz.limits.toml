# altair_map_1ghz: the specification's targets for the 1 GHz grade, the
# block with its late change on the 800 MHz grade's outline and pins
kind = "block"
kit = "asap7"

# ceiling at twice the grade's estimate of 35,000 cells
cells = 70000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

# axi_clk and its forwarded copy axi_clk_out
[[timing.clock]]
name = "axi_clk*"
modes = ["func"]
period_ns = 2.0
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

# the 800 MHz grade's frozen outline: 168.48 x 112.32 um
[[goal]]
figure = "die_area_um2"
min = 18923.0
max = 18924.5
