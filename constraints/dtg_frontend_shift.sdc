# clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# Scan shift holds test mode high. The scan enable is left free, so that its paths to the scan flops and clock
# gates are timed against its 4 ns input budget, and the functional paths are then timed at the shift period too.
set_case_analysis 1 [get_ports test_mode]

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

# every port
set inputs [get_ports {spec_* ovr_* rdo_valid* rdo_data* dens_credit cfg_cmd_* rst_n scan_in* scan_en test_mode}]
set outputs [get_ports {col_* cfg_threshold* cfg_depth* cfg_clear mask_* rdo_req* rdo_col* dens_valid dens_last dens_data* cfg_sts* trig_* scan_out*}]
set_input_delay {*}$port_clock -max 4000 $inputs
set_input_delay {*}$port_clock -min 0 $inputs
set_output_delay {*}$port_clock -max 4000 $outputs
set_output_delay {*}$port_clock -min 0 $outputs
