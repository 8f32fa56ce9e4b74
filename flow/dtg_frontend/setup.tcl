set top dtg_frontend
set macros {fakeram_256x64}
set partitions {}

# outline
# A short block in the column between the two halves of the slice array, sized for 52% starting utilization.
# Its height holds the log macro with a strip of rows above it, in whole rows and sites.
set die_width 50.922
set die_height 45.36

# macro spacing
set macro_halo {1.0 0.54}

# power grid
set strap_pitch 5.4

# pin plan
# Slices 0 and 2 lie west of the front-end and slices 1 and 3 east, slices 0 and 1 in the north row, so each
# slice's ports face it from its own side and row. The spectrum input and the codes for every slice enter in
# the middle of the west edge, where the stream channel meets it, and the density stream and the mask writes
# leave in the middle of the east edge. The trigger leaves through the north edge toward the trigger output
# registers, and the ring's commands and status pass through the south edge on either side of the log macro,
# which spans 17.1 to 33.8 um.
set log_low 16.0
set log_high 34.9
set pin_plan [list \
  [list left {M4 M6} 1 13.5 [slice_ports 2]] \
  [list left {M4 M6} 13.5 32 {spec_* col_pre_first col_pre_new col_code* cfg_threshold* cfg_depth* cfg_clear}] \
  [list left {M4 M6} 32 [expr {$die_height - 1}] [slice_ports 0]] \
  [list right {M4 M6} 1 12.5 [slice_ports 3]] \
  [list right {M4 M6} 12.5 32.5 {dens_* mask_col* mask_bits* rdo_col*}] \
  [list right {M4 M6} 32.5 [expr {$die_height - 1}] [slice_ports 1]] \
  [list top {M5} 1 [expr {$die_width - 1}] {trig_*}] \
  [list bottom {M5} 1 $log_low {clk rst_n scan_en test_mode scan_in* scan_out* cfg_cmd_*}] \
  [list bottom {M5} $log_high [expr {$die_width - 1}] {cfg_sts*}] \
]

# placement
set place_density 0.65
set tap_distance 25
set spare_groups 8
set signal_layers M2-M6
set clock_layers M4-M6

# floorplan checks
set macro_orientations {*u_log.u_macro MY}
set scan_exclude {}
