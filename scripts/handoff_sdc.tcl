source flow/lib/common.tcl
source flow/lib/corners.tcl
source [block_file setup.tcl]

# both layout corners, as in the final stage, so that each port budget names the register that the mode's
# constraints chose there
set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
file mkdir $handoff_dir/work
read_corner_libraries $macros $partitions
read_db $build_dir/final/$block_name.odb
set ::clock_tree_built 1
foreach name [dict keys $layout_corners] {
  read_spef -corner $name $build_dir/final/$block_name.spef
}
read_sdc [constraints_file $block_name $mode]

# The writer's own lines name the tool and the libraries it read, so every comment is left out. Port drivers
# are named without their library, the slow corner's, so that the file reads at every corner.
set written $handoff_dir/work/${block_name}_$mode.sdc
write_sdc -no_timestamp $written
set source [open $written]
set target [open $handoff_dir/${block_name}_$mode.sdc w]
set commands 0
foreach line [split [read $source] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  regsub {^set_driving_cell -library \S+ } $line {set_driving_cell } line
  puts $target $line
  incr commands
}
close $source
close $target
puts "handoff: ${block_name}_$mode.sdc with $commands commands"
