# Floorplan: cell choice for the stage's repair, then the outline

# The stock floorplan step repairs timing before placement without the
# dont-use list, which would let it take RVT and the barred small cells.
set_dont_use $::env(DONT_USE_CELLS)

# outline from the synthesized cell and macro area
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

# core at the starting utilization and aspect
set utilization [expr {$::env(DSB_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $::env(DSB_ASPECT))}]
set core_width [expr {$core_height * $::env(DSB_ASPECT)}]

# Rows (0.27 um) and M4 tracks (0.048 um) meet every 2.16 um, and sites
# (0.054 um) and M5 tracks (0.048 um) every 0.432 um, so the core and its
# margin snap to those steps and macros placed on them line up with both.
set core_height [expr {round($core_height / 2.16) * 2.16}]
set core_width [expr {round($core_width / 0.432) * 0.432}]
set margin 2.16

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

utl::report [format "Outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um (%.1f%% used)" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
