set top dtg_slice
set macros {fakeram7_64x256 fakeram_256x128 fakeram7_128x64}
set partitions {}

# outline
# The height holds the west history macro below the mask macro (84 + 21.6 um). The two count macros stand one
# above the other in a single column between the history macros, so the width holds two history columns, one
# count column, the datapath channel and the halos. The datapath channel keeps the 64-row slice's 9.18 um, which
# sets the starting utilization at 46%: at 52% the channel is 7.2 um or narrower, and in three floorplans the
# count words' wires overflowed the global route by 3,600 to 9,600 gcell edges. Both sizes are whole rows and
# sites.
set die_width 77.868
set die_height 105.84
set planned_utilization_band {44.0 48.0}

# macro spacing
# The east history macro stands against the count column's back with the halos alone between them, so that the
# datapath channel gets the width. Its pins reach the channel over the count column on M5 and M6. The halo is
# 1 um beside the macros, where their M4 pins are, and two rows above and below them.
set history_gap 2.0
set macro_halo {1.0 0.54}

# power grid
set strap_pitch 5.4

# pin plan
# Most of the port edge is covered by the east history macro, so only M6 reaches its pins. Pins are ordered by
# interface from the south, as in the 64-row slice.
set port_ports {
  clk rst_n scan_en test_mode scan_in* scan_out*
  mask_valid mask_col* mask_bits*
  cfg_threshold* cfg_depth* cfg_clear
  col_pre_valid col_pre_first col_pre_new col_valid col_code*
  ovr_valid ovr_flag
  rdo_req rdo_col* rdo_valid rdo_data*
}
set pin_plan [list [list right M6 6 [expr {$die_height - 6}] $port_ports]]

# placement
set place_density 0.75
set tap_distance 25
set spare_groups 7
set signal_layers M2-M6
set clock_layers M4-M6

# floorplan checks
set macro_orientations {
  g_count*0*.u_count.* R0 g_count*1*.u_count.* MX
  u_hist0.* MY u_hist1.* R0 u_mask.* MY
}
set scan_exclude {}
