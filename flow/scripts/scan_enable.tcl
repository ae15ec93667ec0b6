# scan_en tree, built by location once the scan flops are placed
# scan_en is constant in both signed-off modes and has a whole test cycle to
# settle, so the tree is sized for the slow corner's slew and load limits
# alone. Its buffers and nets are marked dont_touch, so that later repair
# leaves them as built.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::scan_enable_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set ::scan_enable_nets {}
set ::scan_enable_buffers {}

# A BUFx24 reaches the 320 ps slew limit at about 470 fF at SS, and each SE
# pin adds about 1 fF. Wires cost about 32 ohm and 0.17 fF a micron in the
# placement estimate, so a leaf of 130 pins within 40 um stays under 200 ps
# once the cells are legal. Routed and extracted, the wires cost about three
# times that resistance, vias included: on run r27 such leaves reached 300 to
# 307 ps at their SE pins, and a 73 um hop between region buffers 476 ps. So
# a leaf takes 100 pins within 32 um, and no hop of the tree above the leaves
# is longer than 45 um: a longer one gets repeaters along it (run r28).
set leaf_loads 100
set leaf_span [expr {32 * $dbu}]
set ::scan_enable_hop [expr {45 * $dbu}]
set branch_loads 8
set branch_span [expr {40 * $dbu}]
set columns 5
set rows 4

# Placement's timing repair buffers scan_en as it goes. Those buffers go, and
# their loads return to the port's net.
set port_net [[$block findBTerm scan_en] getNet]
set nets [list $port_net]
set sinks {}
set dead_nets {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend sinks $iterm
      continue
    }
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      lappend nets $output
      lappend dead_nets $output
    }
  }
}

# loads: every SE pin of a scan flop or clock gate
set loads {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {$pin ne "SE" || ![regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
    utl::error FLW 930 "Scan enable: scan_en reaches [$inst getName]/$pin"
  }
  if {[$iterm getNet] ne $port_net} {
    $iterm disconnect
    $iterm connect $port_net
  }
  set box [$inst getBBox]
  lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}
foreach net $dead_nets {
  odb::dbNet_destroy $net
}
utl::report "Scan enable: [llength $dead_nets] buffers and inverters of placement's repair removed from scan_en"

# Groups of at most limit items, cut across the longer side of their box, so
# that each group is compact and all are about the same size. A group of more
# than a quarter of the limit is cut in two where it spans more than span.
proc split_groups {items limit span} {
  set count [llength $items]
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set groups [expr {($count + $limit - 1) / $limit}]
  if {$groups < 2 && 4 * $count > $limit && max($width, $height) > $span} {
    set groups 2
  }
  if {$groups < 2} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set cut [expr {$count * ($groups / 2) / $groups}]
  concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
    [split_groups [lrange $sorted $cut end] $limit $span]
}

proc centroid {items} {
  set count [llength $items]
  list [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $count}]
}

