# reduced outline
# The change starts from the base top's placed database and keeps its logic and scan chains.
if {$outline ne "reduced"} {
  error "eco: the outline change needs OUTLINE=reduced"
}
set block [ord::get_db_block]
set base_top [[$block getDieArea] yMax]

# outline, tracks, partitions and bus stripes
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
# the floorplan script places the partitions again, which a fixed instance refuses
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
source [block_file floorplan.tcl]
set strip [expr {$base_top - [[$block getDieArea] yMax]}]
if {$strip != round($north_strip * [$block getDbUnitsPerMicron])} {
  error "eco: the die lost [microns $strip] um, the north strip is $north_strip um"
}

# taps
tapcell_ripup
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y

# power grid
# The base grid and its M9 supply pins end at the old north edge, so both are removed and built again.
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach pin [[$block findBTerm $net_name] getBPins] {
    odb::dbBPin_destroy $pin
  }
}
source [block_file pdn.tcl]

# north pins
# Each pin on the old north edge is drawn again with the same layer and shape, lower by the strip, so that
# its order and place along the edge stay.
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    set boxes [$pin getBoxes]
    if {[[lindex $boxes 0] yMax] != $base_top} continue
    set status [$pin getPlacementStatus]
    set shapes [lmap box $boxes {list [$box getTechLayer] [$box xMin] [expr {[$box yMin] - $strip}] \
      [$box xMax] [expr {[$box yMax] - $strip}]}]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      odb::dbBox_create $pin {*}$shape
    }
    $pin setPlacementStatus $status
    incr moved
  }
}
puts "eco: $moved north pins moved down [microns $strip] um"

# buffers
# Repair buffers sized for the base placement are taken out and the nets buffered again once the cells are
# placed. The scan enable tree belongs to the stitched chains and stays.
set repair_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^(rebuffer|load_slew|max_length)\d+$} [$inst getName]] &&
      [string match BUF* [[$inst getMaster] getName]]} {
    lappend repair_buffers [$inst getName]
  }
}
# remove_buffers without names strips every buffer in the design
if {[llength $repair_buffers]} {
  remove_buffers {*}$repair_buffers
}
puts "eco: [llength $repair_buffers] repair buffers removed"

# channels beside the front-end
# With the column above the front-end shorter, the placer packed the density and readout logic into the
# channel east of the front-end, and the north to south routes through it overflowed M3, M5 and M7 there.
# Both side channels, 10 um past the front-end's ends, are held to a low cell density in global placement.
# The blockages go again before legalization, which would count the taps under them as misplaced.
set frontend_box [[lindex [instances_of dtg_frontend u_frontend] 0] getBBox]
set channel_low [expr {[microns [$frontend_box yMin]] - 10.0}]
set channel_high [expr {[microns [$frontend_box yMax]] + 10.0}]
set channel_blockages [list \
  [create_blockage -region [list $slice_width $channel_low [microns [$frontend_box xMin]] $channel_high] -max_density 25] \
  [create_blockage -region [list [microns [$frontend_box xMax]] $channel_low $east_column $channel_high] -max_density 25]]

# placement of the top's cells
global_placement -timing_driven -routability_driven -density $place_density
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}

# port buffers and spare cells
# The spares, which global placement spread like any other cell, go back to groups over the new outline.
fix_port_buffers
place_spares $spare_groups

# electrical repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# logic gates
# Setup repair in the clock tree stage rebuilt the gates ahead of the density FIFO's count from other cells,
# which the frozen logic check rejects. The top's logic gates are kept from repair from here on, so that later
# stages only buffer, and size registers, buffers, inverters and clock gates.
set logic_gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
  if {![regexp {^(BUF|INV|ICG|DFF|SDF|DLL|TAP|FILLER|DECAP)} [$master getName]]} {
    lappend logic_gates [$inst getName]
  }
}
set_dont_touch [get_cells $logic_gates]
puts "eco: [llength $logic_gates] logic gates kept from repair"
