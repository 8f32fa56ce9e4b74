# One miss for each floorplan target, made in the session before the check: a quarter of the cells taken out
# at the floorplan, and on the final layout one port moved to the opposite edge and, at the top, the front-end
# moved 2 um east and every other M7 stripe removed.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set die [$block getDieArea]

if {$stage eq "floorplan"} {
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[incr cells] % 4 == 0} {
      odb::dbInst_destroy $inst
    }
  }
  puts "break_layout: a quarter of $cells cells removed"
  return
}

# port on the opposite edge
lassign [lindex $pin_plan 0] edge layers start end patterns
set bterm ""
foreach candidate [$block getBTerms] {
  if {$bterm eq "" && [string match [lindex $patterns 0] [$candidate getName]]} {
    set bterm $candidate
  }
}
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
switch $edge {
  right { set x0 [$die xMin]; set y0 [$box yMin] }
  left { set x0 [expr {[$die xMax] - $width}]; set y0 [$box yMin] }
  top { set x0 [$box xMin]; set y0 [$die yMin] }
  bottom { set x0 [$box xMin]; set y0 [expr {[$die yMax] - $height}] }
}
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]
$pin setPlacementStatus PLACED
puts "break_layout: port [$bterm getName] moved off the $edge edge"

if {[llength $partitions] == 0} {
  return
}

# front-end further from the west slices
set frontend [$block findInst u_frontend]
lassign [$frontend getLocation] x y
$frontend setPlacementStatus PLACED
$frontend setLocation [expr {$x + 2 * $scale}] $y
puts "break_layout: u_frontend moved 2 um east"

# half of the M7 stripes
set stripes 0
foreach obstruction [$block getObstructions] {
  set layer [[$obstruction getBBox] getTechLayer]
  if {$layer ne "NULL" && [$layer getName] eq "M7" && [incr stripes] % 2 == 0} {
    odb::dbObstruction_destroy $obstruction
  }
}
puts "break_layout: every other of $stripes M7 stripes removed"