# keep-outs: each macro with 3 um around it, and the core's edge
set keep_out [expr {3 * $dbu}]
set ::scan_enable_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::scan_enable_macros [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
    [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
}
set core [$block getCoreArea]
set ::scan_enable_core [list [expr {[$core xMin] + $keep_out}] [expr {[$core yMin] + $keep_out}] \
  [expr {[$core xMax] - $keep_out}] [expr {[$core yMax] - $keep_out}]]

proc in_macro {x y} {
  foreach box $::scan_enable_macros {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
  }
  return 0
}

# A buffer that would land on a macro goes to the nearest edge of it that is
# clear of the others, since the reorder banks abut in pairs.
proc clear_point {x y} {
  lassign $::scan_enable_core core_x0 core_y0 core_x1 core_y1
  set x [expr {min(max($x, $core_x0), $core_x1)}]
  set y [expr {min(max($y, $core_y0), $core_y1)}]
  foreach box $::scan_enable_macros {
    lassign $box x0 y0 x1 y1
    if {!($x > $x0 && $x < $x1 && $y > $y0 && $y < $y1)} continue
    set choices {}
    foreach {distance edge_x edge_y} [list [expr {$x - $x0}] $x0 $y [expr {$x1 - $x}] $x1 $y \
        [expr {$y - $y0}] $x $y0 [expr {$y1 - $y}] $x $y1] {
      if {$edge_x < $core_x0 || $edge_x > $core_x1 || $edge_y < $core_y0 || $edge_y > $core_y1} continue
      if {![in_macro $edge_x $edge_y]} { lappend choices [list $distance $edge_x $edge_y] }
    }
    if {[llength $choices]} {
      lassign [lindex [lsort -integer -index 0 $choices] 0] -> x y
    }
    break
  }
  list $x $y
}

# A buffer at a point, driving the given items (x, y, input pin); returns
# the buffer as an item for the level above.
proc add_buffer {name point items} {
  set block [ord::get_db_block]
  lassign [clear_point {*}$point] x y
  set inst [odb::dbInst_create $block $::scan_enable_master scan_en_buf_$name]
  set net [odb::dbNet_create $block scan_en_$name]
  [$inst findITerm Y] connect $net
  foreach item $items {
    set iterm [lindex $item 2]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::scan_enable_nets $net
  lappend ::scan_enable_buffers $inst
  list $x $y [$inst findITerm A]
}

# Ways between two points: the two L-shaped paths, each as its corner, the
# clear ones (no point within a macro's keep-out) first.
proc clear_segment {x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, $length / $::scan_enable_sample)}]
  for {set step 0} {$step <= $steps} {incr step} {
    if {[in_macro [expr {$x0 + ($x1 - $x0) * $step / $steps}] [expr {$y0 + ($y1 - $y0) * $step / $steps}]]} {
      return 0
    }
  }
  return 1
}

proc clear_corner {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
    lassign $corner cx cy
    if {[clear_segment $x0 $y0 $cx $cy] && [clear_segment $cx $cy $x1 $y1]} {
      return $corner
    }
  }
  return {}
}

# An item as seen from a driver at a point, by way of a corner: where the way
# is longer than a hop, repeaters stand evenly along it, and the one nearest
# the driver is returned in the item's place.
proc within_hop {name point corner item} {
  lassign $point x0 y0
  lassign $corner cx cy
  lassign $item x1 y1
  set first [expr {abs($cx - $x0) + abs($cy - $y0)}]
  set length [expr {$first + abs($x1 - $cx) + abs($y1 - $cy)}]
  set hops [expr {int(ceil(double($length) / $::scan_enable_hop))}]
  for {set step [expr {$hops - 1}]} {$step >= 1} {incr step -1} {
    set along [expr {double($length) * $step / $hops}]
    if {$along <= $first} {
      set share [expr {$first > 0 ? $along / $first : 0.0}]
      set at [list [expr {round($x0 + ($cx - $x0) * $share)}] [expr {round($y0 + ($cy - $y0) * $share)}]]
    } else {
      set rest [expr {$length - $first}]
      set share [expr {($along - $first) / $rest}]
      set at [list [expr {round($cx + ($x1 - $cx) * $share)}] [expr {round($cy + ($y1 - $cy) * $share)}]]
    }
    set item [add_buffer ${name}_hop$step $at [list $item]]
  }
  return $item
}
set ::scan_enable_sample [expr {1 * $dbu}]

# leaves
set leaves {}
foreach group [split_groups $loads $leaf_loads $leaf_span] {
  lappend leaves [add_buffer leaf_[llength $leaves] [centroid $group] $group]
}

