# Constraints again once the tree is built, then timing repair
# The port delays count from the registers' mean clock arrival, which the SDC
# reads only after the tree exists.
set ::clock_tree_built 1
read_sdc $::env(DSB_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
