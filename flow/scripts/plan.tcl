# Floorplan geometry that the pin and macro scripts both read, in microns

# SRAM footprints from their LEFs
proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc core_box {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

# Where each macro goes: a list of {role x y orientation}, x and y at the lower
# left of the placed macro. Roles are bank0_left .. bank3_right, tag0 .. tag3,
# flow_state and affinity.
proc macro_plan {} {
  lassign [core_box] x0 y0 x1 y1
  lassign [macro_size fakeram7_256x256] bank_w bank_h
  lassign [macro_size fakeram7_64x28] tag_w tag_h
  lassign [macro_size fakeram7_256x34] flow_w flow_h
  lassign [macro_size fakeram7_256x32] affinity_w affinity_h

  # Reorder banks in two rows of two banks. A bank's macros face each
  # other across the channel that holds its write and read registers, the left
  # one mirrored so that its pins, on the LEF's left edge, turn to the right.
  # The channel is 464 sites wide, about 25 um.
  set channel 25.056
  set block_w [expr {4 * $bank_w + 2 * $channel}]

  # The rows stand 0.96 um apart, with no cells between them. Each macro's
  # rd_out[0] lies 48 nm above its lower edge, beside its VSS stripe, and in
  # abutted rows the router reached those pins of the upper row only across
  # the lower macro's obstruction, shorting them to VSS. The gap is a whole
  # number of M4 tracks, so the upper row's pins stay on them.
  set row_gap 0.96
  set block_h [expr {2 * $bank_h + $row_gap}]

  # The west band, with the transport registers, group table and release
  # sequences, gets a little more of the spare width than the east band.
  set spare [expr {($x1 - $x0) - $block_w}]
  set block_x [snap [expr {$x0 + 0.55 * $spare}] 0.432]
  set block_y [snap [expr {$y0 + 0.5 * (($y1 - $y0) - $block_h)}] 2.16]
  set plan {}
  foreach {row banks} {1 {0 1} 0 {2 3}} {
    set x $block_x
    set bottom [expr {$block_y + $row * ($bank_h + $row_gap)}]

    # The two banks of a row abut exactly; a gap of a few nanometres between
    # their obstructions breaks the spacing rules on M1 to M4.
    set left [snap_up $x 0.054]
    foreach bank $banks {
      set right [snap_up [expr {$left + $bank_w + $channel}] 0.054]
      lappend plan [list bank${bank}_left $left $bottom MY]
      lappend plan [list bank${bank}_right $right $bottom R0]
      set left [expr {$right + $bank_w}]
    }
  }

  # Tag macros on the north (links 0 and 1) and south (links 2 and 3) edges,
  # back to back at the middle, pins turned to their own link's half.
  set middle [snap [expr {0.5 * ($x0 + $x1)}] 0.432]
  lappend plan [list tag0 [expr {$middle - $tag_w}] [expr {$y1 - $tag_h}] R0]
  lappend plan [list tag1 $middle [expr {$y1 - $tag_h}] MY]
  lappend plan [list tag2 [expr {$middle - $tag_w}] $y0 R0]
  lappend plan [list tag3 $middle $y0 MY]

  # Flow state above affinity in the east band at mid-height, the same gap
  # apart as the reorder rows, pins turned west to the balancer, with rows for
  # the east pin registers and the clock and reset unit between them and the edge.
  set east_rows 15.12
  set mid_y [snap [expr {0.5 * ($y0 + $y1)}] 2.16]
  set east_x [snap [expr {$x1 - $east_rows - $flow_w}] 0.432]
  lappend plan [list flow_state $east_x $mid_y R0]
  lappend plan [list affinity $east_x [expr {$mid_y - $row_gap - $affinity_h}] R0]
  return $plan
}

# Stretches of each core edge that macros touch, {side from to}, for the pins
proc edge_blockages {plan} {
  lassign [core_box] x0 y0 x1 y1
  set sizes [dict create tag [macro_size fakeram7_64x28] flow_state [macro_size fakeram7_256x34] \
    affinity [macro_size fakeram7_256x32] bank [macro_size fakeram7_256x256]]
  set found {}
  foreach entry $plan {
    lassign $entry role x y orientation
    regexp {^(tag|flow_state|affinity|bank)} $role -> kind
    lassign [dict get $sizes $kind] w h
    if {abs($y + $h - $y1) < 0.01} { lappend found [list north $x [expr {$x + $w}]] }
    if {abs($y - $y0) < 0.01} { lappend found [list south $x [expr {$x + $w}]] }
    if {abs($x - $x0) < 0.01} { lappend found [list west $y [expr {$y + $h}]] }
    if {abs($x + $w - $x1) < 0.01} { lappend found [list east $y [expr {$y + $h}]] }
  }
  return $found
}
