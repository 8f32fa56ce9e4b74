# clock tree settings
# Clock wires are estimated on M5, whose resistance is about a third of the kit's default clock estimate.
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R

# The memories' clock pins join the register tree after it is built, so that the macro tree does not
# clock them ahead of the flops that feed them.
set late_clock_sinks {*u_log.u_macro}
