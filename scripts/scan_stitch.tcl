set block [ord::get_db_block]
set db [ord::get_db]
set die [$block getDieArea]

# chain plan, scan_in bit and clock
# Gated branches count with their master clock. The partitions' chains pass through the top as the RTL wires
# them, and the top lengthens them with its own flops below.
if {![info exists scan_chains]} {
  set scan_chains [dict get {
    dtg_slice {0 clk 1 clk 2 clk}
    dtg_frontend {0 clk 1 clk}
    dtg_top {14 clk 15 ring_clk}
  } $block_name]
}
set scan_report [file join $build_dir global_place scan_chains.txt]
set scan_tree_fanout 20

proc center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_center {bterm} {
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    error "scan: port [$bterm getName] has no pin"
  }
  center [lindex $pins 0]
}

# side of the die nearest to a point
proc nearest_edge {point} {
  global die
  lassign $point x y
  set distances [list \
    left [expr {$x - [$die xMin]}] right [expr {[$die xMax] - $x}] \
    bottom [expr {$y - [$die yMin]}] top [expr {[$die yMax] - $y}]]
  set best ""
  foreach {edge distance} $distances {
    if {$best eq "" || $distance < $nearest} {
      set best $edge
      set nearest $distance
    }
  }
  return $best
}

# position along an edge (u) and depth into the die from it (v)
proc edge_coordinates {edge point} {
  global die
  lassign $point x y
  switch $edge {
    left { list $y [expr {$x - [$die xMin]}] }
    right { list $y [expr {[$die xMax] - $x}] }
    bottom { list $x [expr {$y - [$die yMin]}] }
    top { list $x [expr {[$die yMax] - $y}] }
  }
}

# Orders items {object x y} in strips that stand out from the edge, out along one strip and back along the
# next, so that runs of neighbours in the order lie close together. The width factor is the number of items
# that a square as wide as a strip should hold.
proc serpentine {items edge width_factor} {
  if {[llength $items] < 2} {
    return $items
  }
  set placed {}
  foreach item $items {
    lassign $item object x y
    lassign [edge_coordinates $edge [list $x $y]] u v
    lappend placed [list $object $x $y $u $v]
  }
  set u_values [lmap item $placed {lindex $item 3}]
  set v_values [lmap item $placed {lindex $item 4}]
  set u_low [tcl::mathfunc::min {*}$u_values]
  set u_span [expr {max([tcl::mathfunc::max {*}$u_values] - $u_low, 1)}]
  set v_span [expr {max([tcl::mathfunc::max {*}$v_values] - [tcl::mathfunc::min {*}$v_values], 1)}]
  set width [expr {sqrt($width_factor * double($u_span) * $v_span / [llength $items])}]
  set strips [expr {max(2, 2 * round($u_span / (2.0 * $width)))}]
  set keyed {}
  foreach item $placed {
    lassign $item object x y u v
    set strip [expr {min($strips - 1, int(($u - $u_low) * $strips / $u_span))}]
    set depth [expr {$strip % 2 ? -$v : $v}]
    lappend keyed [list $strip $depth $object $x $y]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lrange $item 2 4
  }
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Orders items {object x y} between two end points. Two walks, one from each end, take turns at stepping to
# the nearest item left, and the chain is the first walk followed by the second reversed. A pass then reverses
# any stretch of up to a window of items where that shortens the wire, so that no two steps cross.
proc chain_order {items start end window} {
  set left $items
  set walks [list {} {}]
  set heres [list $start $end]
  set side 0
  while {[llength $left]} {
    set here [lindex $heres $side]
    set best 0
    set best_distance -1
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 1] - [lindex $here 0]) + abs([lindex $item 2] - [lindex $here 1])}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $left $best]
    set left [lreplace $left $best $best]
    lset walks $side [linsert [lindex $walks $side] end $item]
    lset heres $side [lrange $item 1 2]
    set side [expr {1 - $side}]
  }
  set order [concat [list {}] [lindex $walks 0] [lreverse [lindex $walks 1]] [list {}]]
  set points [concat [list $start] [lmap item [lrange $order 1 end-1] {lrange $item 1 2}] [list $end]]

  for {set pass 0} {$pass < 3} {incr pass} {
    set changed 0
    for {set i 0} {$i < [llength $points] - 3} {incr i} {
      set last [expr {min([llength $points] - 2, $i + $window)}]
      for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
        set a [lindex $points $i]
        set b [lindex $points [expr {$i + 1}]]
        set c [lindex $points $j]
        set d [lindex $points [expr {$j + 1}]]
        if {[manhattan $a $c] + [manhattan $b $d] < [manhattan $a $b] + [manhattan $c $d]} {
          set points [lreplace $points [expr {$i + 1}] $j {*}[lreverse [lrange $points [expr {$i + 1}] $j]]]
          set order [lreplace $order [expr {$i + 1}] $j {*}[lreverse [lrange $order [expr {$i + 1}] $j]]]
          incr changed
        }
      }
    }
    if {!$changed} break
  }
  lrange $order 1 end-1
}

# Finds the port that clocks a flop, through clock gates and buffers. An inverter would put the flop on the
# other edge, which no chain may mix in, so it ends the search.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match CKBUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Chains are ordered on legal places, because legalizing moves some flops by tens of microns, and a long scan
# step then loads their functional output.
detailed_placement

# flops by clock
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_root $inst]
  if {$clock eq ""} {
    error "scan: no clock port found for [$inst getName]"
  }
  lassign [center $inst] x y
  dict lappend flops_by_clock $clock [list $inst $x $y]
}

set chains_by_clock [dict create]
foreach {chain clock} $scan_chains {
  dict lappend chains_by_clock $clock $chain
}
dict for {clock flops} $flops_by_clock {
  if {![dict exists $chains_by_clock $clock]} {
    error "scan: [llength $flops] flops on $clock, which no chain of $block_name takes"
  }
}

# chain ports
# scan_out comes from a constant through the port buffer until the chain takes its place.
foreach {chain clock} $scan_chains {
  foreach port {scan_in scan_out} {
    set bterm [$block findBTerm "$port\[$chain\]"]
    if {$bterm eq "NULL"} {
      error "scan: no port $port\[$chain\]"
    }
    dict set chain_ports $chain $port $bterm
  }
  set input_net [[dict get $chain_ports $chain scan_in] getNet]
  if {$input_net ne "NULL" && [llength [$input_net getITerms]]} {
    error "scan: scan_in\[$chain\] already drives [llength [$input_net getITerms]] pins"
  }
}

# partition chains
# A partition's chain leaves through a scan output of the level. The level's own flops nearest the way from the
# partition's pin to that output are added behind it, so that every chain of a clock holds about as many flops
# as the others, and the rest go to the level's own chains. Placement may have buffered the way to the output,
# and those buffers go when the chain is stitched.
set extensions [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain] || [$bterm getNet] eq "NULL"} continue
  set net [$bterm getNet]
  set buffers {}
  set partition_pin ""
  while {$partition_pin eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} break
    set driver_master [[$driver getInst] getMaster]
    if {[$driver_master isBlock]} {
      set partition_pin $driver
    } elseif {[string match BUF* [$driver_master getName]]} {
      lappend buffers [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      break
    }
  }
  if {$partition_pin eq ""} continue

  set partition [[[$partition_pin getInst] getMaster] getName]
  set partition_report [file join [file dirname $build_dir] $partition global_place scan_chains.txt]
  if {![regexp {^scan_out\[(\d+)\]$} [[$partition_pin getMTerm] getName] -> partition_chain]} {
    error "scan: scan_out\[$chain\] comes from [$partition_pin getName], not from a partition's scan output"
  }
  set handle [open $partition_report]
  set found 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) clock (\S+) length (\d+) } $line -> number clock length] && $number == $partition_chain} {
      set found 1
      break
    }
  }
  close $handle
  if {!$found} {
    error "scan: no chain $partition_chain in $partition_report"
  }
  dict set extensions $chain [dict create pin $partition_pin clock $clock partition_length $length \
    point [center $partition_pin] port $bterm port_point [port_center $bterm] buffers $buffers]
}

set extension_flops [dict create]
dict for {clock flops} $flops_by_clock {
  set clock_extensions [dict keys [dict filter $extensions script {chain extension} {
    expr {[dict get $extension clock] eq $clock}
  }]]
  if {![llength $clock_extensions]} continue
  set own_chains [expr {[dict exists $chains_by_clock $clock] ? [llength [dict get $chains_by_clock $clock]] : 0}]
  set total [llength $flops]
  foreach chain $clock_extensions {
    incr total [dict get $extensions $chain partition_length]
  }
  set chain_count [expr {[llength $clock_extensions] + $own_chains}]
  set quotas [dict create]
  set index 0
  foreach chain [lsort -integer $clock_extensions] {
    set target [expr {$total / $chain_count + ($index < $total % $chain_count)}]
    dict set quotas $chain [expr {max(0, $target - [dict get $extensions $chain partition_length])}]
    incr index
  }

  # each flop to the chain whose pin-to-output path it lengthens least, the cheapest pairs first
  set pairs {}
  foreach flop $flops {
    lassign $flop inst x y
    foreach chain $clock_extensions {
      set pin_point [dict get $extensions $chain point]
      set port_point [dict get $extensions $chain port_point]
      set detour [expr {[manhattan $pin_point [list $x $y]] + [manhattan [list $x $y] $port_point] \
        - [manhattan $pin_point $port_point]}]
      lappend pairs [list $detour $chain $flop]
    }
  }
  set taken [dict create]
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair detour chain flop
    set name [[lindex $flop 0] getName]
    if {[dict exists $taken $name] || [dict get $quotas $chain] == 0} continue
    dict set taken $name 1
    dict lappend extension_flops $chain $flop
    dict incr quotas $chain -1
  }
  dict set flops_by_clock $clock [lmap flop $flops {
    if {[dict exists $taken [[lindex $flop 0] getName]]} continue
    set flop
  }]
}

# chains
# Each clock's flops are cut into sectors of equal count around the middle of its chain pins, one sector a
# chain in the order of the pins along their edge, so that both ends of every chain lie near its pins.
set report_lines {}
set chain_flops [dict create]
dict for {clock chains} $chains_by_clock {
  set flops [expr {[dict exists $flops_by_clock $clock] ? [dict get $flops_by_clock $clock] : {}}]
  if {[llength $flops] < [llength $chains]} {
    error "scan: [llength $flops] flops on $clock for [llength $chains] chains"
  }
  set edge [nearest_edge [port_center [dict get $chain_ports [lindex $chains 0] scan_in]]]
  set chains [lmap pair [lsort -integer -index 0 [lmap chain $chains {
    list [lindex [edge_coordinates $edge [port_center [dict get $chain_ports $chain scan_in]]] 0] $chain
  }]] {lindex $pair 1}]
  set pin_u 0.0
  foreach chain $chains {
    foreach port {scan_in scan_out} {
      set pin_u [expr {$pin_u + [lindex [edge_coordinates $edge [port_center [dict get $chain_ports $chain $port]]] 0]}]
    }
  }
  set pin_u [expr {$pin_u / (2 * [llength $chains])}]
  set by_angle [lsort -real -index 0 [lmap flop $flops {
    lassign $flop inst x y
    lassign [edge_coordinates $edge [list $x $y]] u v
    list [expr {atan2($u - $pin_u, $v)}] $inst $x $y
  }]]
  set count [llength $chains]
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set length [expr {[llength $by_angle] / $count + ($index < [llength $by_angle] % $count)}]
    set sector [lmap flop [lrange $by_angle $start [expr {$start + $length - 1}]] {lrange $flop 1 3}]
    set chain [lindex $chains $index]
    dict set chain_flops $chain [chain_order $sector [port_center [dict get $chain_ports $chain scan_in]] \
      [port_center [dict get $chain_ports $chain scan_out]] 60]
    incr start $length
  }
}

dict for {chain extension} $extensions {
  set flops [expr {[dict exists $extension_flops $chain] ? [dict get $extension_flops $chain] : {}}]
  dict set chain_flops $chain [chain_order $flops [dict get $extension point] [dict get $extension port_point] 60]
}

set constants {}
set all_chains $scan_chains
dict for {chain extension} $extensions {
  lappend all_chains $chain [dict get $extension clock]
}
foreach {chain clock} $all_chains {
  set order [dict get $chain_flops $chain]
  if {![llength $order]} continue

  # A chain that ends on the first stage of a synchronizer passes data of another clock to its port, which
  # the crossing check refuses.
  set data_net [[[lindex $order end 0] findITerm D] getNet]
  foreach iterm [expr {$data_net eq "NULL" ? {} : [$data_net getITerms]}] {
    set source [$iterm getInst]
    if {[$iterm isOutputSignal] && [$source findITerm CLK] ne "NULL" && [clock_root $source] ne $clock} {
      error "scan: chain $chain ends on [[lindex $order end 0] getName], which samples [$source getName] of another clock"
    }
  }
  # a partition's pin takes the first added flop in place of the scan output
  if {[dict exists $extensions $chain]} {
    set scan_out [dict get $extensions $chain port]
    set partition_pin [dict get $extensions $chain pin]
    set link [$partition_pin getNet]
    foreach buffer [dict get $extensions $chain buffers] {
      set buffer_output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      if {$buffer_output ne [$scan_out getNet]} {
        odb::dbNet_destroy $buffer_output
      }
    }
    $partition_pin disconnect
    if {$link ne [$scan_out getNet]} {
      odb::dbNet_destroy $link
    }
    set net [odb::dbNet_create $block "scan_link_$chain"]
    $partition_pin connect $net
    set previous [dict get $extensions $chain point]
  } else {
    set scan_in [dict get $chain_ports $chain scan_in]
    set scan_out [dict get $chain_ports $chain scan_out]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    set previous [port_center $scan_in]
  }
  set wire 0
  foreach flop $order {
    lassign $flop inst x y
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $net
    set wire [expr {$wire + [manhattan $previous [list $x $y]]}]
    set previous [list $x $y]
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]__scan_loop"]
      [$inst findITerm QN] connect $net
    }
  }

  # the last flop replaces the constant ahead of the port buffer
  set port_net [$scan_out getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne ""} {
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
  }
  if {$driver eq "" && [dict exists $extensions $chain]} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[lrange [lindex $order end] 1 2]
    $buffer setPlacementStatus PLACED
  } elseif {$driver eq ""} {
    error "scan: scan_out\[$chain\] has no driver"
  } elseif {[string match BUF* $driver_master]} {
    set buffer_input [$driver_inst findITerm A]
    set constant [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
    lappend constants $constant
  } elseif {[string match TIE* $driver_master]} {
    $driver disconnect
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[lrange [lindex $order end] 1 2]
    $buffer setPlacementStatus PLACED
    odb::dbInst_destroy $driver_inst
  } else {
    error "scan: scan_out\[$chain\] comes from $driver_master, not from a constant"
  }
  set wire [expr {$wire + [manhattan $previous [port_center $scan_out]]}]

  set first [[lindex $order 0 0] getName]
  set last [[lindex $order end 0] getName]
  lappend report_lines [format "chain %d clock %s length %d first %s last %s wire_um %.1f" \
    $chain $clock [llength $order] $first $last [microns $wire]]
}

# constants that drive nothing now
foreach constant [lsort -unique $constants] {
  if {[llength [$constant getITerms]] == 1 && ![llength [$constant getBTerms]]} {
    set inst [[lindex [$constant getITerms] 0] getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $constant
    }
  }
}

# scan enable tree
# Repair leaves the nets of ports under case analysis alone or patches them for load only, so the enable gets a
# tree by location here, in place of the buffers that placement put on it.
set enable [$block findNet scan_en]
set enable_loads {}
set old_buffers {}
set pending [list [list $enable 0]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    # placement may buffer the enable with clock inverters as well as plain buffers and inverters
    if {[regexp {^(BUF|INV|CKINV)} $master -> kind]} {
      lappend old_buffers $inst
      lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match *INV $kind]}]]
    } elseif {$inverted} {
      error "scan: [$inst getName] takes scan_en inverted"
    } elseif {[[$iterm getMTerm] getName] ni {SE scan_en}} {
      error "scan: scan_en reaches [$inst getName] ($master) at [[$iterm getMTerm] getName], which is no scan enable"
    } else {
      lappend enable_loads $iterm
    }
  }
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set items {}
foreach iterm $enable_loads {
  $iterm disconnect
  lappend items [list $iterm {*}[center $iterm]]
}

set enable_point [port_center [$block findBTerm scan_en]]
set enable_edge [nearest_edge $enable_point]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set root_master [$db findMaster BUFx8_ASAP7_75t_R]
set level 0
set tree_buffers 0
while {1} {
  set order [serpentine $items $enable_edge $scan_tree_fanout]
  set groups {}
  for {set start 0} {$start < [llength $order]} {incr start $scan_tree_fanout} {
    lappend groups [lrange $order $start [expr {$start + $scan_tree_fanout - 1}]]
  }
  set root [expr {[llength $groups] == 1}]
  set next {}
  set index 0
  foreach group $groups {
    set name scan_enable_${level}_$index
    set net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block [expr {$root ? $root_master : $buffer_master}] ${name}_buffer]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach item $group {
      lassign $item load x y
      $load connect $net
      incr sum_x $x
      incr sum_y $y
    }
    # root at the enable pin, the others amid their loads
    if {$root} {
      set x [expr {min(max([lindex $enable_point 0], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax])}]
      set y [expr {min(max([lindex $enable_point 1], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax])}]
    } else {
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
    incr tree_buffers
  }
  if {$root} {
    [$buffer findITerm A] connect $enable
    break
  }
  set items $next
  incr level
}

global_connect

file mkdir [file dirname $scan_report]
set file [open $scan_report w]
foreach line $report_lines {
  puts $file $line
  puts "scan: $line"
}
close $file
puts "scan: scan_en drives [llength $enable_loads] pins through $tree_buffers buffers in [expr {$level + 1}] levels,\
  [llength $old_buffers] placement buffers removed"
