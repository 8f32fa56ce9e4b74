source flow/lib/common.tcl
source [block_file setup.tcl]
source flow/lib/eco_patch.tcl

read_libraries $macros $partitions
read_db $::env(ECO_START)

# the level's patch: new connections only, with the old wires still in place
source $::env(ECO_PATCH)

set dir $build_dir/edit
file mkdir $dir
eco_write_changes $dir/changes.txt
write_def $dir/$block_name.def
