# Shift-mode hold padding on the routed design, after the functional repair
# In shift, one test clock on clk_core reaches the clk_link registers through
# the divider gate and the ring registers through the ring clock mux, and the
# ports count from its mean register arrival. Paths that the functional
# constraints keep on other clocks are then timed for hold, and nothing
# repaired them: r27 failed twelve ring inputs from clk_link registers by up
# to 13.9 ps at FF, and r28 one of them by 4.3 ps and four clk_link input
# ports by up to 1.3 ps (0.8 ps at SS). For each of the slow and fast
# corners a session of its own (shift_hold_find.tcl) times the shift mode on
# the extracted wires, and each register input under the margin gets a
# chain of BUFx2 before it, one for each 8 ps missed (about 9.5 ps each at
# FF). The router's timing read those r28 paths 1.6 to 3.4 ps better than
# sign-off, so the margin is 8 ps. A chain goes in only where the input's
# functional setup slack covers 25 ps a buffer at SS and 20 ps besides; the
# others are left alone and reported. A scan output gets its chain before its
# port buffer. The chains are dont_touch, and the edit is placed, routed and
# extracted again in this session.

set shift_hold_margin 8.0
set shift_hold_step 8.0
set shift_hold_setup_margin 20.0
set shift_hold_setup_step 25.0
set shift_hold_db $::env(DSB_WORK)/shift_hold.odb
write_db $shift_hold_db

set shift_hold_worst [dict create]
foreach {corner libs} [list SS $::env(DSB_SLOW_LIBS) FF $::env(DSB_FAST_LIBS)] {
  set list $::env(DSB_WORK)/shift_hold_$corner.txt
  set log $::env(DSB_WORK)/shift_hold_$corner.log
  file delete -force $list
  set shift_hold_env [list env SHIFT_HOLD_DB=$shift_hold_db SHIFT_HOLD_LIST=$list \
    SHIFT_HOLD_MARGIN=$shift_hold_margin SHIFT_HOLD_LIBS=$libs]
  if {[catch {exec {*}$shift_hold_env [info nameofexecutable] -threads $::env(NUM_CORES) -exit \
      [file join [file dirname [info script]] shift_hold_find.tcl] > $log 2>@1} error]} {
    utl::error FLW 940 "Shift hold: the shift-mode timing at $corner failed: $error (see $log)"
  }
  if {![file exists $list]} {
    utl::error FLW 941 "Shift hold: no list from the shift-mode timing at $corner (see $log)"
  }
  set handle [open $list]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} continue
    lassign $line pin_name slack start
    if {![dict exists $shift_hold_worst $pin_name] || $slack < [lindex [dict get $shift_hold_worst $pin_name] 0]} {
      dict set shift_hold_worst $pin_name [list $slack $start $corner]
    }
  }
  close $handle
}
file delete -force $shift_hold_db

set shift_hold_buffers 0
set shift_hold_pins 0
set shift_hold_left 0
if {[dict size $shift_hold_worst]} {
  # Setup slacks are read before the first edit, since each read after an
  # edit times the design again (about 2 s an input on run r38).
  set shift_hold_setup [dict create]
  dict for {pin_name entry} $shift_hold_worst {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      set pin [get_ports $pin_name]
    }
    dict set shift_hold_setup $pin_name [get_property $pin slack_max]
  }
  follow_edits
  dict for {pin_name entry} $shift_hold_worst {
    lassign $entry slack start corner
    set setup [dict get $shift_hold_setup $pin_name]
    set count [expr {int(ceil(($shift_hold_margin - $slack) / $shift_hold_step))}]
    set floor [expr {$shift_hold_setup_margin + $count * $shift_hold_setup_step}]
    if {$setup ne "" && $setup ne "INF" && $setup < $floor} {
      utl::warn FLW 942 [format "Shift hold: %s from %s, %.1f ps at %s, left alone: functional setup slack %.1f ps" \
        $pin_name $start $slack $corner $setup]
      incr shift_hold_left
      continue
    }
    set pin [get_pins -quiet $pin_name]
    set port_buffer ""
    if {$pin eq ""} {
      # the chain goes before the port buffer, which is dont_touch meanwhile
      set driver [get_pins -of_objects [get_nets -of_objects [get_ports $pin_name]] -filter "direction == output"]
      set port_buffer [get_cells -of_objects $driver]
      set pin [get_pins [get_full_name $port_buffer]/A]
      unset_dont_touch $port_buffer
    }
    for {set index 0} {$index < $count} {incr index} {
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
        -buffer_name shift_hold -net_name shift_hold_net]
      set_dont_touch $buffer
      incr shift_hold_buffers
    }
    if {$port_buffer ne ""} {
      set_dont_touch $port_buffer
    }
    incr shift_hold_pins
    utl::report [format "Shift hold: %s from %s, %.1f ps at %s, gets %d buffers" $pin_name $start $slack $corner $count]
  }
  set result [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]
  global_route -end_incremental
  utl::report "Shift hold: edit placed and routed: $result"
}
utl::report "Shift hold: $shift_hold_buffers buffers before $shift_hold_pins inputs and outputs,\
 $shift_hold_left left alone"
