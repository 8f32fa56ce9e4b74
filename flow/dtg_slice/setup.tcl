set top dtg_slice
set macros {fakeram7_64x256 fakeram_256x128 fakeram7_128x64}
set partitions {}

# outline
# The height holds a history macro above the mask macro (84 + 21.6 um). The width holds two history columns,
# two count columns, the datapath channel and the two pin channels beside the history macros, and sets the
# starting utilization near 52%. Both are whole rows and sites.
set die_width 116.64
set die_height 105.84

# macro spacing
# Each pin channel between a history and a count column is 3.5 um, which leaves 1.5 um of rows between the
# halos for the history and mask inputs' hold buffers.
set history_gap 3.5

# halo, power grid, ports and placement, shared with the 32-row derivative's slice
source flow/dtg_slice/shared.tcl

# pin plan
# The port edge is covered by the history and mask macros, so only M6 reaches its pins.
set pin_plan [list [list right M6 6 [expr {$die_height - 6}] $port_ports]]
set spare_groups 13

# floorplan checks
set macro_orientations {
  u_count0.* MY u_count2.* MY u_count1.* R0 u_count3.* R0
  u_hist0.* MY u_hist1.* R0 u_mask.* R0
}
