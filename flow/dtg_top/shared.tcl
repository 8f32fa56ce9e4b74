# keep-out around partitions, wide enough for access to their M4 and M5 pins
set macro_halo {1.08 1.08}

# chip buses over the block
# A third of the M7 tracks stays free for the chip, as stripes of 3.2 um in every 9.6 um across the outline.
set bus_stripe_pitch 9.6
set bus_stripe_width 3.2

# pin plan
# The streams enter and leave through the channel between the slice rows, the trigger leaves through the north
# edge and the ring, clocks, resets and scan come in from the south, both within the column between the
# slices.
set stream_low [expr {$slice_height + 0.5}]
set stream_high [expr {$north_row - 0.5}]
set column_low [expr {$west_column + $slice_width + 1.0}]
set column_high [expr {$east_column - 1.0}]
set pin_plan [list \
  [list left {M4 M6} $stream_low $stream_high {s_axis_spec_tvalid s_axis_spec_tlast s_axis_spec_tdata*}] \
  [list right {M4 M6} $stream_low $stream_high {m_axis_dens_tready m_axis_dens_tvalid m_axis_dens_tlast m_axis_dens_tdata*}] \
  [list top {M5} $column_low $column_high {trig_pulse trig_frame*}] \
  [list bottom {M5} $column_low $column_high \
    {scan_in* scan_en test_mode ring_clk ring_rst_n ring_sdi ring_strobe ring_sdo clk rst_n scan_out*}] \
]

# placement
set place_density 0.55
set tap_distance 25
set spare_groups 14
set signal_layers M2-M7
set clock_layers M4-M7

# floorplan checks
set scan_exclude {u_ring.u_ack_sync.meta* u_cmd_port.u_req_sync.meta*}

# The partitions' scan outputs are tied low until their chains are stitched, so their views carry no arc to
# the top's scan outputs 0 to 13.
set unchecked_endpoints {scan_out*}
