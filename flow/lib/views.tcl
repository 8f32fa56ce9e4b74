source flow/lib/common.tcl
source flow/$block_name/setup.tcl

# one corner a session, so that the view holds only that corner's delays
read_libraries $macros $partitions
read_db $build_dir/place/$block_name.odb
read_constraints
estimate_parasitics -placement

file mkdir $build_dir/abstract
write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$block_name.lef
write_timing_model -library_name ${block_name}_ss $build_dir/abstract/${block_name}_ss.lib
