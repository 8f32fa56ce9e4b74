source flow/lib/common.tcl
source flow/lib/corners.tcl
source [block_file setup.tcl]
source [block_file clock.tcl]
source flow/lib/port_buffers.tcl

read_corner_libraries $macros $partitions
read_db $build_dir/place/$block_name.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
hold_port_buffers

# clock tree
# The memories stay on the clock net. The builder balances their clock pins with the registers, which a copy
# of a leaf buffer hung on the tree afterwards did not: it loaded a weak branch and left the registers on it
# 100 ps late.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_sink_slew $clock_sink_slew \
  -max_skew $clock_skew

# port budgets from the built tree
# The constraints are read again now that the tree exists, so that each port delay counts from the register
# nearest the mean clock arrival.
set ::clock_tree_built 1
read_sdc [constraints_file $block_name func]
estimate_parasitics -placement
report_stage cts/tree
report_corners cts/tree

# setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_stage cts
report_stage cts
report_corners cts
