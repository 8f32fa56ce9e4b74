#!/usr/bin/env tclsh
# usage: check_targets.tcl -logs DIR -signoff DIR [-netlists DIR] [-layouts DIR] [-top FOLDER] [-pending FILE -suffix SUFFIX]
# The specification's targets that sign-off does not judge, one line each, from the final netlists, the logs of
# scripts/floorplan_targets.tcl (LEVEL_STAGE.log in -logs) and each level's sign-off report (LEVEL/report.json in
# -signoff). The top's netlist, layout and report are in the folder -top (dtg_top, or dtg_top_reduced for the
# reduced outline). A missed target whose key (the level's folder, the variant's -suffix, a hyphen and the target,
# such as dtg_slice_r32-start_utilization) is a row of the open items in -pending is printed as MISS and does not
# fail; a row of that form whose target is met, or which names no target, fails. Exits 1 when any target is
# missed without its row or cannot be read.
package require json

set options [dict create -netlists build -layouts build -top dtg_top -pending "" -suffix ""]
foreach {option value} $argv {
  if {$option ni {-logs -signoff -netlists -layouts -top -pending -suffix}} {
    puts stderr "check_targets: unknown option $option"
    exit 2
  }
  dict set options $option $value
}
foreach option {-logs -signoff} {
  if {![dict exists $options $option]} {
    puts stderr "check_targets: $option is missing"
    exit 2
  }
}

set levels {dtg_slice dtg_frontend dtg_top}
set partitions {dtg_slice dtg_frontend}
set slvt_limit 32.0
set channel_limit 12.0
set ir_limits {dtg_slice 1.0 dtg_frontend 1.0 dtg_top 2.0}
set ir_total_limit 3.0
set rails {VDD VSS}
set misses 0

proc folder {level} {
  global options
  expr {$level eq "dtg_top" ? [dict get $options -top] : $level}
}

# rows of the open items that name a target of these levels
set listed [dict create]
set used {}
set pending [dict get $options -pending]
if {$pending ne ""} {
  if {![file readable $pending]} {
    puts stderr "check_targets: cannot read $pending"
    exit 2
  }
  set handle [open $pending]
  set prefixes {}
  foreach level $levels {
    lappend prefixes [folder $level][dict get $options -suffix]-
  }
  while {[gets $handle line] >= 0} {
    set key [lindex [split [string trim $line]] 0]
    foreach prefix $prefixes {
      if {[string first $prefix $key] == 0} {
        dict set listed $key listed
      }
    }
  }
  close $handle
}

proc result {passed target level text} {
  global misses listed used options pending
  set key [folder $level][dict get $options -suffix]-$target
  if {[dict exists $listed $key] && $key ni $used} {
    lappend used $key
  }
  if {$passed} {
    set verdict pass
  } elseif {[dict exists $listed $key]} {
    set verdict MISS
    append text "; listed in $pending as $key"
    dict set listed $key missed
  } else {
    set verdict FAIL
    incr misses
  }
  puts [format "%-5s %-18s %-13s %s" $verdict $target $level $text]
}

# threshold mix of the final netlists
foreach level $levels {
  set netlist [file join [dict get $options -netlists] [folder $level] final $level.v]
  set status [catch {exec [file join [file dirname [info script]] cell_mix.tcl] $netlist $slvt_limit 2>@1} output]
  if {[regexp {slvt_share_pct ([0-9.]+)} $output -> share] && [regexp {^cells (\d+)} $output -> cells]} {
    result [expr {$status == 0}] slvt_share $level [format "%.1f%% of %d cells, at most %.0f%%" $share $cells $slvt_limit]
  } else {
    result 0 slvt_share $level "no count from $netlist: [lindex [split $output \n] end]"
  }
}

