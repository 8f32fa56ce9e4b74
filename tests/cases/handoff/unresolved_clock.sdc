set_input_delay {*}[at_mean_arrival clk] -max 450 [get_ports s_axis_spec_tvalid]
