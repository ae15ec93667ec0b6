# Estimates, hold cells, layers and capacity for global routing
# Without the extraction rules the repair after global routing read the clock
# 34 ps later than routed at a write data register on run r31, and padded its
# input for it.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
source [file join [file dirname [info script]] hold_cells.tcl]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M7

# The reorder macros stand as a wall across the middle of the core, and about
# 5,100 nets between the west and east halves cross it on M6 or in the link
# bands beside the tag macros. The stock cut of a quarter on every layer left
# too few tracks there. M2 to M4 keep margin for pin access beside the macro
# edges; M5 to M7, with the supply straps already taken out, keep little.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M7 0.05

