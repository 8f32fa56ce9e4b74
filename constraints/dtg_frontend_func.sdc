# the 1.1 GHz grade's constraints set the core period before reading this file
if {![info exists core_period]} {
  set core_period 1000
}

# clocks
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# functional operation holds the scan enable and the test mode low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the log memory has a typical view only, so it carries twice the cell derate
set memories [get_lib_cells -quiet */fakeram_256x64]
if {[llength $memories] > 0} {
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_delay $memories
}

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set port_clock [at_mean_arrival clk]
# every port keeps 350 ps inside the partition at any period
set port_delay [expr {$core_period - 350}]

# spectrum input
set_input_delay {*}$port_clock -max $port_delay [get_ports spec_*]
set_input_delay {*}$port_clock -min 0 [get_ports spec_*]

# column codes and settings to the slices
set_output_delay {*}$port_clock -max $port_delay [get_ports {col_* cfg_threshold* cfg_depth* cfg_clear mask_*}]
set_output_delay {*}$port_clock -min 0 [get_ports {col_* cfg_threshold* cfg_depth* cfg_clear mask_*}]

# spectrum flags from the slices
set_input_delay {*}$port_clock -max $port_delay [get_ports ovr_*]
set_input_delay {*}$port_clock -min 0 [get_ports ovr_*]

# readout
set_output_delay {*}$port_clock -max $port_delay [get_ports {rdo_req* rdo_col*}]
set_output_delay {*}$port_clock -min 0 [get_ports {rdo_req* rdo_col*}]
set_input_delay {*}$port_clock -max $port_delay [get_ports {rdo_valid* rdo_data*}]
set_input_delay {*}$port_clock -min 0 [get_ports {rdo_valid* rdo_data*}]

# density stream
set_output_delay {*}$port_clock -max $port_delay [get_ports {dens_valid dens_last dens_data*}]
set_output_delay {*}$port_clock -min 0 [get_ports {dens_valid dens_last dens_data*}]
set_input_delay {*}$port_clock -max $port_delay [get_ports dens_credit]
set_input_delay {*}$port_clock -min 0 [get_ports dens_credit]

# commands and status
set_input_delay {*}$port_clock -max $port_delay [get_ports cfg_cmd_*]
set_input_delay {*}$port_clock -min 0 [get_ports cfg_cmd_*]
set_output_delay {*}$port_clock -max $port_delay [get_ports cfg_sts*]
set_output_delay {*}$port_clock -min 0 [get_ports cfg_sts*]

# trigger
set_output_delay {*}$port_clock -max $port_delay [get_ports trig_*]
set_output_delay {*}$port_clock -min 0 [get_ports trig_*]

# reset, synchronous at this level
set_input_delay {*}$port_clock -max $port_delay [get_ports rst_n]
set_input_delay {*}$port_clock -min 0 [get_ports rst_n]

# scan and test
set_input_delay {*}$port_clock -max $port_delay [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$port_clock -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$port_clock -max $port_delay [get_ports scan_out*]
set_output_delay {*}$port_clock -min 0 [get_ports scan_out*]
