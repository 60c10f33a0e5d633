kind = "block"
kit = "asap7"
cells = 48000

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

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeram7_256x32 = 3.0
fakeram7_64x28 = 1.5

# Outline fixed at RTL freeze: 139.32 um square at 52% utilization
[[goal]]
figure = "die_area_um2"
min = 19409.0
max = 19411.0
