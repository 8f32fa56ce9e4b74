# the 1.1 GHz grade's constraints set the core period before reading this file
if {![info exists core_period]} {
  set core_period 1000
}

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# functional operation holds the scan enable and the test mode low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# spectrum input
set_input_delay {*}$core_clock -max 450 [get_ports s_axis_spec_*]
set_input_delay {*}$core_clock -min 0 [get_ports s_axis_spec_*]

# density output
set_output_delay {*}$core_clock -max 500 [get_ports {m_axis_dens_tdata* m_axis_dens_tvalid m_axis_dens_tlast}]
set_output_delay {*}$core_clock -min 0 [get_ports {m_axis_dens_tdata* m_axis_dens_tvalid m_axis_dens_tlast}]
set_input_delay {*}$core_clock -max 500 [get_ports m_axis_dens_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_axis_dens_tready]

# trigger
set_output_delay {*}$core_clock -max 550 [get_ports trig_*]
set_output_delay {*}$core_clock -min 0 [get_ports trig_*]

# register ring
set_input_delay {*}$ring_clock -max 4000 [get_ports {ring_sdi ring_strobe}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_sdi ring_strobe}]
set_output_delay {*}$ring_clock -max 4000 [get_ports ring_sdo]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_sdo]

# scan chains 0 to 14 run on the core clock and chain 15 on the ring clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
# They carry no data in functional operation, so at any period they keep the 500 ps inside the block that they
# have at 1.0 GHz.
set scan_port_delay [expr {$core_period - 500}]
set_input_delay {*}$core_clock -max $scan_port_delay [get_ports [concat $core_scan_in {scan_en test_mode}]]
set_input_delay {*}$core_clock -min 0 [get_ports [concat $core_scan_in {scan_en test_mode}]]
set_output_delay {*}$core_clock -max $scan_port_delay [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_clock -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_clock -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[15]}]

# asynchronous resets
# rst_n and ring_rst_n only clear the first two stages of their reset synchronizers, whose release is retimed
# to the clock, so each pin gets a bound of one core period and no hold check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# hold at the synchronizers is not checked because the release is retimed
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring and core crossings
# the clocks are asynchronous. Only the request and acknowledge cross through synchronizers, and the command
# and status hold registers are sampled only while stable, so each direction is bounded by one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# same bound from the core to the ring
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# hold across the crossing is not checked because no edge of one clock has a fixed phase to the other
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# same for the other direction
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
