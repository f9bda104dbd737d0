# Forsterite-EQU top level: the specification's limits.
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk_dsp"
modes = ["func800", "func400"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_dsp"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_pm"
modes = ["func800", "func400", "shift"]
period_ns = 10.0

[[timing.port]]
name = "bin_*"
modes = ["func800", "func400"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = "tap_*"
modes = ["func800", "func400"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "ctl_*"
modes = ["func800", "func400"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "pm_*"
modes = ["func800", "func400", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_block_cycles"
max = 128

[[goal]]
figure = "bench_loop_cycles"
max = 256

[[goal]]
figure = "bench_block_cycles_400g"
max = 128

[[goal]]
figure = "bench_loop_cycles_400g"
max = 256

# Outline fixed at the RTL freeze
[[goal]]
figure = "die_area_um2"
max = 196859
