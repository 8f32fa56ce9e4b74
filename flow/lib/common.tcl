set block_name $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set lib_dir [file join $platform_dir lib NLDM]
set lef_dir [file join $platform_dir lef]

# a block file of the variant where it has its own, such as the 32-row derivative's floorplan, else the block's
proc block_file {name} {
  global block_name
  if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    set own flow/${block_name}_$::env(GRADE)/$name
    if {[file exists $own]} {
      return $own
    }
  }
  return flow/$block_name/$name
}

# standard cells of every threshold flavor at one corner, the slow one unless a view of another is written
source flow/lib/liberty.tcl
source flow/lib/constraints.tcl
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "SS"}]
set view_names {SS slow TT typical FF fast}
set cell_flavors {R L SL}
set corner_liberty [cell_liberty $lib_dir $corner]

# partitions come as the abstract and the view of this corner written from their placed layout; the memories
# have one typical view for every corner
proc read_libraries {macros {partitions {}}} {
  global lef_dir lib_dir cell_flavors corner_liberty build_dir corner view_names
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
  foreach file $corner_liberty {
    read_liberty $file
  }
  foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
  }
  foreach partition $partitions {
    read_liberty [file dirname $build_dir]/$partition/views/${partition}_[dict get $view_names $corner].lib
  }
  set_dont_use $::env(LAYOUT_DONT_USE)
}

proc read_constraints {} {
  global block_name
  read_sdc [constraints_file $block_name func]
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc snap {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc instances_of {master_pattern {name_pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# utilization as the flow defines it: standard-cell area over core area less macro area
proc utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set macro_area 0.0
  set cell_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  dict create core_um2 $core_area macro_um2 $macro_area cell_um2 $cell_area tap_um2 $tap_area \
    utilization_pct [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
}

proc write_stage {stage} {
  global block_name build_dir
  file mkdir $build_dir/$stage
  write_db $build_dir/$stage/$block_name.odb
  write_def $build_dir/$stage/$block_name.def
  write_verilog $build_dir/$stage/$block_name.v
}

proc report_stage {stage} {
  global block_name build_dir
  set dir $build_dir/$stage
  file mkdir $dir
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} > $dir/setup_paths.txt
  report_checks -path_delay min -group_path_count 5 > $dir/hold_paths.txt
  set figures [utilization]
  dict set figures wns_ps [worst_slack -max]
  dict set figures tns_ps [total_negative_slack -max]
  dict set figures hold_wns_ps [worst_slack -min]
  dict set figures instances [llength [[ord::get_db_block] getInsts]]
  set file [open $dir/summary.txt w]
  dict for {key value} $figures {
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
      set value [format %.2f $value]
    }
    puts $file "$key $value"
    puts "$stage $key $value"
  }
  close $file
}
source flow/lib/pins.tcl

# outline of a partition, from the abstract written from its placed layout
proc partition_size {partition} {
  global build_dir
  set file [open [file dirname $build_dir]/$partition/views/$partition.lef]
  set text [read $file]
  close $file
  if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "no SIZE in the abstract of $partition"
  }
  list $width $height
}
