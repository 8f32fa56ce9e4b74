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

# pin plan, placement and checks, shared with the 32-row derivative's top
# The north pins keep their order and layer in the reduced outline.
source flow/dtg_top/shared.tcl

# floorplan checks
set macro_orientations {
  u_slice0 R0 u_slice2 R0 u_slice1 MY u_slice3 MY u_frontend R0
}
