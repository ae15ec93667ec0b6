# Clock tree preparation: wire values, trunk layers, divider gates, macro clock pins

# Wire estimates from the extraction rules
# A single layer's values for every clock net priced the leaves, which the
# router puts on M2 to M4, as M5 wire: on run r31 the routed tree came 45 ps
# after the built one. The rules price each net by the layers it will take.
# Nets above the leaves are routed on M5 to M7.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
set_routing_layers -clock M5-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Divider gates at the root
# The two gates that make clk_link and clk_cmd go beside the clk_core pin, so
# that both divided trees start where the clk_core tree starts. The legalizer
# after the tree builder finds their sites.
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set offset 0
foreach gate {u_crg.u_link_gate.u_icg u_crg.u_cmd_gate.u_icg} {
  set inst [$block findInst $gate]
  if {$inst eq "NULL"} {
    utl::error FLW 920 "Clock: divider gate $gate not found"
  }
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$pin_x - 3 * $dbu - $width}] [expr {$pin_y + $offset}]
  $inst setPlacementStatus PLACED
  incr offset [expr {round(0.54 * $dbu)}]
  utl::report "Clock: $gate moved beside the clk_core pin"
}

# The clock wrappers instantiate RVT gates. The two divider gates become SLVT
# gates of a strong drive here, and are kept, since the generated clocks are
# defined on their outputs. The tree builder may size every other clock gate
# in LVT or SLVT: the dont-use list of the stage, which the flow applies after
# this script, is read without ICG* from here on. On run r14 the data gates
# stayed RVT at the smallest size, and their subtrees set the latest sinks.
set gate_master [[ord::get_db] findMaster ICGx5p33DC_ASAP7_75t_SL]
foreach gate {u_crg.u_link_gate.u_icg u_crg.u_cmd_gate.u_icg} {
  [$block findInst $gate] swapMaster $gate_master
}
set_dont_touch [get_cells {u_crg.u_link_gate.u_icg u_crg.u_cmd_gate.u_icg}]
set ::env(DONT_USE_CELLS) [lsearch -all -inline -not $::env(DONT_USE_CELLS) ICG*]
source [file join [file dirname [info script]] hold_cells.tcl]

# Data clock gates copied by group
source [file join [file dirname [info script]] gate_copies.tcl]

# Macro clock pins off the tree
# The tree builder would put every SRAM on one macro tree, clocked well ahead
# of the registers around it. We take their clock pins off now and hang each
# on the register tree beside it once the tree is built (cts_post.tcl).
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  lappend ::macro_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
utl::report "Clock: [llength $::macro_clock_pins] macro clock pins taken off their nets"

