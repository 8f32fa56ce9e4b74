set top dtg_slice
set macros {fakeram7_64x256 fakeram_256x128 fakeram7_128x64}
set partitions {}

# outline
# The height holds the east history macro below the mask macro (84 + 21.6 um). The width holds the datapath
# channel along the port edge, the count column, whose two macros stand one above the other, and the two
# history macros with the history channel between them. In the stacked count column each bit of the write word
# runs about 50 um between the two macros' pins, so the datapath channel is 11.2 um, which sets the starting
# utilization at 36%. At 9.2 um the global route overflowed by 5,100 gcell edges, and at 52% (a channel of
# 7.2 um or less) three floorplans overflowed by 3,600 to 9,600. Both sizes are whole rows and sites.
set die_width 83.376
set die_height 105.84
set planned_utilization_band {34.0 38.0}
set datapath_channel 11.184

# macro spacing
# The history channel is 3.5 um, as each history macro's pin channel in the 64-row slice. The west history
# macro stands against the count column's back with the halos alone between them.
set history_gap 3.5

# halo, power grid, ports and placement of the 64-row slice
source flow/dtg_slice/shared.tcl

# pin plan
# The port edge is the west edge, along the datapath channel, so the top mirrors the slices that the 64-row top
# places unmirrored.
set pin_plan [list [list left M6 6 [expr {$die_height - 6}] $port_ports]]
set spare_groups 7

# floorplan checks
set macro_orientations {
  g_count*0*.u_count.* R0 g_count*1*.u_count.* MX
  u_hist0.* MY u_hist1.* R0 u_mask.* R0
}
