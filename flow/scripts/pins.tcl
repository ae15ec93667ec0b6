# Pins along the edges in the order of the pin-order file

source [file join [file dirname [info script]] plan.tcl]

# pins of each side, in file order
set order [dict create west {} north {} south {} east {}]
set handle [open $::env(DSB_PIN_ORDER)]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line side group pin
  dict lappend order $side $pin
}
close $handle

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
lassign [core_box] core_x0 core_y0 core_x1 core_y1

# Pins keep 5 um from the corners and 1 um from macros that touch the edge.
set corner 5.0
set keep 1.0
set blocked [edge_blockages [macro_plan]]

dict for {side pins} $order {
  if {$side in {west east}} {
    set low [expr {$core_y0 + $corner}]
    set high [expr {$core_y1 - $corner}]
    set layer M4
  } else {
    set low [expr {$core_x0 + $corner}]
    set high [expr {$core_x1 - $corner}]
    set layer M5
  }

  # free stretches of the edge
  set free [list [list $low $high]]
  foreach entry $blocked {
    lassign $entry edge from to
    if {$edge ne $side} continue
    set cut {}
    foreach span $free {
      lassign $span a b
      if {$to + $keep <= $a || $from - $keep >= $b} {
        lappend cut $span
        continue
      }
      if {$from - $keep > $a} { lappend cut [list $a [expr {$from - $keep}]] }
      if {$to + $keep < $b} { lappend cut [list [expr {$to + $keep}] $b] }
    }
    set free $cut
  }
  set length 0.0
  foreach span $free { set length [expr {$length + [lindex $span 1] - [lindex $span 0]}] }

  # West and east run from north to south, so their offsets count downwards.
  set count [llength $pins]
  set step [expr {$length / $count}]
  set index 0
  foreach pin $pins {
    set offset [expr {($index + 0.5) * $step}]
    if {$side in {west east}} { set offset [expr {$length - $offset}] }
    set position [lindex $free end 1]
    foreach span $free {
      lassign $span a b
      if {$offset <= $b - $a} {
        set position [expr {$a + $offset}]
        break
      }
      set offset [expr {$offset - ($b - $a)}]
    }
    switch $side {
      west  { set location [list 0 $position] }
      east  { set location [list $die_x1 $position] }
      north { set location [list $position $die_y1] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  utl::report "Pins: $count on the $side edge, [format %.3f $step] um apart"
}
