# 32-row derivative of the block, at the 1.0 GHz targets; outline from its first full pass (286.416 x 220.32 um)
kind = "block"
kit = "asap7"
cells = 18000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "s_axis_spec_*"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "m_axis_dens_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "trig_*"
modes = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "ring_s*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_spectrum_cycles"
max = 512

[[goal]]
figure = "bench_trigger_latency_cycles"
max = 19

[[goal]]
figure = "die_area_um2"
max = 63104
