# Shift-mode hold padding on the routed design, after the functional repair
# In shift, one test clock on clk_core reaches the clk_link registers through
# the divider gate and the ring registers through the ring clock mux, so paths
# between them, which the functional constraints leave to the crossing rules,
# are timed for hold. On run r27 twelve of them failed at the fast corner
# (-13.9 ps), where the ring registers shift 47 ps after the clk_link
# registers that feed them; the functional repair never sees them. A session
# of its own (shift_hold_find.tcl) times the shift mode at the fast corner on
# the extracted wires, and each register input under the margin gets a chain
# of BUFx2 before it, one for each 8 ps missed (about 9.5 ps each at the fast
# corner). The chains are dont_touch; the edit is placed, routed and
# extracted again in this session.

set shift_hold_margin 4.0
set shift_hold_step 8.0
set shift_hold_db $::env(DSB_WORK)/shift_hold.odb
set shift_hold_list $::env(DSB_WORK)/shift_hold.txt
set shift_hold_log $::env(DSB_WORK)/shift_hold.log
file delete -force $shift_hold_list
write_db $shift_hold_db
set shift_hold_env [list env SHIFT_HOLD_DB=$shift_hold_db SHIFT_HOLD_LIST=$shift_hold_list \
  SHIFT_HOLD_MARGIN=$shift_hold_margin]
if {[catch {exec {*}$shift_hold_env [info nameofexecutable] -threads $::env(NUM_CORES) -exit \
    [file join [file dirname [info script]] shift_hold_find.tcl] > $shift_hold_log 2>@1} error]} {
  utl::error FLW 940 "Shift hold: the shift-mode timing failed: $error (see $shift_hold_log)"
}
if {![file exists $shift_hold_list]} {
  utl::error FLW 941 "Shift hold: no list from the shift-mode timing (see $shift_hold_log)"
}
file delete -force $shift_hold_db

set shift_hold_entries {}
set handle [open $shift_hold_list]
foreach line [split [read $handle] \n] {
  if {[string trim $line] ne ""} { lappend shift_hold_entries $line }
}
close $handle

set shift_hold_buffers 0
if {[llength $shift_hold_entries]} {
  follow_edits
  foreach entry $shift_hold_entries {
    lassign $entry pin_name slack
    set pin [get_pins $pin_name]
    set count [expr {int(ceil(($shift_hold_margin - $slack) / $shift_hold_step))}]
    for {set index 0} {$index < $count} {incr index} {
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
        -buffer_name shift_hold -net_name shift_hold_net]
      set_dont_touch $buffer
      incr shift_hold_buffers
    }
    utl::report [format "Shift hold: %s at %.1f ps gets %d buffers" $pin_name $slack $count]
  }
  set result [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]
  global_route -end_incremental
  utl::report "Shift hold: edit placed and routed: $result"
}
utl::report "Shift hold: $shift_hold_buffers buffers before [llength $shift_hold_entries] register inputs"
