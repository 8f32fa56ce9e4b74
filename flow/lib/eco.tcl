source flow/lib/common.tcl
source [block_file setup.tcl]
source flow/lib/port_buffers.tcl
source flow/lib/spares.tcl

read_libraries $macros $partitions
read_db $::env(ECO_START)
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# the level's changes, which end with a legal placement
source [block_file eco.tcl]

source scripts/check_floorplan.tcl
source scripts/check_constraints.tcl
estimate_parasitics -placement
write_stage place
report_stage place
