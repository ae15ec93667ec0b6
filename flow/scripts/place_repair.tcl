# Setup repair of the placed design with ideal clocks, then legal sites again
# The stock detailed placement step sets no dont-use list of its own.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
