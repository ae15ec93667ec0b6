# Rows cut around the macros, then endcaps, taps and the bank channels' blockages

# Taps every 25 um in a checkerboard keep every cell well inside the 30 um
# that a tap reaches. Rows stop 2 um short of a macro.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Each bank channel, between a mirrored reorder macro and the plain one to its
# right, holds the bank's registers beside about a thousand macro pins. At most
# 50% cells there leaves the router room. The blockage goes around the fixed
# endcaps and taps, which a partial blockage may not cover.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} { lappend banks $inst }
}
foreach left $banks {
  if {[$left getOrient] ne "MY"} continue
  set left_box [$left getBBox]
  foreach right $banks {
    set right_box [$right getBBox]
    set gap [expr {double([$right_box xMin] - [$left_box xMax]) / $dbu}]
    if {[$right getOrient] ne "R0" || [$right_box yMin] != [$left_box yMin] || $gap < 14 || $gap > 40} continue

    set x0 [$left_box xMax]
    set x1 [$right_box xMin]
    set y0 [$left_box yMin]
    set y1 [$left_box yMax]
    set fixed {}
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] getName] ne "TAPCELL_ASAP7_75t_L"} continue
      set box [$cell getBBox]
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
      lappend fixed [list [$box xMin] [$box xMax]]
    }
    set from $x0
    foreach span [lsort -integer -index 0 $fixed] {
      lassign $span a b
      if {$a > $from} {
        create_blockage -max_density 50 -region [list [expr {double($from) / $dbu}] [expr {double($y0) / $dbu}] \
          [expr {double($a) / $dbu}] [expr {double($y1) / $dbu}]]
      }
      set from [expr {max($from, $b)}]
    }
    if {$from < $x1} {
      create_blockage -max_density 50 -region [list [expr {double($from) / $dbu}] [expr {double($y0) / $dbu}] \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
    }
  }
}
