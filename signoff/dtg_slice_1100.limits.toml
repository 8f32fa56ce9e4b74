kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

# the specification's memory power at 1.0 GHz, scaled with the clock to 1.1 GHz
[power.macro_mw]
fakeram7_64x256 = 1.65
fakeram_256x128 = 1.65
fakeram7_128x64 = 0.88

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
