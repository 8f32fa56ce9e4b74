# clock tree settings
# Clock wires are estimated on M5, whose resistance is about a third of the kit's default clock estimate.
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R

# The partitions' clock pins are balanced against the top's port registers with the latency their views
# give, and the registers of each top interface hang on one branch so that they stay close to their mean.
set partition_clock_pins {u_slice*/clk u_frontend/clk}
