# Timing repair on extracted wires, with the changes routed again
# Detailed routing beside the reorder macros' pin edges stretches some clock
# and data nets far past their global routes. On the first closed route that
# cost 139 ps of setup and 116 ps of hold against the global-route estimate,
# so the repair reads extracted wires here and routes what it changes.
repair_routed_timing -hold_margin 5 -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -more_rounds -all_gains
