# The slow and the fast corner in one session, for the clock tree, the repairs and routing. The memories have a
# typical view only, read at both; the partitions come as the view of each corner written from their routed
# layout.
set layout_corners {slow SS fast FF}

proc read_corner_libraries {macros {partitions {}}} {
  global lef_dir lib_dir cell_flavors build_dir layout_corners
  define_corners {*}[dict keys $layout_corners]
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavor $cell_flavors {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $lef_dir/$macro.lef
  }
  foreach partition $partitions {
    read_lef [file dirname $build_dir]/$partition/views/$partition.lef
  }
  dict for {name code} $layout_corners {
    foreach file [cell_liberty $lib_dir $code] {
      read_liberty -corner $name $file
    }
    foreach macro $macros {
      read_liberty -corner $name $lib_dir/$macro.lib
    }
    foreach partition $partitions {
      read_liberty -corner $name [file dirname $build_dir]/$partition/views/${partition}_$name.lib
    }
  }
  set_dont_use $::env(LAYOUT_DONT_USE)
}

# setup and hold at each corner, with the clock tree's skew and latency, into the stage's summary
proc report_corners {stage} {
  global build_dir layout_corners
  set dir $build_dir/$stage
  set file [open $dir/summary.txt a]
  foreach name [dict keys $layout_corners] {
    set figures [list \
      wns_${name}_ps [worst_slack -max -corner $name] \
      hold_wns_${name}_ps [worst_slack -min -corner $name]]
    foreach {key value} $figures {
      puts $file "$key [format %.2f $value]"
      puts "$stage $key [format %.2f $value]"
    }
    report_checks -path_delay min -corner $name -group_path_count 20 -sort_by_slack \
      > $dir/hold_paths_$name.txt
  }
  puts $file "hold_tns_ps [format %.2f [total_negative_slack -min]]"
  close $file
  report_clock_skew > $dir/clock_skew.txt
  report_clock_skew -hold >> $dir/clock_skew.txt
  report_clock_latency > $dir/clock_latency.txt
}
