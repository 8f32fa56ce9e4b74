source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/final_outputs.tcl
source [block_file setup.tcl]

read_corner_libraries $macros $partitions
read_def $::env(ECO_LAYOUT)
set ::clock_tree_built 1
read_constraints

# the patched layout keeps every cell, fill included, so nothing is placed here
check_placement -verbose
file mkdir $build_dir/final
check_antennas -report_file $build_dir/final/antenna.rpt
write_final
