source flow/lib/common.tcl
source flow/$block_name/setup.tcl

# one corner a session, so that the view holds only that corner's delays
read_libraries $macros $partitions
read_db $build_dir/final/$block_name.odb
set ::clock_tree_built 1

# The views come from the constraints without their driving cells, which would otherwise be counted into
# every arc from a port and hide hold at the top.
set source [open constraints/${block_name}_func.sdc]
set views_sdc [file join $build_dir views views_$corner.sdc]
file mkdir [file dirname $views_sdc]
set target [open $views_sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target
read_spef $build_dir/final/$block_name.spef
read_sdc $views_sdc

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$block_name.lef
}
set view ${block_name}_[dict get $view_names $corner]
write_timing_model -library_name $view $build_dir/views/$view.lib
