# Judithel-DBG top: dispatcher, reduction network, crossbar and cache banks around eight dbg_tile instances
# the estimate of 30,000 own cells was corrected to 57,000 by the trial synthesis at CROSS_EVALUATORS = 2;
# cells is set so that the size check's ceiling (1.5 times) is 114,000, twice that
kind = "block"
kit = "asap7"
cells = 76000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram_256x64 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.022]

# coarse rasterizer, north edge
[[timing.port]]
name = "rast_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# depth unit, south edge
[[timing.port]]
name = "depth_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# register port, west edge, against clk_reg
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan ports during shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained partial-pixel rate of the workload run at CROSS_EVALUATORS = 2, which the size rule set:
# eight tiles at 12 / 2 cycles a partial pixel give 1,333 per 1,000 cycles, held to within 1%
[[goal]]
figure = "bench_partial_pixels_per_kcycle"
min = 1320

# uncontended latency from a screen tile's last tile result to its cache write
[[goal]]
figure = "bench_result_to_write_cycles"
max = 9

# outline at RTL freeze: 993.60 x 198.72 um, 5:1, eight tiles with 10 um channels and the center
[[goal]]
figure = "die_area_um2"
max = 197450
