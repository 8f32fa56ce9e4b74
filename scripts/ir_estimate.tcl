set final [file normalize $::env(IR_FINAL)]
set config $::env(IR_CONFIG)
set label $::env(IR_LABEL)
set figures [file normalize $::env(IR_OUT)]
set signoff_report [expr {[info exists ::env(IR_SIGNOFF_REPORT)] ? $::env(IR_SIGNOFF_REPORT) : ""}]
set lib_dir [file join $::env(PLATFORM_DIR) lib NLDM]
set work [file dirname $figures]
set supply 0.7
set nets {VDD VSS}
file mkdir $work

source flow/lib/liberty.tcl

proc need {file} {
  if {![file readable $file]} {
    error "ir estimate: cannot read $file"
  }
  return $file
}

proc read_text {file} {
  set handle [open [need $file]]
  set text [read $handle]
  close $handle
  return $text
}

# sign-off's power figure of a level, in mW
proc signoff_power {report} {
  if {![regexp {"figures":\s*\{[^\}]*?"power_mw":\s*([0-9.eE+-]+)} [read_text $report] -> value]} {
    error "ir estimate: no power_mw figure in $report"
  }
  return $value
}

# every input is checked before the session reads any of them
need $final/dtg_top.odb
need $final/dtg_top.sdc
need $final/dtg_top.spef
set partition_reports [dict create dtg_slice $::env(IR_SLICE_REPORT) dtg_frontend $::env(IR_FRONTEND_REPORT)]
dict for {partition report} $partition_reports {
  need $report
}
if {$signoff_report ne ""} {
  need $signoff_report
}

# partition power
# Each partition copy draws its level's sign-off power as it stands. Each grade's limits give the memories' power
# at that grade's own clock, so nothing is added for a faster clock here.
dict for {partition report} $partition_reports {
  dict set partition_mw $partition [signoff_power $report]
  puts [format "ir estimate: %s %.3f mW from sign-off" $partition [dict get $partition_mw $partition]]
}

# feed points of the supply bumps, from the [power] table of the sign-off configuration
set section ""
set current ""
foreach line [split [read_text $config] \n] {
  if {[regexp {^\[([^\]]+)\]} $line -> section]} {
    continue
  }
  if {$section ne "power"} {
    continue
  }
  if {[regexp {^sources\.(\w+)\s*=\s*\[} $line -> current]} {
    set points($current) {}
  } elseif {[regexp {^\]} $line]} {
    set current ""
  } elseif {$current ne ""} {
    lappend points($current) {*}[regexp -all -inline {\["(\w+)",\s*([0-9.]+),\s*([0-9.]+)\]} $line]
  }
}
foreach net $nets {
  if {![info exists points($net)] || [llength $points($net)] == 0} {
    error "ir estimate: no feed points of $net in the \[power\] table of $config"
  }
}

# design
# The final SDC names the slow corner's library for its driving cell. That library is read after the typical
# one, to which the cells link.
foreach file [concat [cell_liberty $lib_dir TT] [cell_liberty $lib_dir SS]] {
  read_liberty [need $file]
}
read_db $final/dtg_top.odb
read_sdc $final/dtg_top.sdc
read_spef $final/dtg_top.spef
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# The top's own cells take the typical corner's power with the final SDC's clocks and extracted wires. Every
# data input toggles 0.1 times a cycle, and the power analysis carries that through the logic.
set_power_activity -input -activity 0.1
report_power > $work/power.txt

# wire values
# The platform's values hold M1 to M7 and the vias up to V8. M8 and M9 come from the extraction rules, because
# the kit leaves them without resistance and the analysis would stop there.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# supplies and partitions
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set placed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $partition_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $partition_mw $master] * 1e-3}]
    dict lappend placed $master [$inst getName]
  }
}
if {[llength [dict get $placed dtg_slice]] != 4 || [llength [dict get $placed dtg_frontend]] != 1} {
  error "ir estimate: expected four slices and one front-end, found $placed"
}

# Only the bumps may feed the grid, so the grid's own M9 pins become plain wires of the net, and a new pin takes
# one square box for each feed point, as wide as the strap under it.
proc feed_at_bumps {net_name points} {
  global block tech units
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ${net_name}_bumps]
  }
  set pin [odb::dbBPin_create $port]
  foreach {- layer_name x y} $points {
    set layer [$tech findLayer $layer_name]
    set x [expr {round($x * $units)}]
    set y [expr {round($y * $units)}]
    set width ""
    foreach strap [$net getSWires] {
      foreach box [$strap getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer
            && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set width [expr {min([$box dx], [$box dy])}]
        }
      }
    }
    if {$width eq ""} {
      error [format "ir estimate: the %s feed point at %.3f %.3f is off the %s straps" \
        $net_name [expr {double($x) / $units}] [expr {double($y) / $units}] $layer_name]
    }
    set half [expr {$width / 2}]
    odb::dbBox_create $pin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM
}

# sign-off's drop of a net, in percent of the supply
proc signoff_drop {report net} {
  if {![regexp "\"drop/$net\",\[^\\\}\]*\"text\": \"(\[0-9.\]+) %" [read_text $report] -> percent]} {
    error "ir estimate: no drop of $net in $report"
  }
  return $percent
}

# analysis
# The worst drop is read from the voltage of every instance pin on the net.
set lines {}
foreach net $nets {
  feed_at_bumps $net $points($net)
  set voltages $work/$net.voltage.csv
  file delete $voltages
  analyze_power_grid -net $net -voltage_file $voltages
  set handle [open [need $voltages]]
  set column [lsearch -exact [split [gets $handle] ,] Voltage]
  if {$column < 0} {
    error "ir estimate: no Voltage column in $voltages"
  }
  set worst ""
  set where ""
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields $column]
    if {![string is double -strict $voltage]} {
      error "ir estimate: unreadable line in $voltages: $line"
    }
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$worst eq "" || $drop > $worst} {
      set worst $drop
      set where "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])"
    }
  }
  close $handle
  if {$worst eq ""} {
    error "ir estimate: no pin voltages in $voltages"
  }
  file delete $voltages
  set line [format "ir estimate %s %s worst %.2f mV %.2f%%" $label $net [expr {$worst * 1e3}] \
    [expr {100.0 * $worst / $supply}]]
  append line [format " (partitions at sign-off power, slice %.2f mW, front-end %.2f mW)" \
    [dict get $partition_mw dtg_slice] [dict get $partition_mw dtg_frontend]]
  if {$signoff_report ne ""} {
    set percent [signoff_drop $signoff_report $net]
    append line [format ", sign-off %.2f mV %.2f%%" [expr {$percent * $supply * 10}] $percent]
  }
  puts "$line at $where"
  lappend lines $line
}

set target [open $figures w]
puts $target [join $lines \n]
close $target
