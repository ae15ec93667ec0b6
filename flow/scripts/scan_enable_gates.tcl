# Clock gates onto the nearest scan_en leaf, once the clock tree is built
# The tree builder moves the data clock gates, some by over 100 um from the
# leaf that scan_enable.tcl gave them, so each gate's SE pin goes to the leaf
# buffer nearest its new place. The nets stay marked dont_touch.

set block [ord::get_db_block]

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[string match scan_en_buf_leaf_* [$inst getName]]} {
    lappend leaf_buffers [concat [$inst getLocation] [list [[$inst findITerm Y] getNet]]]
  }
}

set gates 0
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set se [$inst findITerm SE]
  set net [$se getNet]
  if {$net eq "NULL" || ![string match scan_en_leaf_* [$net getName]]} continue
  incr gates
  lassign [$inst getLocation] x y
  set best ""
  foreach leaf $leaf_buffers {
    lassign $leaf leaf_x leaf_y leaf_net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_net
      set best_distance $distance
    }
  }
  if {$best eq $net} continue
  $net setDoNotTouch 0
  $best setDoNotTouch 0
  $se disconnect
  $se connect $best
  $net setDoNotTouch 1
  $best setDoNotTouch 1
  incr moved
}
utl::report "Scan enable: $moved of $gates clock gates moved to the scan_en leaf nearest them"