# floorplan checks, whose failures are sorted by target
proc floorplan_log {level stage} {
  global options
  set log [file join [dict get $options -logs] ${level}_$stage.log]
  set record [dict create ran 0 failures {} summary "" outline "" problem ""]
  if {![file readable $log]} {
    dict set record problem "cannot read $log"
    return $record
  }
  set handle [open $log]
  set done 0
  set verdict ""
  while {[gets $handle line] >= 0} {
    if {[regexp "^floorplan targets: $level $stage: done$" $line]} {
      set done 1
    } elseif {[regexp "^floorplan targets: $level $stage: (.*)$" $line -> verdict]} {
    } elseif {[regexp {^check_floorplan: (\d+ macros as planned.*)$} $line -> text]} {
      dict set record summary $text
    } elseif {[regexp {^check_floorplan: (\S+ outline .*)$} $line -> text]} {
      dict set record outline $text
    } elseif {[regexp {^check_floorplan: (.*)$} $line -> text] && ![regexp {^\d+ failures$} $text]} {
      dict lappend record failures $text
    }
  }
  close $handle
  if {!$done} {
    dict set record problem "the session in $log did not finish"
  } elseif {$verdict eq "pass" || [regexp {^check_floorplan: \d+ failures$} $verdict]} {
    dict set record ran 1
  } else {
    dict set record problem "the floorplan check stopped: $verdict"
  }
  return $record
}

proc failures_matching {record pattern} {
  set found {}
  foreach failure [dict get $record failures] {
    if {[regexp $pattern $failure]} {
      lappend found $failure
    }
  }
  return $found
}

set sorted {{^utilization } {^channel } {^M7 |M7 at .* bus stripe} {^port }}
foreach level $levels {
  foreach stage {floorplan final} {
    set records($level,$stage) [floorplan_log $level $stage]
    set other {}
    foreach failure [dict get $records($level,$stage) failures] {
      set known 0
      foreach pattern $sorted {
        if {[regexp $pattern $failure]} {
          set known 1
        }
      }
      if {!$known} {
        lappend other $failure
      }
    }
    if {[llength $other]} {
      result 0 floorplan_other $level "$stage: [llength $other] failures of the floorplan check, the first: [lindex $other 0]"
    }
  }
}

# starting utilization of the partitions at the floorplan
foreach level $partitions {
  set record $records($level,floorplan)
  if {![dict get $record ran]} {
    result 0 start_utilization $level [dict get $record problem]
    continue
  }
  set missed [failures_matching $record {^utilization }]
  if {[llength $missed]} {
    result 0 start_utilization $level [lindex $missed 0]
  } elseif {[regexp {utilization ([0-9.]+)%} [dict get $record summary] -> value]} {
    result 1 start_utilization $level "$value% at the floorplan, 52% planned, 50 to 54% held"
  } else {
    result 1 start_utilization $level "within 50 to 54% at the floorplan"
  }
}

# channels and the chip's M7 tracks at the top, and pin edges of every level, on the final layout
set record $records(dtg_top,final)
if {![dict get $record ran]} {
  result 0 channels dtg_top [dict get $record problem]
  result 0 bus_tracks dtg_top [dict get $record problem]
} else {
  set missed [failures_matching $record {^channel }]
  if {[llength $missed]} {
    result 0 channels dtg_top "[llength $missed] channels over ${channel_limit} um, the first: [lindex $missed 0]"
  } elseif {[regexp {widest channel ([0-9.]+) um} [dict get $record outline] -> width]} {
    result 1 channels dtg_top "widest $width um, at most $channel_limit um"
  } else {
    result 1 channels dtg_top "none over $channel_limit um"
  }
  set missed [failures_matching $record {^M7 |M7 at .* bus stripe}]
  if {[llength $missed]} {
    result 0 bus_tracks dtg_top [lindex $missed 0]
  } elseif {[regexp {M7 stripes reserve ([0-9.]+)%} [dict get $record outline] -> share]} {
    result 1 bus_tracks dtg_top "M7 stripes reserve $share% of the tracks, at least a third"
  } else {
    result 1 bus_tracks dtg_top "M7 stripes reserve at least a third of the tracks"
  }
}
foreach level $levels {
  set record $records($level,final)
  if {![dict get $record ran]} {
    result 0 pin_edges $level [dict get $record problem]
    continue
  }
  set missed [failures_matching $record {^port }]
  if {[llength $missed]} {
    result 0 pin_edges $level "[llength $missed] ports off their plan, the first: [lindex $missed 0]"
  } else {
    result 1 pin_edges $level "every port on its planned edge, layer and stretch"
  }
}

