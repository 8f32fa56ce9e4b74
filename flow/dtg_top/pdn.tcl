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

# upper mesh
# The 1.1 GHz grade (DENSE_MESH=1) draws more current from the bumps, and most of its drop lies in the M8 and M9
# mesh between them. Its M8 straps come at half the pitch, and both layers at 2 um, the widest that M8 allows.
# The M9 pitch stays, because the bumps stand on every second M9 strap of their net.
set mesh_width 1.6
set mesh_spacing 1.6
set m8_pitch 19.2
if {[info exists ::env(DENSE_MESH)] && $::env(DENSE_MESH)} {
  set mesh_width 2.0
  set mesh_spacing 1.2
  set m8_pitch 9.6
}
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $m8_pitch -offset 4.8
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch 19.2 -offset 4.8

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
