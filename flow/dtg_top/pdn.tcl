# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
# Rails and M5 and M6 straps feed the cells in the channels. M7 straps stand in the free two thirds of each bus
# stripe period and carry the M8 and M9 mesh down to the partitions' M6 pins. The supply bumps land on M9.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.8 -pitch $bus_stripe_pitch \
  -offset [expr {$bus_stripe_width + 1.6}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 19.2 -offset 4.8
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 19.2 -offset 4.8
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# the kit's via spacing on V6 and V8 needs wider cut pitches than the grid builder's default arrays
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions, joined from the M7 straps onto their M6 pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {dtg_slice dtg_frontend} \
  -halo [concat $macro_halo $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen
