set top dtg_slice
set macros {fakeram7_64x256 fakeram_256x128 fakeram7_128x64}
set partitions {}

# outline
# The height holds the east history macro above the mask macro (84 + 21.6 um), as in the 64-row slice. The two
# count macros stand one above the other in a single column, so the width holds two history columns, one count
# column, the datapath channel and the pin channel beside the east history macro, and sets the starting
# utilization near 52%. Both are whole rows and sites.
set die_width 75.87
set die_height 105.84

# macro spacing
# The pin channel between the count column and the east history and mask macros is 3.5 um, as in the 64-row
# slice. The halo is 1 um beside the macros, where their M4 pins are, and two rows above and below them.
set history_gap 3.5
set macro_halo {1.0 0.54}

# power grid
set strap_pitch 5.4

# pin plan
# The port edge is covered by the history and mask macros, so only M6 reaches its pins. Pins are ordered by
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
  u_hist0.* MY u_hist1.* R0 u_mask.* R0
}
set scan_exclude {}
