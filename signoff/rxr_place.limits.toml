kind = "block"
kit = "asap7"
cells = 110000

[limits]
ir_drop_pct = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_64x256 = 4.0
fakeram_256x64 = 3.0

# Outline fixed at RTL freeze: 93.312 x 216.0 um
[[goal]]
figure = "die_area_um2"
min = 20155.0
max = 20156.0
