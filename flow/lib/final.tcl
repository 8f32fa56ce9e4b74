source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/final_outputs.tcl
source [block_file setup.tcl]

read_corner_libraries $macros $partitions
read_db $build_dir/route/$block_name.odb
set ::clock_tree_built 1
read_constraints

# fill every gap in the rows
filler_placement [filler_masters]
global_connect
check_placement -verbose
write_final
