set top dtg_top
set macros {}
set partitions {dtg_slice dtg_frontend}

# outline
# The base die is 1.28 times as wide as tall, in whole sites and rows. Its north strip of 8% of the height holds
# no partition, so that the reduced outline drops it with every partition in place and every west, south and
# east pin where it was.
set outline [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "base"}]
set die_width 307.908
set base_height 239.76
set north_strip 19.44
set die_height [expr {$outline eq "reduced" ? $base_height - $north_strip : $base_height}]

# partition placement grid, the common multiple of the M4 and M6 pitches, so that partition pins stay on the
# top's tracks
set partition_grid 0.192

# partitions
# The slices stand in two rows of two, slices 1 and 3 mirrored so that every slice's port edge faces the
# column between the halves. The front-end stands in the middle of that column, across the stream channel
# between the slice rows, with a channel of just under 12 um to each side. The column above and below it holds
# the top's own logic.
lassign [partition_size dtg_slice] slice_width slice_height
lassign [partition_size dtg_frontend] frontend_width frontend_height
set north_row [snap [expr {$base_height - $north_strip - $slice_height}] $partition_grid]
set west_column 0
set east_column [snap [expr {$die_width - $slice_width}] $partition_grid]
set frontend_x [snap [expr {($slice_width + $east_column - $frontend_width) / 2}] $partition_grid]
set frontend_y [snap [expr {($slice_height + $north_row - $frontend_height) / 2}] $partition_grid]

# keep-out around partitions, wide enough for access to their M4 and M5 pins
set macro_halo {1.08 1.08}

# chip buses over the block
# A third of the M7 tracks stays free for the chip, as stripes of 3.2 um in every 9.6 um across the outline.
set bus_stripe_pitch 9.6
set bus_stripe_width 3.2

# pin plan
# The streams enter and leave through the channel between the slice rows, the trigger leaves through the north
# edge and the ring, clocks, resets and scan come in from the south, both within the column between the
# slices. The north pins keep their order and layer in the reduced outline.
set stream_low [expr {$slice_height + 0.5}]
set stream_high [expr {$north_row - 0.5}]
set column_low [expr {$slice_width + 1.0}]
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
set macro_orientations {
  u_slice0 R0 u_slice2 R0 u_slice1 MY u_slice3 MY u_frontend R0
}
set scan_exclude {u_ring.u_ack_sync.meta* u_cmd_port.u_req_sync.meta*}

# The partitions' scan outputs are tied low until their chains are stitched, so their views carry no arc to
# the top's scan outputs 0 to 13.
set unchecked_endpoints {scan_out*}
