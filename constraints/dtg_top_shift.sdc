# the 1.1 GHz grade's constraints set the core period before reading this file
if {![info exists core_period]} {
  set core_period 1000
}

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# Scan shift holds test mode high. The scan enable is left free, so that its paths to the scan flops and clock
# gates are timed against its 4 ns input budget, and the functional paths are then timed at the shift period too.
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they carry twice the cell derate
set memories [get_lib_cells -quiet {*/fakeram7_64x256 */fakeram_256x128 */fakeram7_128x64 */fakeram_256x64}]
if {[llength $memories] > 0} {
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_delay $memories
}

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# core ports
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat {s_axis_spec_* m_axis_dens_tready scan_en test_mode} $core_scan_in]]
set core_outputs [get_ports [concat {m_axis_dens_tdata* m_axis_dens_tvalid m_axis_dens_tlast trig_*} $core_scan_out]]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# ring ports
set_input_delay {*}$ring_clock -max 4000 [get_ports {ring_sdi ring_strobe scan_in[15]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_sdi ring_strobe scan_in[15]}]
set_output_delay {*}$ring_clock -max 4000 [get_ports {ring_sdo scan_out[15]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_sdo scan_out[15]}]

# scan enable
# The scan enable reaches both domains, so it arrives 4 ns after either clock. The registers and clock gates of
# each domain are timed against their own clock, and the arrival from the other clock is bounded by the shift
# period in place of the crossing's core period.
set_input_delay {*}$ring_clock -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_clock -min 0 -add_delay [get_ports scan_en]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]

# asynchronous resets
# test mode takes the resets straight from the pins to every register of their domain, so the bound is half the
# shift period, and hold is not checked because the resets are held inactive while the chains shift.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# resets stand still during a shift
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring and core crossings
# the clocks are asynchronous and every chain stays within one clock. Only the request and acknowledge cross
# through synchronizers, so each direction is bounded by one core period of the functional mode.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# same bound from the core to the ring
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# hold across the crossing is not checked because no edge of one clock has a fixed phase to the other
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# same for the other direction
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
