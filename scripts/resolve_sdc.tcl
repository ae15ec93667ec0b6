# A mode's constraints on the block's netlist, written out with every object named
# sta -no_init -exit scripts/resolve_sdc.tcl, with TOP_SDC_LIBS, TOP_SDC_NETLIST,
# TOP_SDC_MODE, TOP_SDC_IN and TOP_SDC_OUT set.
foreach lib $::env(TOP_SDC_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TOP_SDC_NETLIST)
link_design dsb

# Functional mode as sign-off times it, with test_mode and scan_en held at 0.
# Without a built tree the port budgets count from the ideal clock, and the
# top drops them anyway.
if {$::env(TOP_SDC_MODE) eq "func"} {
  set ::env(SIGNOFF_MODE) func
}
read_sdc $::env(TOP_SDC_IN)
write_sdc -no_timestamp -digits 4 $::env(TOP_SDC_OUT)
