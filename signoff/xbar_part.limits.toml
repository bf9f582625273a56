kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# 1.5 mW per macro at 1.06 GHz, scaled to the 1.15 GHz grade
macro_mw = { fakeregfile_64x64 = 1.63 }

[[timing.clock]]
# 1.15 GHz grade
name = "clk"
modes = ["func"]
period_ns = 0.869
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# partition outline fixed at RTL freeze: 132.192 x 93.96 um, 1.41:1, 46% at the floorplan
[[goal]]
figure = "die_area_um2"
min = 12420
max = 12422
