# Setup and hold slack at the enable of each clock gate that drives a memory, on a partition's final layout
# with its extracted wires, at the slow and the fast corner.
source flow/lib/common.tcl
source flow/lib/corners.tcl
source [block_file setup.tcl]

read_corner_libraries $macros $partitions
read_db $build_dir/final/$block_name.odb
read_constraints
foreach name [dict keys $layout_corners] {
  read_spef -corner $name $build_dir/final/$block_name.spef
}
set_propagated_clock [all_clocks]

# the gate in front of each memory's clock pin, found by walking back through the clock tree's buffers
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm clk] getNet]
  set driver [net_driver $net]
  while {$driver ne "" && [regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
    set driver [net_driver [[lindex [lsearch -all -inline -not [lmap t [$driver getITerms] {expr {[$t isInputSignal] ? $t : ""}}] {}] 0] getNet]]
  }
  if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
    puts "memory [$inst getName] has no clock gate"
    continue
  }
  lappend gates [$driver getName]
}

foreach gate [lsort -unique $gates] {
  set enable [get_pins $gate/ENA]
  foreach name [dict keys $layout_corners] {
    set setup [get_property [lindex [find_timing_paths -to $enable -path_delay max -corner $name] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $enable -path_delay min -corner $name] 0] slack]
    puts [format "gate %s %s setup %.1f ps hold %.1f ps" $gate $name $setup $hold]
  }
}
