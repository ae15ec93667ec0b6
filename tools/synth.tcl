# gatesyn script: DSB at the slow corner, registers kept by name for sign-off
# Run from the repository's root: gatesyn tools/synth.tcl FILELIST SDC NETLIST STAGES REPORTS

lassign $argv file_list sdc_file netlist stages_dir reports_dir

set_thread_count $::env(DSB_THREADS)

# libraries: cells first, since the first sets the units, macros last
foreach lib $::env(DSB_SLOW_LIBS) {
  read_liberty $lib
}
foreach lef $::env(DSB_LEFS) {
  read_lef $lef
}
source $::env(DSB_PLATFORM_DIR)/setRC.tcl

set_dont_use $::env(DSB_DONT_USE)

# Registers stay as the RTL names them, with their own polarity, so that
# sign-off's RTL check and eqcheck pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# One module per unit, optimised across borders, written flat with path names.
set_keep_hierarchy -all -across

# sources
set sources {}
set handle [open $file_list]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend sources $line
}
close $handle
read_rtl -top dsb {*}$sources

read_sdc -read_dir /opt/signoff $sdc_file

# The clock gates that the RTL instantiates stay, enabled or not.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]

synthesize -stages $stages_dir

write_netlist -flat -paths $netlist
report_results > $reports_dir/results.txt
report_cell_usage > $reports_dir/cells.txt
report_estimate -path_count 4 > $reports_dir/estimate.txt
report_checks -path_count 20 > $reports_dir/paths.txt
report_memories > $reports_dir/memories.txt
