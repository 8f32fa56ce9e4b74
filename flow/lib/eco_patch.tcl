# commands of a functional patch on a routed layout, made from spare cells and existing nets

set eco_changes {}

# a spare is free while every input sits on its group's tie-low net
proc eco_spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_*_low [[$iterm getNet] getName]])} {
      return 0
    }
  }
  return 1
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the free spare of a kind nearest to the mean position of the cells it will drive
proc eco_spare {kind sinks} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach name $sinks {
    lassign [eco_centre [$block findInst $name]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $sinks]}]
  set centre_y [expr {$sum_y / [llength $sinks]}]
  set best ""
  foreach inst [instances_of ${kind}_ASAP7_75t_* spare_*] {
    if {![eco_spare_free $inst]} {
      continue
    }
    lassign [eco_centre $inst] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $kind left"
  }
  puts [format "eco: spare %s (%s) %.2f um from the mean of its loads" [$best getName] [[$best getMaster] getName] \
    [microns $best_distance]]
  return [$best getName]
}

# Spare gates, their ties and tie nets are dont_touch, which refuses a disconnection, so the mark is lifted for
# the change and set again after it.
proc eco_connect {inst_name pin net_name} {
  global eco_changes
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  set touched [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} {
      error "eco: $inst_name/$pin is on $net_name already"
    }
    set old_touched [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_touched
    lappend eco_changes [list [$old getName] lost $inst_name $pin]
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  $iterm connect $net
  $inst setDoNotTouch $touched
  lappend eco_changes [list $net_name gained $inst_name $pin]
  puts "eco: $inst_name/$pin to $net_name"
}

proc eco_write_changes {path} {
  global eco_changes
  set file [open $path w]
  foreach change $eco_changes {
    puts $file [join $change " "]
  }
  close $file
}

# undoes every change since the last write, for trying several patches in one session
proc eco_revert {} {
  global eco_changes
  set block [ord::get_db_block]
  foreach change [lreverse $eco_changes] {
    lassign $change net_name kind inst_name pin
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set net [$block findNet $net_name]
    set touched [$inst isDoNotTouch]
    set net_touched [$net isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    if {$kind eq "gained"} {
      $iterm disconnect
    } else {
      $iterm connect $net
    }
    $inst setDoNotTouch $touched
    $net setDoNotTouch $net_touched
  }
  foreach change $eco_changes {
    set net [$block findNet [lindex $change 0]]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set eco_changes {}
}
