# Hand-off views of the final layout, one corner and mode a run
# With several corners loaded, a timing model takes the slow corner's delays
# into the fast view and hides hold misses at the top, so every model gets a
# session of its own. The SDC has no set_driving_cell, so that no port driver
# is counted into the model's arcs.
set corner $::env(DSB_VIEW_CORNER)
set mode $::env(DSB_VIEW_MODE)
set views $::env(DSB_VIEWS)
file mkdir $views

foreach lib $::env(DSB_VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(DSB_VIEW_LAYOUT)

# the layout tool's own timer settings, where the make include names a file
if {[info exists ::env(DSB_VIEW_TIMER)]} {
  source $::env(DSB_VIEW_TIMER)
}

set ::clock_tree_built 1
read_sdc $::env(DSB_VIEW_SDC)
set_propagated_clock [all_clocks]

# Extraction has one process corner, so the functional run of each corner
# extracts and the shift run reads that corner's file back. The timer sees the
# extracted wires only once they are read back.
set spef $views/dsb_$corner.spef
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
read_spef $spef
write_timing_model -library_name dsb_${mode}_$corner $views/dsb_${mode}_$corner.lib

# abstract and netlists
if {$::env(DSB_VIEW_SHAPES)} {
  write_abstract_lef -bloat_occupied_layers $views/dsb.lef

  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical [$master getName]
      }
    }
  }
  utl::report "Views: [llength $physical] fill and tap cells left out of dsb.v"
  write_verilog -remove_cells $physical $views/dsb.v
  write_verilog -include_pwr_gnd $views/dsb_lvs.v
}

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
utl::report "Views: $mode at $corner written to $views"
