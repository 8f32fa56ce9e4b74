# A spare flop whose scan enable is taken off its tie net and put on the reset net is no longer a spare, so the
# floorplan check must report it as a scan flop off scan_en, and the constraint check its clock as unclocked.
source flow/lib/common.tcl
source [block_file setup.tcl]

read_libraries $macros $partitions
read_db $build_dir/final/$block_name.odb
set unchecked_endpoints {}

set block [ord::get_db_block]
set flop [$block findInst spare_0_flop]
set enable [$flop findITerm SE]
[$enable getNet] setDoNotTouch 0
$enable disconnect
$enable connect [$block findNet rst_n]
puts "untie_flop: spare_0_flop/SE moved to rst_n"

set check_rails 0
if {[catch {source scripts/check_floorplan.tcl} message]} {
  puts "untie_flop: $message"
}
read_constraints
source scripts/check_constraints.tcl
