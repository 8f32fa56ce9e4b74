set top dtg_frontend
set macros {fakeram_256x64}
set partitions {}

# outline
# A column between the two halves of the slice array, as tall as a slice row pair with the stream channel
# between them, in whole rows and sites.
set die_width 33.264
set die_height 140.4

# macro spacing
set macro_halo 2.0

# power grid
set strap_pitch 5.4

# pin plan
# Slices 0 and 2 lie west of the front-end and slices 1 and 3 east, slices 0 and 1 in the north row. The
# spectrum input and the codes for every slice enter near the middle of the west edge, the density stream
# and the mask writes leave near the middle of the east edge, the trigger leaves at the north end and the
# commands come from the ring at the south end. The log macro covers the south of the east edge, where only
# M6 reaches the status pins.
set pin_plan [list \
  [list left {M4 M6} 2 30 {clk rst_n scan_en test_mode scan_in* scan_out* cfg_cmd_*}] \
  [list left {M4 M6} 32 62 [slice_ports 2]] \
  [list left {M4 M6} 63 81 {spec_* col_pre_first col_pre_new col_code* cfg_threshold* cfg_depth* cfg_clear}] \
  [list left {M4 M6} 82 112 [slice_ports 0]] \
  [list left {M4 M6} 114 138 {trig_*}] \
  [list right {M6} 2 41 {cfg_sts*}] \
  [list right {M4 M6} 45 62 [slice_ports 3]] \
  [list right {M4 M6} 62 82 {dens_* mask_col* mask_bits* rdo_col*}] \
  [list right {M4 M6} 84 114 [slice_ports 1]] \
]

# placement
set place_density 0.55
set tap_distance 25
set signal_layers M2-M6
set clock_layers M4-M6

# floorplan checks
set macro_orientations {*u_log.u_macro R0}
set scan_exclude {}
