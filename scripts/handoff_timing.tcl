source flow/lib/common.tcl
source [block_file setup.tcl]

# a hand-off SDC read on its own at one corner, with the final layout and its extracted wires
read_libraries $macros $partitions
read_db $build_dir/final/$block_name.odb
read_spef $build_dir/final/$block_name.spef
read_sdc $::env(HANDOFF_SDC)

set mode [regsub {^.*_([a-z]+)\.sdc$} $::env(HANDOFF_SDC) {\1}]
puts [format "handoff timing %s %s %s: setup wns %.2f ps, hold wns %.2f ps" $block_name $mode $corner \
  [worst_slack -max] [worst_slack -min]]
