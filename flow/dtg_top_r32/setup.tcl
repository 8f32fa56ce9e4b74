set top dtg_top
set macros {}
set partitions {dtg_slice dtg_frontend}

# outline
# The slices and the front-end stand as in the 64-row top, two rows of two slices with the front-end in the
# column between them, and that array is 1.03 times as wide as tall. The outline is 1.3 times as wide as tall,
# so a strip of the top's own rows stands on the west and the east side of the array, where the spectrum
# enters and the density leaves. Both sizes are whole rows and sites.
set die_width 286.416
set die_height 220.32

# partition placement grid, the common multiple of the M4 and M6 pitches, so that partition pins stay on the
# top's tracks
set partition_grid 0.192

# partitions
# The slices stand in two rows of two, slices 0 and 2 mirrored so that every slice's port edge, its west edge,
# faces the column between the halves. The front-end stands in the middle of that column, across the stream channel
# between the slice rows, with a channel of just under 12 um to each side. The column above and below it holds
# the top's own logic, with the strips beside the array.
lassign [partition_size dtg_slice] slice_width slice_height
lassign [partition_size dtg_frontend] frontend_width frontend_height
set frontend_channel 11.7
set column_width [expr {$frontend_width + 2 * $frontend_channel}]
set west_column [snap [expr {($die_width - 2 * $slice_width - $column_width) / 2}] $partition_grid]
set east_column [snap [expr {$west_column + $slice_width + $column_width}] $partition_grid]
set north_row [snap [expr {$die_height - $slice_height}] $partition_grid]
set frontend_x [snap [expr {($west_column + $slice_width + $east_column - $frontend_width) / 2}] $partition_grid]
set frontend_y [snap [expr {($slice_height + $north_row - $frontend_height) / 2}] $partition_grid]

# pin plan, placement and checks of the 64-row top
source flow/dtg_top/shared.tcl

# floorplan checks
set macro_orientations {
  u_slice0 MY u_slice2 MY u_slice1 R0 u_slice3 R0 u_frontend R0
}
