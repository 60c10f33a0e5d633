kind = "block"
kit = "asap7"
cells = 28000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "cam_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "isp_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "dram_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_64x256 = 6.0

[[goal]]
figure = "bench_camera_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_isp_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_isp_hit_latency_max"
max = 10

# Outline fixed at RTL freeze: 505.44 x 317.52 um at 54% utilization
[[goal]]
figure = "die_area_um2"
min = 160486.0
max = 160489.0
