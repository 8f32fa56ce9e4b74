source flow/lib/common.tcl
source [block_file setup.tcl]
source flow/lib/eco_patch.tcl

# Each variant of the patch is applied to the released layout and timed at the slow corner on wires estimated
# from the placement, then undone. Those with the most setup slack, capped at the layout's own, and no hold miss
# go on to a full trial, fewer spare cells first where they tie.
read_libraries $macros $partitions
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set base_setup [worst_slack -max]
set base_hold [worst_slack -min]
puts [format "eco choose: released layout setup %.1f ps hold %.1f ps" $base_setup $base_hold]

set file [open $::env(ECO_VARIANTS)]
set variants [split [string trim [read $file]] \n]
close $file
set results {}
foreach variant $variants {
  lassign $variant path cells distance
  source $path
  estimate_parasitics -placement
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  eco_revert
  puts [format "eco choose: %s %d cells setup %.1f ps hold %.1f ps" [file tail $path] $cells $setup $hold]
  if {$hold >= 0} {
    lappend results [list [expr {-round(min($setup, $base_setup))}] $cells [llength $results] $path]
  }
}
if {![llength $results]} {
  error "eco choose: every variant misses hold"
}

# the estimate cannot see detours around the memory, so the best few are laid out in full
set file [open $::env(ECO_RANKED) w]
foreach result [lrange [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $results]]] 0 \
    [expr {$::env(ECO_TRIALS) - 1}]] {
  puts $file [lindex $result 3]
  puts "eco choose: trial [file tail [lindex $result 3]]"
}
close $file