# Regions: a grid over the core. Each region with loads gets branch buffers
# and a region buffer at their centre. The region buffers and the root at
# the pin are joined by the shortest tree whose hops go round the macros
# where they can: on run r28, where each row was chained from east to west,
# the hop across the two middle macro columns routed 217 to 330 um round
# them and reached 424 ps at its end. Each hop takes an L-shaped way clear of
# the macros, with repeaters along it where it is longer than a hop.
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_width [$core dx]
set core_height [$core dy]
set regions [dict create]
foreach leaf $leaves {
  lassign $leaf x y
  set column [expr {min($columns - 1, ($x - $core_x0) * $columns / $core_width)}]
  set row [expr {min($rows - 1, ($y - $core_y0) * $rows / $core_height)}]
  dict lappend regions [list $row $column] $leaf
}

set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# nodes: the root first, then each region, as name, point and branch items
set branch_count 0
set nodes [list [list root [clear_point $pin_x $pin_y] {}]]
foreach key [lsort [dict keys $regions]] {
  lassign $key row column
  set items {}
  foreach group [split_groups [dict get $regions $key] $branch_loads $branch_span] {
    lappend items [add_buffer branch_$branch_count [centroid $group] $group]
    incr branch_count
  }
  lappend nodes [list region_${row}_$column [clear_point {*}[centroid $items]] $items]
}

# Prim's tree from the root; a hop without a clear way costs far more than
# any with one, and takes the first L-shaped way.
set blocked_cost [expr {1000 * ($core_width + $core_height)}]
set joined [list 0]
set waiting {}
for {set index 1} {$index < [llength $nodes]} {incr index} { lappend waiting $index }
set children [dict create]
set blocked_hops 0
while {[llength $waiting]} {
  set best {}
  foreach to $waiting {
    set to_point [lindex $nodes $to 1]
    foreach from $joined {
      set from_point [lindex $nodes $from 1]
      set corner [clear_corner $from_point $to_point]
      set cost [expr {abs([lindex $to_point 0] - [lindex $from_point 0]) + abs([lindex $to_point 1] - [lindex $from_point 1])}]
      if {![llength $corner]} {
        set corner [list [lindex $to_point 0] [lindex $from_point 1]]
        set cost [expr {$cost + $blocked_cost}]
      }
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $from $to $corner]
      }
    }
  }
  lassign $best cost from to corner
  if {$cost >= $blocked_cost} { incr blocked_hops }
  dict lappend children $from [list $to $corner]
  lappend joined $to
  set waiting [lsearch -all -inline -not -exact $waiting $to]
}

# buffers from the far end of the tree back to the root
proc build_node {index} {
  lassign [lindex $::scan_enable_nodes $index] name point branches
  set hop 0
  set items {}
  foreach item $branches {
    set corner [clear_corner $point $item]
    if {![llength $corner]} { set corner [list [lindex $item 0] [lindex $point 1]] }
    lappend items [within_hop ${name}_[incr hop] $point $corner $item]
  }
  if {[dict exists $::scan_enable_children $index]} {
    foreach child [dict get $::scan_enable_children $index] {
      lassign $child to corner
      lappend items [within_hop ${name}_[incr hop] $point $corner [build_node $to]]
    }
  }
  add_buffer $name $point $items
}
set ::scan_enable_nodes $nodes
set ::scan_enable_children $children
set root [build_node 0]
if {$blocked_hops} {
  utl::warn FLW 932 "Scan enable: $blocked_hops hops of the tree found no way clear of the macros"
}
[lindex $root 2] connect $port_net

foreach buffer $::scan_enable_buffers {
  $buffer setDoNotTouch 1
}
foreach net [concat [list $port_net] $::scan_enable_nets] {
  $net setDoNotTouch 1
}
set hop_count [llength [lsearch -all [lmap inst $::scan_enable_buffers {$inst getName}] *_hop*]]
utl::report "Scan enable: [llength $loads] SE pins, [llength $leaves] leaf, $branch_count branch,\
 [expr {[llength $nodes] - 1}] region,\
 $hop_count hop and 1 root buffer, marked dont_touch"
