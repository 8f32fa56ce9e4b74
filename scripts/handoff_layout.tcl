source flow/lib/common.tcl
source flow/lib/models.tcl
source [block_file setup.tcl]

set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
read_libraries $macros $partitions
read_def $build_dir/final/$block_name.def

set block [ord::get_db_block]
set die [$block getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]

# pin table
set table [open $handoff_dir/${block_name}_pins.txt w]
puts $table [format "%-28s %-9s %-5s %-5s %10s %10s %8s %8s" pin direction edge layer x_um y_um width_um height_um]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "pin [$bterm getName] has [llength $boxes] shapes, the table takes one"
  }
  set box [lindex $boxes 0]
  set left [microns [$box xMin]]
  set lower [microns [$box yMin]]
  set right [microns [$box xMax]]
  set upper [microns [$box yMax]]
  if {$left == 0} {
    set edge west
  } elseif {$right == $width} {
    set edge east
  } elseif {$lower == 0} {
    set edge south
  } elseif {$upper == $height} {
    set edge north
  } else {
    error "pin [$bterm getName] lies on no edge"
  }
  set x [expr {($left + $right) / 2}]
  set y [expr {($lower + $upper) / 2}]
  set along [expr {$edge in {west east} ? $y : $x}]
  lappend rows [list [lsearch {west south east north} $edge] $along [format "%-28s %-9s %-5s %-5s %10.3f %10.3f %8.3f %8.3f" \
    [$bterm getName] [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] $x $y \
    [expr {$right - $left}] [expr {$upper - $lower}]]]
}
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
  puts $table [lindex $row 2]
}
close $table
puts "handoff: [llength $rows] pins of $block_name in ${block_name}_pins.txt"

# abstract
# As in the partitions' abstracts, each layer in use is blocked over the outline, and above M2 the blockage ends
# at the outline. The M7 blockage leaves the chip's bus stripes open, because the chip routes its buses there.
if {[info exists ::env(HANDOFF_ABSTRACT)]} {
  set stripes [write_block_abstract $handoff_dir/$block_name.lef M7]
  if {!$stripes} {
    error "the abstract of $block_name has no M7 blockage to open the bus stripes in"
  }
  puts "handoff: abstract of $block_name with $stripes bus stripes open on M7"
}
