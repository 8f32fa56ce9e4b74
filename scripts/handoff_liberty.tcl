source flow/lib/common.tcl
source flow/$block_name/setup.tcl

# one corner a session, with the partitions' views of that corner
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
read_libraries $macros $partitions
read_db $build_dir/final/$block_name.odb
set ::clock_tree_built 1

# The model comes from the functional constraints without their driving cells, which would otherwise be counted
# into every arc from a port and hide hold at the next level.
set source [open constraints/${block_name}_func.sdc]
set model_sdc $handoff_dir/work/${block_name}_model_$corner.sdc
file mkdir [file dirname $model_sdc]
set target [open $model_sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target
read_spef $build_dir/final/$block_name.spef
read_sdc $model_sdc

set view ${block_name}_[dict get $view_names $corner]
write_timing_model -library_name $view $handoff_dir/$view.lib
puts "handoff: $view.lib from $build_dir/final/$block_name.odb at $corner"
