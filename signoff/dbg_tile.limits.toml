# depth-bounds tile: one hardened master, placed eight times in dbg_top
# the estimate of 36,000 cells at CROSS_EVALUATORS = 4 was corrected to 55,000 at 2 by the trial synthesis;
# cells is set so that the size check's ceiling (1.5 times) is 110,250, twice that
kind = "block"
kit = "asap7"
cells = 73500

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
corner = "SS"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.022]

# outline at RTL freeze: 85.752 x 190.080 um, the row and track grid nearest 68% utilization
[[goal]]
figure = "die_area_um2"
max = 16300
