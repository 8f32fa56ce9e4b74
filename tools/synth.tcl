set out $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)

# libraries, macros last so that the cells set the units
read_liberty {*}$::env(SYNTH_LIBERTY)
read_lef {*}$::env(SYNTH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(THREADS)

# registers stay one to one with the source and hold its polarity, so the layout can be compared with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$::env(SYNTH_RESETS) ne ""} {
  set_reset_inputs $::env(SYNTH_RESETS)
}

# sources
set options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 -group_path_count 20 > $out/paths.txt
write_netlist $out/$top.v
