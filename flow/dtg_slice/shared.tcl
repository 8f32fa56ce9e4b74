# The halo is 1 um beside the macros, where their M4 pins are, and two rows above and below them, where they
# have none.
set macro_halo {1.0 0.54}

# power grid
set strap_pitch 5.4

# ports on the port edge
# Pins are on M6 and ordered by interface from the south: clock, reset and test, mask writes, settings, column
# codes, the spectrum flag and the readout.
set port_ports {
  clk rst_n scan_en test_mode scan_in* scan_out*
  mask_valid mask_col* mask_bits*
  cfg_threshold* cfg_depth* cfg_clear
  col_pre_valid col_pre_first col_pre_new col_valid col_code*
  ovr_valid ovr_flag
  rdo_req rdo_col* rdo_valid rdo_data*
}

# placement
set place_density 0.75
set tap_distance 25
set signal_layers M2-M6
set clock_layers M4-M6
set scan_exclude {}
