# SLVT share of the cells and utilization of a placed or routed layout
# openroad -exit -no_init scripts/vt_share.tcl, with CHECK_DEF set.

set slvt_limit 35.0
set utilization_target 53.0

set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} { set platform $::env(FLOW_HOME)/platforms/asap7 }
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_64x28 fakeram7_256x34 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area_um2 {box} {
  global dbu
  expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}
}

# Taps and fillers carry no logic, so the share counts the other cells.
set counts [dict create L 0 SL 0 R 0]
set cell_area 0.0
set macro_area 0.0
set macros 0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 [$inst getBBox]]}]
    incr macros
    continue
  }
  set type [$master getType]
  if {$type ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  if {$type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> vt]} {
    error "no threshold voltage in the cell name [$master getName]"
  }
  dict incr counts $vt
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  error "no standard cells in $::env(CHECK_DEF)"
}

puts "Threshold voltages of $cells cells ($physical taps and fillers and $macros macros left out)"
puts [format "%-6s %8s %7s" vt cells share]
foreach vt {L SL R} {
  puts [format "%-6s %8d %6.2f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}]]
}

set core_area [area_um2 [$block getCoreArea]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "Utilization %.1f%%: cells %.0f um2 and macros %.0f um2 in a core of %.0f um2 (starting target %.0f%%)" \
  $utilization $cell_area $macro_area $core_area $utilization_target]

set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share > $slvt_limit} {
  puts [format "VT SHARE FAIL: SLVT %.2f%% of cells, limit %.0f%%" $share $slvt_limit]
  exit 1
}
puts [format "VT SHARE PASS: SLVT %.2f%% of cells, limit %.0f%%" $share $slvt_limit]
