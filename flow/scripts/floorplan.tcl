# Floorplan: cell choice for the stage's repair, then the outline

# The stock floorplan step repairs timing before placement without the
# dont-use list, which would let it take RVT and the barred small cells.
set_dont_use $::env(DONT_USE_CELLS)

# Outline, fixed at RTL freeze. It was derived once from the frozen netlist
# (e27429a): cells and macros at 53% of the core and 1.2:1, with the core
# snapped to 2.16 um in height, where rows (0.27 um) and M4 tracks (0.048 um)
# meet, and to 0.432 um in width, where sites and M5 tracks meet.
set core_width $::env(DSB_CORE_WIDTH)
set core_height $::env(DSB_CORE_HEIGHT)
set margin $::env(DSB_CORE_MARGIN)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

# utilization that the netlist gives in it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
utl::report [format "Outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um (%.1f%% used)" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
