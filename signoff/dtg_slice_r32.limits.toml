# 32-row derivative: two 64x256 count macros a slice; the cell ceiling is twice the 32-row slice estimate of 14,000
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.0

[power.macro_mw]
fakeram7_64x256 = 1.5
fakeram_256x128 = 1.5
fakeram7_128x64 = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
