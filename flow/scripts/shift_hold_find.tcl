# Shift-mode hold at the fast corner, in a session of its own
# Reads the routed database that shift_hold.tcl saved, the fast corner's
# libraries and constraints/shift.sdc, extracts the wires, and writes each
# register input that misses the hold margin in shift, with its slack in ps,
# to SHIFT_HOLD_LIST. The
# functional repair never sees these paths: they cross between clocks that
# the functional constraints keep apart, and in shift one test clock drives
# both ends. With scan_en high a scan flop takes SI, so the D pins of scan
# flops are left out, and so are paths from ports, whose budgets the
# functional mode sets.

read_db $::env(SHIFT_HOLD_DB)
foreach lib $::env(DSB_FAST_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(DSB_SDC)] shift.sdc]
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

set margin $::env(SHIFT_HOLD_MARGIN)
set found {}
set skipped_d 0
set skipped_ports 0
foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin] {
  set pin [get_property $end endpoint]
  set start [get_property $end startpoint]
  set slack [get_property $end slack]
  set name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match SDFH* $cell] && [string match */D $name]} {
    incr skipped_d
    continue
  }
  if {[sta::Pin_is_top_level_port $start]} {
    incr skipped_ports
    puts [format "shift hold: left to the port budget: %s to %s, %.1f ps" [get_full_name $start] $name $slack]
    continue
  }
  lappend found [list $name $slack [get_full_name $start]]
}

set out [open $::env(SHIFT_HOLD_LIST) w]
foreach entry $found {
  lassign $entry name slack start
  puts $out [list $name $slack]
  puts [format "shift hold: %s from %s, %.1f ps" $name $start $slack]
}
close $out
puts "shift hold: [llength $found] register inputs under $margin ps at the fast corner;\
 $skipped_d D pins of scan flops and $skipped_ports port paths left out"
