# Layers and capacity for global routing
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M6

# The reorder macros stand as a wall across the middle of the core, and about
# 5,100 nets between the west and east halves cross it on M6 or in the link
# bands beside the tag macros. The stock cut of a quarter on every layer left
# too few tracks there. M2 to M4 keep margin for pin access beside the macro
# edges; M5 to M7, with the supply straps already taken out, keep little.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M7 0.05

# Gaps between stacked macros
# The gap under each upper macro keeps that macro's lowest pins clear of the
# one below. Global routing took it for a way through the macro wall, which
# detailed routing could not use, and left shorts on M6 at its ends. M2 to M4
# are blocked in it, all but 1 um at each end beside the pin edges.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(1.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set gaps 0
foreach upper $macros {
  set top [$upper getBBox]
  foreach lower $macros {
    set bottom [$lower getBBox]
    set gap [expr {[$top yMin] - [$bottom yMax]}]
    if {$gap <= 0 || $gap > 2 * $dbu} continue
    set x0 [expr {max([$top xMin], [$bottom xMin]) + $margin}]
    set x1 [expr {min([$top xMax], [$bottom xMax]) - $margin}]
    if {$x1 <= $x0} continue
    foreach layer {M2 M3 M4} {
      odb::dbObstruction_create $block [$tech findLayer $layer] $x0 [$bottom yMax] $x1 [$top yMin]
    }
    incr gaps
  }
}
utl::report "Routing: M2 to M4 blocked in $gaps gaps between stacked macros"
