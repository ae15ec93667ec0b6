# Shift-mode hold at one corner, in a session of its own
# Reads the routed database that shift_hold.tcl saved, the corner's libraries
# (SHIFT_HOLD_LIBS) and constraints/shift.sdc, extracts the wires, and writes
# each register input that misses the hold margin in shift, with its slack in
# ps and the start of its path, to SHIFT_HOLD_LIST. The functional repair
# never sees these paths: in shift one test clock drives registers that the
# functional constraints keep on different clocks, and the ports count from
# its mean arrival. D pins of scan flops are timed too, as sign-off times them
# with scan_en high.

read_db $::env(SHIFT_HOLD_DB)
foreach lib $::env(SHIFT_HOLD_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(DSB_SDC)] shift.sdc]
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

set margin $::env(SHIFT_HOLD_MARGIN)
set out [open $::env(SHIFT_HOLD_LIST) w]
set count 0
foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin] {
  set name [get_full_name [get_property $end endpoint]]
  set start [get_full_name [get_property $end startpoint]]
  set slack [get_property $end slack]
  puts $out [list $name $slack $start]
  puts [format "shift hold: %s from %s, %.1f ps" $name $start $slack]
  incr count
}
close $out
puts "shift hold: $count register inputs under $margin ps"
