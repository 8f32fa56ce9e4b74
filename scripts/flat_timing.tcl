# Flat setup and hold of the top with every partition's own netlist and extracted wires, one mode a session and
# both corners in it. Writes one line of figures for each corner and fails on a negative slack or on any input
# that is missing.
set mode $::env(FLAT_MODE)
set build [file normalize $::env(FLAT_BUILD)]
set report_dir [file normalize $::env(FLAT_REPORTS)]
set lib_dir [file join $::env(PLATFORM_DIR) lib NLDM]
set top dtg_top
set folders [dict create $top $top]
if {[info exists ::env(FLAT_TOP_DIR)] && $::env(FLAT_TOP_DIR) ne ""} {
  dict set folders $top $::env(FLAT_TOP_DIR)
}
set partitions {dtg_slice dtg_frontend}
foreach level $partitions {
  dict set folders $level $level
}
set instances {u_slice0 dtg_slice u_slice1 dtg_slice u_slice2 dtg_slice u_slice3 dtg_slice u_frontend dtg_frontend}
set macros {fakeram7_64x256 fakeram_256x128 fakeram7_128x64 fakeram_256x64}
set corners {slow SS fast FF}
source flow/lib/constraints.tcl
set sdc [constraints_file $top $mode]
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  set sdc $::env(FLAT_SDC)
}

proc need {file} {
  if {![file readable $file]} {
    error "flat timing: cannot read $file"
  }
  return $file
}

source flow/lib/liberty.tcl

# every input is checked before the session reads any of them
need $sdc
dict for {level folder} $folders {
  need $build/$folder/final/$level.v
  need $build/$folder/final/$level.spef
}

# libraries
# The memories have one typical view, read at both corners. The partitions' timing views are not read, so that
# the partitions link to their netlists.
define_corners {*}[dict keys $corners]
dict for {name code} $corners {
  foreach file [cell_liberty $lib_dir $code] {
    read_liberty -corner $name [need $file]
  }
  foreach macro $macros {
    read_liberty -corner $name [need $lib_dir/$macro.lib]
  }
}

# netlists
foreach level $partitions {
  read_verilog $build/$level/final/$level.v
}
read_verilog $build/[dict get $folders $top]/final/$top.v
link_design $top
dict for {instance level} $instances {
  if {[llength [get_cells -quiet $instance/*]] == 0} {
    error "flat timing: $instance is not linked to the $level netlist"
  }
}

# parasitics
dict for {name code} $corners {
  read_spef -corner $name $build/[dict get $folders $top]/final/$top.spef
  dict for {instance level} $instances {
    read_spef -corner $name -path $instance $build/$level/final/$level.spef
  }
}

# constraints with the clock trees propagated
set ::clock_tree_built 1
read_sdc $sdc

# Drivers without parasitics are allowed only on nets without loads, which extraction leaves out.
set annotation $report_dir/unannotated_$mode.txt
file mkdir $report_dir
report_parasitic_annotation -report_unannotated > $annotation
set handle [open $annotation]
set drivers 0
set loaded {}
foreach line [split [read $handle] \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  incr drivers
  set net [get_nets -of_objects [get_pins $name]]
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $name
  }
}
close $handle
puts "flat timing: $drivers drivers without parasitics, [llength $loaded] of them with loads"
if {[llength $loaded]} {
  error "flat timing: [llength $loaded] loaded drivers have no parasitics, the first [lindex $loaded 0]"
}

# figures
set summary [open $report_dir/flat_$mode.txt w]
set missed_corners 0
foreach name [dict keys $corners] {
  set setup_wns [worst_slack -max -corner $name]
  set setup_tns [total_negative_slack -max -corner $name]
  set hold_wns [worst_slack -min -corner $name]
  set hold_tns [total_negative_slack -min -corner $name]
  foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
    if {![string is double -strict $value]} {
      error "flat timing: no slack at the $name corner in $mode mode"
    }
  }
  set verdict pass
  if {$setup_wns < 0 || $hold_wns < 0} {
    set verdict fail
    incr missed_corners
  }
  set line [format "flat timing %s %s: setup wns %.2f ps tns %.2f ps, hold wns %.2f ps tns %.2f ps, %s" \
    $mode $name $setup_wns $setup_tns $hold_wns $hold_tns $verdict]
  puts $summary $line
  puts $line
  report_checks -path_delay max -corner $name -group_path_count 10 -sort_by_slack \
    -fields {slew capacitance fanout} > $report_dir/setup_${mode}_$name.txt
  report_checks -path_delay min -corner $name -group_path_count 10 -sort_by_slack \
    > $report_dir/hold_${mode}_$name.txt
}

close $summary

# unconstrained endpoints and unclocked registers
set build_dir [file join $report_dir $mode]
file mkdir $build_dir
set unchecked_endpoints {}
source scripts/check_constraints.tcl

if {$missed_corners} {
  error "flat timing: negative slack at $missed_corners corners in $mode mode"
}