# static IR drop of each level and rail from its sign-off report, which must be of the current layout
proc drops {level} {
  global options rails
  set report [file join [dict get $options -signoff] [folder $level] report.json]
  if {![file readable $report]} {
    error "cannot read $report"
  }
  set handle [open $report]
  set data [json::json2dict [read $handle]]
  close $handle
  set layout [file join [dict get $options -layouts] [folder $level] final $level.def]
  if {![file readable $layout]} {
    error "cannot read $layout"
  }
  set hash [lindex [exec sha256sum $layout] 0]
  set recorded ""
  dict for {name value} [dict get $data inputs] {
    if {[string match */[folder $level]/final/$level.def $name]} {
      set recorded $value
    }
  }
  if {$recorded ne $hash} {
    error "$report is not of the layout in $layout"
  }
  if {![dict exists $data checks ir items]} {
    error "$report has no IR drop items"
  }
  set found [dict create]
  foreach item [dict get $data checks ir items] {
    if {[regexp {^drop/(\S+)$} [dict get $item name] -> rail]} {
      if {![regexp {^([0-9.eE+-]+) %} [dict get $item text] -> value]} {
        error "$report: unparsed drop of $rail: [dict get $item text]"
      }
      dict set found $rail $value
    }
  }
  foreach rail $rails {
    if {![dict exists $found $rail]} {
      error "$report has no drop of $rail"
    }
  }
  return $found
}

foreach level $levels {
  if {[catch {drops $level} figures]} {
    set ir($level) ""
    foreach rail $rails {
      result 0 ir_drop "$level" "$rail: $figures"
    }
    continue
  }
  set ir($level) $figures
  set limit [dict get $ir_limits $level]
  foreach rail $rails {
    set value [dict get $figures $rail]
    result [expr {$value <= $limit}] ir_drop $level [format "%s %.3f%%, at most %.1f%%" $rail $value $limit]
  }
}
foreach level $partitions {
  foreach rail $rails {
    if {$ir($level) eq "" || $ir(dtg_top) eq ""} {
      result 0 ir_drop_sum $level "$rail: a level's drop is missing"
      continue
    }
    set own [dict get $ir($level) $rail]
    set top [dict get $ir(dtg_top) $rail]
    set total [expr {$own + $top}]
    result [expr {$total <= $ir_total_limit}] ir_drop_sum $level \
      [format "%s %.3f%% in the partition and %.3f%% at the top, %.3f%% of at most %.1f%%" $rail $own $top $total $ir_total_limit]
  }
}

# a row must stand for a missed target
set missed {}
dict for {key state} $listed {
  if {$key ni $used} {
    puts [format "%-5s %-18s %-13s %s" FAIL pending - "$key in $pending names no target of these levels"]
    incr misses
  } elseif {$state ne "missed"} {
    puts [format "%-5s %-18s %-13s %s" FAIL pending - "$key in $pending stands for a target that is met"]
    incr misses
  } else {
    lappend missed $key
  }
}

if {$misses} {
  puts stderr "check_targets: $misses targets missed or not read"
  exit 1
}
if {[llength $missed]} {
  puts "check_targets: [llength $missed] missed and listed in $pending ([join $missed {, }]), every other target met"
} else {
  puts "check_targets: every target met"
}
