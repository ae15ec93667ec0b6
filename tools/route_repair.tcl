# Clock tree and timing repair on extracted wires, with the changes routed again

# The route stage sets no dont-use list, so without this line the repair here
# placed RVT and xp cells that the project bars (run r47: 538 RVT delay cells).
source [file join $::env(DSB_ROOT) flow scripts hold_cells.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# The routed tree is more skewed than the built one: by the router's own
# extraction, 105 ps within clk_core and 98 ps within clk_link on run r14,
# against 37 ps when built on estimated wires. Its repair reports that, and
# keeps a round of evening out only where no clock loses and hold holds; on
# r14 its round took clk_core to 87 ps but clk_link to 105 ps and hold to
# -28 ps, and was undone.
repair_clock_tree -max_skew 50 -extract_args [list -ext_model_file $::env(RCX_RULES)]

# Routed wires cost run r6 139 ps of setup and 116 ps of hold against the
# global-route estimate, so the timing repair reads extracted wires here and
# routes what it changes. It left 24 pins over their slew limit by sign-off's
# extraction, most within a fifth of it, so slew and load repair keeps 10% of
# each limit in hand.
repair_routed_timing -hold_margin 5 -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args {-slew_margin 10 -cap_margin 10} -more_rounds -all_gains

# Shift-mode hold, which the functional repair above does not see
source [file join [file dirname [info script]] shift_hold.tcl]

# Hold at FF by the kit's extraction, which the repairs above do not read
source [file join [file dirname [info script]] hold_eco.tcl]
