source flow/lib/common.tcl
source [block_file setup.tcl]

read_libraries $macros $partitions
read_verilog [file join [file dirname $build_dir] $top synth $top.v]
link_design $top
read_constraints

# outline, macros and pin plan
source [block_file floorplan.tcl]

# taps
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y

# scan flops
source scripts/scan_swap.tcl

# power grid, the partitions' own unless the level has one
if {[file exists [block_file pdn.tcl]]} {
  source [block_file pdn.tcl]
} else {
  source flow/lib/pdn.tcl
}

# pins, placed after the grid so that they keep clear of its straps
foreach group $pin_plan {
  place_edge_pins {*}$group
}

set check_utilization 1
source scripts/check_floorplan.tcl
write_stage floorplan
report_stage floorplan
