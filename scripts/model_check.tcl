# Boundary figures of one level at one corner, timed either on its Liberty model or on its final netlist with
# its extracted parasitics (a top with every partition's netlist and parasitics, as flat timing reads them).
# Both views get the same context: the level's functional SDC, with every port budget counted from the clock
# edge at the clock port, the SDC's driving cell on every data input, a fixed transition at the clock ports and
# the SDC's output loads. Writes one line for each port and fails on any input that is missing.
set level $::env(MODEL_CHECK_LEVEL)
set view $::env(MODEL_CHECK_VIEW)
set corner $::env(MODEL_CHECK_CORNER)
set build [file normalize $::env(MODEL_CHECK_BUILD)]
set top_dir [expr {[info exists ::env(MODEL_CHECK_TOP_DIR)] ? $::env(MODEL_CHECK_TOP_DIR) : "dtg_top"}]
set figures [file normalize $::env(MODEL_CHECK_OUT)]
set lib_dir [file join $::env(PLATFORM_DIR) lib NLDM]
set macros {fakeram7_64x256 fakeram_256x128 fakeram7_128x64 fakeram_256x64}
set partitions {dtg_slice dtg_frontend}
set instances {u_slice0 dtg_slice u_slice1 dtg_slice u_slice2 dtg_slice u_slice3 dtg_slice u_frontend dtg_frontend}
set clock_transition 20
set work [file dirname $figures]
file mkdir $work

if {$view ni {model netlist} || $corner ni {SS FF}} {
  error "model check: view $view at corner $corner, expected model or netlist at SS or FF"
}

proc need {file} {
  if {![file readable $file]} {
    error "model check: cannot read $file"
  }
  return $file
}

proc final_folder {level} {
  global build top_dir
  expr {$level eq "dtg_top" ? "$build/$top_dir/final" : "$build/$level/final"}
}

source flow/lib/liberty.tcl
source flow/lib/constraints.tcl

# every input is checked before the session reads any of them
set netlist [need [final_folder $level]/$level.v]
set sdc [need [constraints_file $level func]]
if {$view eq "model"} {
  set model [need $::env(MODEL_CHECK_LIBERTY)]
} else {
  need [final_folder $level]/$level.spef
  if {$level eq "dtg_top"} {
    foreach partition $partitions {
      need [final_folder $partition]/$partition.v
      need [final_folder $partition]/$partition.spef
    }
  }
}

# libraries of this corner, the memories' typical view at either
foreach file [cell_liberty $lib_dir $corner] {
  read_liberty [need $file]
}
foreach macro $macros {
  read_liberty [need $lib_dir/$macro.lib]
}

# The model is timed in a wrapper whose ports are those of the final netlist, each wired straight to the
# model's pin of the same name.
if {$view eq "model"} {
  read_liberty $model
  set source [open $netlist]
  set text [read $source]
  close $source
  if {![regexp "module $level \\((\[^;\]*)\\);\n((?:\\s*(?:input|output|inout)\[^;\]*;\n)+)" $text -> names declarations]} {
    error "model check: no port list of $level in $netlist"
  }
  set names [regsub -all {\s+} $names ""]
  set wrapper $work/${level}_wrapper_$corner.v
  set target [open $wrapper w]
  puts $target "module ${level}_model ($names);"
  puts -nonewline $target $declarations
  puts $target " $level u_model ([join [lmap name [split $names ,] { format ".%s(%s)" $name $name }] {, }]);"
  puts $target "endmodule"
  close $target
  read_verilog $wrapper
  link_design ${level}_model
} else {
  if {$level eq "dtg_top"} {
    foreach partition $partitions {
      read_verilog [final_folder $partition]/$partition.v
    }
  }
  read_verilog $netlist
  link_design $level
  read_spef [final_folder $level]/$level.spef
  if {$level eq "dtg_top"} {
    dict for {instance partition} $instances {
      if {[llength [get_cells -quiet $instance/*]] == 0} {
        error "model check: $instance is not linked to the $partition netlist"
      }
      read_spef -path $instance [final_folder $partition]/$partition.spef
    }
  }
}

# constraints
# The SDC's port budgets name a register at the mean clock arrival, which only the netlist has, so here they
# count from the clock edge at the clock port. The driving cell goes on the data inputs alone, because on a
# clock port it would move the edge by a delay that depends on the view's pin capacitance.
# A model's recovery and setup arcs hold the block's clock tree, which a max delay that ignores clock latency
# can't take out again. Such a bound on a port (the top's asynchronous resets) is left out of both views, so
# that those ports are compared as plain recovery checks.
set context $work/${level}_${view}_$corner.sdc
set target [open $context w]
set dropped 0
set unbounded 0
foreach line [constraints_lines $sdc] {
  if {[regexp {^\s*(set_driving_cell|source\s+\S*/sdc\.tcl)} $line]} {
    incr dropped
    continue
  }
  if {[regexp {^\s*set_max_delay\s.*-ignore_clock_latency.*get_ports} $line]} {
    incr unbounded
    continue
  }
  puts $target $line
}
close $target
if {$dropped != 2} {
  error "model check: expected one set_driving_cell and one source line in $sdc, found $dropped"
}
puts "model check: $unbounded port bounds that ignore clock latency left out of $sdc"
proc at_mean_arrival {clock} {
  list -clock $clock
}
set ::clock_tree_built 1
read_sdc $context
set clock_names {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_names [get_full_name $source]
  }
}
set clock_ports [get_ports $clock_names]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_input_transition $clock_transition $clock_ports
set_propagated_clock [all_clocks]

# Drivers without parasitics are allowed only on nets without loads, which extraction leaves out.
if {$view eq "netlist"} {
  set annotation $work/${level}_unannotated_$corner.txt
  report_parasitic_annotation -report_unannotated > $annotation
  set handle [open $annotation]
  set loaded {}
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded $name
    }
  }
  close $handle
  if {[llength $loaded]} {
    error "model check: [llength $loaded] loaded drivers have no parasitics, the first [lindex $loaded 0]"
  }
}

# figures
# worst slack from an input port, or the latest (max) or earliest (min) arrival at an output port, in ps
proc port_figure {kind side port} {
  if {$kind eq "slack"} {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  set found ""
  foreach end $ends {
    set value [get_property $end $kind]
    if {![string is double -strict $value]} {
      error "model check: [get_full_name $port] has a $side $kind of '$value'"
    }
    if {$found eq "" || ($kind eq "slack" || $side eq "min" ? $value < $found : $value > $found)} {
      set found $value
    }
  }
  if {$found eq ""} {
    return none
  }
  format %.2f $found
}

set lines {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_names} {
    lappend lines "port $name clock"
  } elseif {$direction eq "input"} {
    lappend lines "port $name input setup [port_figure slack max $port] hold [port_figure slack min $port]"
  } elseif {$direction eq "output"} {
    lappend lines "port $name output max [port_figure arrival max $port] min [port_figure arrival min $port]"
  } else {
    lappend lines "port $name $direction"
  }
}

# pins of the model that the netlist does not have
if {$view eq "model"} {
  foreach pin [get_lib_pins -quiet $level/*] {
    set name [get_property $pin name]
    if {[llength [get_ports -quiet $name]] == 0 && [get_property $pin direction] ni {power ground internal}} {
      lappend lines "port $name model_only"
    }
  }
}

set target [open $figures w]
puts $target "model check figures $level $view $corner"
foreach line [lsort -dictionary $lines] {
  puts $target $line
}
puts $target "end [llength $lines] ports"
close $target
puts "model check: [llength $lines] ports of $level on the $view at $corner in $figures"
