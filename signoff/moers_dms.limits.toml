# Moers-DMS, TD-SCDMA DwPTS and midamble scanner: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"
# the requirements estimate about 31,000 cells; the ceiling stays at twice that
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# functional mode: 120 MHz core, 30.72 MHz sample, 20 MHz ring; setup uncertainty 3% of each period
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "smp_clk"
modes = ["func"]
period_ns = 32.552
uncertainty_ns = [0.05, 0.977]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# scan shift: 25 MHz on all three clock inputs
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# sample bus from the front end, on smp_clk
[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [1.0, 13.0]
against = "mean"

# control ring, on ring_clk
[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
against = "mean"

# dwell control and status, on core_clk
[[timing.port]]
name = "dwell_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.8]
against = "mean"

# eight cells, four passes
[[goal]]
figure = "bench_estimate_cycles"
max = 56000

# stop within 6 cycles of the stopped domain, samples accepted within 8 after a restart
[[goal]]
figure = "bench_max_stop_cycles"
max = 6

[[goal]]
figure = "bench_max_restart_cycles"
max = 8

# frozen L outline: a 2,720 by 1,720 um bounding box with the 480 by 520 um notch in its northeast corner
[[goal]]
figure = "die_area_um2"
max = 4678400
