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
# once the cells are legal, and no net of the tree reaches much more than
# 100 um from its driver.
set leaf_loads 130
set leaf_span [expr {40 * $dbu}]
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

# leaves
set leaves {}
foreach group [split_groups $loads $leaf_loads $leaf_span] {
  lappend leaves [add_buffer leaf_[llength $leaves] [centroid $group] $group]
}

# Regions: a grid over the core. Each region buffer drives the branch buffers
# of its region and the region buffer to its west, so that scan_en runs along
# each row from the east column. There the rows are chained away from the row
# of the pin, whose first region buffer the root drives. A region without
# loads between two others still gets a buffer, so that no hop spans two regions.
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
set pin_row [expr {max(0, min($rows - 1, ($pin_y - $core_y0) * $rows / $core_height))}]
set row_order {}
for {set row 0} {$row < $rows} {incr row} {
  lappend row_order [list [expr {abs($row - $pin_row)}] $row]
}

set branch_count 0
set starts [dict create]
foreach entry [lsort -integer -decreasing -index 0 $row_order] {
  set row [lindex $entry 1]
  set used [lsort -integer [lmap key [dict keys $regions] {
    if {[lindex $key 0] != $row} continue
    lindex $key 1
  }]]
  if {![llength $used]} continue
  set west {}
  for {set column [lindex $used 0]} {$column <= [lindex $used end]} {incr column} {
    set items {}
    set point [list [expr {$core_x0 + ($column * 2 + 1) * $core_width / ($columns * 2)}] \
      [expr {$core_y0 + ($row * 2 + 1) * $core_height / ($rows * 2)}]]
    if {[dict exists $regions [list $row $column]]} {
      foreach group [split_groups [dict get $regions [list $row $column]] $branch_loads $branch_span] {
        lappend items [add_buffer branch_$branch_count [centroid $group] $group]
        incr branch_count
      }
      set point [centroid $items]
    }
    if {[llength $west]} {
      lappend items $west
    }
    foreach step {-1 1} {
      if {$column != [lindex $used end] || $step * ($row - $pin_row) < 0} continue
      for {set away [expr {$row + $step}]} {$away >= 0 && $away < $rows} {incr away $step} {
        if {[dict exists $starts $away]} {
          lappend items [dict get $starts $away]
          break
        }
      }
    }
    set west [add_buffer region_${row}_$column $point $items]
  }
  dict set starts $row $west
}
if {![dict exists $starts $pin_row]} {
  utl::error FLW 931 "Scan enable: no scan flops in row $pin_row, the row of the scan_en pin"
}

# root at the pin
set root [add_buffer root [list $pin_x $pin_y] [list [dict get $starts $pin_row]]]
[lindex $root 2] connect $port_net

foreach buffer $::scan_enable_buffers {
  $buffer setDoNotTouch 1
}
foreach net [concat [list $port_net] $::scan_enable_nets] {
  $net setDoNotTouch 1
}
utl::report "Scan enable: [llength $loads] SE pins, [llength $leaves] leaf, $branch_count branch,\
 [expr {[llength $::scan_enable_buffers] - [llength $leaves] - $branch_count - 1}] region and 1 root buffer,\
 marked dont_touch"
