# clock tree settings
# Clock wires are estimated on M5, whose resistance is about a third of the kit's default clock estimate.
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R

# The clock-pin slew limit of 60 ps holds at the typical corner. Building to it at the slow corner leaves the
# typical tree well inside it.
set clock_sink_slew 60
set clock_skew 30

# repair margins
# The partitions' views carry their own hold, and flat timing reads hold a few ps worse than the views.
set setup_margin 10
set hold_margin 15
