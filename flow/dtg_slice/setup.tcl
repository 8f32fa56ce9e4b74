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
# halos for the history and mask inputs' hold buffers. The halo is 1 um beside the macros, where their M4
# pins are, and two rows above and below them, where they have none.
set history_gap 3.5
set macro_halo {1.0 0.54}

# power grid
set strap_pitch 5.4

# pin plan
# The port edge is covered by the history and mask macros, so only M6 reaches its pins. Pins are ordered by
# interface from the south: clock, reset and test, mask writes, settings, column codes, the spectrum flag and
# the readout.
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
set spare_groups 13
set signal_layers M2-M6
set clock_layers M4-M6

# floorplan checks
set macro_orientations {
  u_count0.* MY u_count2.* MY u_count1.* R0 u_count3.* R0
  u_hist0.* MY u_hist1.* R0 u_mask.* R0
}
set scan_exclude {}
