source flow/lib/common.tcl
source flow/lib/models.tcl
source [block_file setup.tcl]

# one corner a session, so that the view holds only that corner's delays
read_libraries $macros $partitions
read_db $build_dir/final/$block_name.odb
set ::clock_tree_built 1

read_spef $build_dir/final/$block_name.spef
read_model_constraints [file join $build_dir views views_$corner.sdc]

# abstract
if {$corner eq "SS"} {
  write_block_abstract $build_dir/views/$block_name.lef
}
set view ${block_name}_[dict get $view_names $corner]
write_timing_model -library_name $view $build_dir/views/$view.lib
