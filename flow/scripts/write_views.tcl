# Hand-off views of the final layout at one corner
# Run once for each corner, each in a tool run of its own: with several corners
# loaded, a timing model takes the slow corner's delays into the fast view and
# hides hold misses at the top.
#   DSB_VIEW_CORNER  name of the corner, used in the file names
#   DSB_VIEW_LIBS    that corner's Liberty files, macros last
#   DSB_VIEW_SDC     functional constraints without set_driving_cell, so that
#                    no port driver is counted into the model's arcs
#   DSB_VIEWS        folder for the views
#   DSB_VIEW_LAYOUT  the final database
#   DSB_VIEW_SHAPES  1 in one of the runs: LEF and netlist as well
set corner $::env(DSB_VIEW_CORNER)
set views $::env(DSB_VIEWS)
file mkdir $views

foreach lib $::env(DSB_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(DSB_VIEW_LAYOUT)

set ::clock_tree_built 1
read_sdc $::env(DSB_VIEW_SDC)
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/dsb_$corner.spef
# the timer sees the extracted wires only once they are read back
read_spef $views/dsb_$corner.spef
write_timing_model -library_name dsb_$corner $views/dsb_$corner.lib

if {$::env(DSB_VIEW_SHAPES)} {
  write_abstract_lef -bloat_occupied_layers $views/dsb.lef
  write_verilog $views/dsb.v
}

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
utl::report "Views: $corner written to $views"
