# Vectorless power of a partition at one stage of the flow, at the typical corner: every data input toggles
# 0.1 times a cycle and the analysis carries that through the logic and the clock gates. It stands beside the
# workload figures of sign-off, which need the final netlist.
source flow/lib/common.tcl
source [block_file setup.tcl]

set stage $::env(STAGE)
read_libraries $macros $partitions
read_db $build_dir/$stage/$block_name.odb
read_constraints
estimate_parasitics -placement

set_power_activity -input -activity 0.1
report_power

# memories and their clock pins
set names {}
foreach inst [get_cells -hierarchical *u_macro] {
  lappend names [get_full_name $inst]
}
foreach name [lsort -unique $names] {
  set inst [get_cells $name]
  set clock_pin [get_pins -of_objects $inst -filter "name == clk"]
  puts [format "memory %s %s clock activity %s" $name [get_property $inst ref_name] \
    [get_property $clock_pin activity]]
}
