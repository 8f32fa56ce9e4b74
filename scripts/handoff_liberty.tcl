source flow/lib/common.tcl
source flow/lib/models.tcl
source [block_file setup.tcl]

# one corner a session, with the partitions' views of that corner
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
read_libraries $macros $partitions
read_db $build_dir/final/$block_name.odb
set ::clock_tree_built 1

read_spef $build_dir/final/$block_name.spef
read_model_constraints $handoff_dir/work/${block_name}_model_$corner.sdc

set view ${block_name}_[dict get $view_names $corner]
write_timing_model -library_name $view $handoff_dir/$view.lib
puts "handoff: $view.lib from $build_dir/final/$block_name.odb at $corner"
