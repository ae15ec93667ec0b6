# Timing repair on extracted wires, with the changes routed again
# Detailed routing beside the reorder macros' pin edges stretches some clock
# and data nets far past their global routes. On the first closed route that
# cost 139 ps of setup and 116 ps of hold against the global-route estimate,
# so the repair reads extracted wires here and routes what it changes.
# The repair left 24 pins over their slew limit by sign-off's extraction, most
# within a fifth of it, so slew and load repair keeps 10% of each limit in hand.
repair_routed_timing -hold_margin 5 -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args {-slew_margin 10 -cap_margin 10} -more_rounds -all_gains
