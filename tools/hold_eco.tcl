# Hold ECO on the routed design, after the functional repair and shift hold
#
# The repairs before this one time hold on the router's extraction, which
# reads up to 14 ps more hold slack at FF than the kit's extraction that
# sign-off uses (runs/sram_hold.rst). Here the routed design is written as
# DEF and timed at FF in each mode by OpenROAD's extraction and timer with the
# kit's rules, one session a mode (flow/scripts/hold_eco_find.tcl). Each
# register or SRAM input under the margin then gets a chain of BUFx2 cells
# before it, one for each 8 ps missed (about 9.5 ps each at FF), unless its
# functional setup slack cannot pay 25 ps for each cell and 20 ps besides;
# those are left alone and reported.
# The chains are dont_touch, and the edit is placed and routed at once. A
# second timing by the kit's extraction follows, and pads what is still under
# the margin; whatever the last round leaves is reported.

set ::hold_eco_margin 3.0
set ::hold_eco_step 8.0
set ::hold_eco_setup_margin 20.0
set ::hold_eco_setup_step 25.0
set ::hold_eco_rounds 2
set ::hold_eco_finder [file join $::env(DSB_ROOT) flow scripts hold_eco_find.tcl]

proc hold_eco_find {round} {
  set def $::env(DSB_WORK)/hold_eco.def
  set spef $::env(DSB_WORK)/hold_eco.spef
  file delete -force $def $spef
  write_def $def
  set worst [dict create]
  foreach mode {func shift} {
    set list $::env(DSB_WORK)/hold_eco_${round}_$mode.txt
    set log $::env(DSB_WORK)/hold_eco_${round}_$mode.log
    file delete -force $list
    set finder_env [list env HOLD_ECO_DEF=$def HOLD_ECO_SPEF=$spef HOLD_ECO_MODE=$mode \
      HOLD_ECO_MARGIN=$::hold_eco_margin HOLD_ECO_LIST=$list]
    if {[catch {exec {*}$finder_env openroad -threads $::env(NUM_CORES) -exit -no_init \
        $::hold_eco_finder > $log 2>@1} error]} {
      utl::error FLW 960 "Hold ECO: the timing of $mode mode failed: $error (see $log)"
    }
    if {![file exists $list]} {
      utl::error FLW 961 "Hold ECO: no list from the timing of $mode mode (see $log)"
    }
    set handle [open $list]
    foreach line [split [read $handle] \n] {
      if {[string trim $line] eq ""} continue
      lassign $line pin_name slack start
      if {![dict exists $worst $pin_name] || $slack < [lindex [dict get $worst $pin_name] 0]} {
        dict set worst $pin_name [list $slack $start $mode]
      }
    }
    close $handle
  }
  file delete -force $def $spef
  return $worst
}

set ::hold_eco_buffers 0
set ::hold_eco_pins 0
set ::hold_eco_left 0
for {set round 1} {$round <= $::hold_eco_rounds} {incr round} {
  set worst [hold_eco_find $round]
  utl::report "Hold ECO: round $round, [dict size $worst] inputs under $::hold_eco_margin ps at FF by the kit's extraction"
  if {![dict size $worst]} {
    break
  }
  # Setup slacks are read before the first edit, since each read after an
  # edit times the design again.
  set setup [dict create]
  dict for {pin_name entry} $worst {
    dict set setup $pin_name [get_property [get_pins $pin_name] slack_max]
  }
  follow_edits
  set edited 0
  dict for {pin_name entry} $worst {
    lassign $entry slack start mode
    set count [expr {int(ceil(($::hold_eco_margin - $slack) / $::hold_eco_step))}]
    set floor [expr {$::hold_eco_setup_margin + $count * $::hold_eco_setup_step}]
    set pin_setup [dict get $setup $pin_name]
    if {$pin_setup ne "" && $pin_setup ne "INF" && $pin_setup < $floor} {
      utl::warn FLW 962 [format "Hold ECO: %s from %s, %.1f ps in %s, left alone: functional setup slack %.1f ps" \
        $pin_name $start $slack $mode $pin_setup]
      incr ::hold_eco_left
      continue
    }
    for {set index 0} {$index < $count} {incr index} {
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pin_name] \
        -buffer_name hold_eco -net_name hold_eco_net]
      set_dont_touch $buffer
      incr ::hold_eco_buffers
    }
    incr ::hold_eco_pins
    incr edited
    utl::report [format "Hold ECO: %s from %s, %.1f ps in %s, gets %d buffers" $pin_name $start $slack $mode $count]
  }
  set result [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]
  global_route -end_incremental
  utl::report "Hold ECO: round $round, edit placed and routed: $result"
  if {!$edited} {
    break
  }
}
utl::report "Hold ECO: $::hold_eco_buffers buffers before $::hold_eco_pins inputs, $::hold_eco_left left alone"
