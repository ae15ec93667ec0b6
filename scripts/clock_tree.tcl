# Insertion delay and skew of the built clock tree, one corner and mode a run
# openroad -exit -no_init scripts/clock_tree.tcl, with CHECK_DEF, CHECK_CORNER (SS, TT
# or FF), CHECK_MODE (func or shift), CHECK_WORK (a scratch folder) and, after
# routing, CHECK_SPEF set.

set core_limit 350.0
set divided_limit 420.0
set skew_limit 80.0

set def $::env(CHECK_DEF)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} { set platform $::env(FLOW_HOME)/platforms/asap7 }
if {$corner ni {SS TT FF} || $mode ni {func shift}} {
  error "CHECK_CORNER must be SS, TT or FF and CHECK_MODE func or shift"
}

# layout and the corner's timing views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# The first library sets the time unit, so the cells' (ps) come before the
# macros' (ns). The macros have a typical view only.
foreach vt {LVT SLVT RVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
      SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
  }
}
foreach macro {fakeram7_256x256 fakeram7_64x28 fakeram7_256x34 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $def
set_thread_count 4

# A layout without a tree has the clock pin driving every register itself.
set block [ord::get_db_block]
set root_loads [llength [[[$block findBTerm clk_core] getNet] getITerms]]
if {$root_loads > 64} {
  error "$def has no clock tree: the clk_core pin drives $root_loads pins"
}

# OpenSTA would pair each clock gate's enable check with the registers that
# drive it, as if the gate were a register high in the tree. We cut the enable
# and test-enable pins in memory, so that skew counts register pairs only. This
# also keeps the gates passing the clock in shift, where OpenSTA would pass no
# edge through a gate whose test enable is held at 1.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  foreach pin {ENA SE} {
    [$inst findITerm $pin] disconnect
  }
}

# constraints of the mode, as sign-off sets them
if {$mode eq "func"} {
  set ::env(SIGNOFF_MODE) func
}
read_sdc constraints/$mode.sdc

# parasitics
if {$spef ne ""} {
  read_spef $spef
  set parasitics "from $spef"
} else {
  # Before routing, clock nets are estimated as M5 wire, a rough figure.
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]

# Tree sinks by the clock they belong to, found from the clock pins down through
# buffers, inverters, clock gates and the ring clock mux. The divider gates and
# the mux start the clk_link, clk_cmd and clk_ring parts.
set roots [dict create \
  u_crg.u_link_gate.u_icg clk_link \
  u_crg.u_cmd_gate.u_icg clk_cmd \
  u_crg.u_ring_mux.u_mux clk_ring]
dict for {name clock} $roots {
  if {[$block findInst $name] eq "NULL"} {
    error "clock root $name is not in $def"
  }
}

proc is_sink {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]}
}

set sinks [dict create]
set pending {}
foreach port {clk_core clk_ring} {
  lappend pending [list [[$block findBTerm $port] getNet] $port]
}
set seen [dict create]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net clock
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_sink $inst]} {
      dict set sinks [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName] $clock
      continue
    }
    set next $clock
    if {[dict exists $roots [$inst getName]]} {
      set next [dict get $roots [$inst getName]]
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend pending [list [$output getNet] $next]
      }
    }
  }
}

# insertion delay: the late clock arrival at each register and macro clock pin,
# with the mode's derates
set insertion [dict create]
set count [dict create]
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set pin_name [get_full_name $pin]
  if {![dict exists $sinks $pin_name]} {
    lappend unclocked $pin_name
    continue
  }
  set clock [dict get $sinks $pin_name]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked $pin_name
    continue
  }
  dict incr count $clock
  if {![dict exists $insertion $clock] || $arrival > [lindex [dict get $insertion $clock] 1]} {
    dict set insertion $clock [list $pin_name $arrival]
  }
}

set failures 0
puts "Clock tree, $mode mode, $corner corner, parasitics $parasitics"
puts [format "%-9s %7s %9s %7s  %s" clock sinks insertion limit "latest sink"]
foreach clock {clk_core clk_link clk_cmd clk_ring} {
  if {![dict exists $insertion $clock]} {
    puts [format "%-9s %7d %9s" $clock 0 -]
    if {$clock ne "clk_ring" || $mode eq "func"} { incr failures }
    continue
  }
  lassign [dict get $insertion $clock] pin_name arrival
  set limit [dict get [list clk_core $core_limit clk_link $divided_limit clk_cmd $divided_limit clk_ring -] $clock]
  set verdict ""
  if {$limit ne "-" && $arrival > $limit} {
    set verdict " over"
    incr failures
  }
  puts [format "%-9s %7d %9.1f %7s  %s%s" $clock [dict get $count $clock] $arrival $limit $pin_name $verdict]
}
# Segments of the latest sink's clock path: from the pin to the end of the
# top tree, across the data clock gate, down the gate's subtree to the leaf
# buffer, and the leaf net. A register without a data gate has only the top
# tree and its leaf. The divider gate counts in the top tree of clk_link and clk_cmd.
proc clock_stages {pin_name} {
  set stages {}
  set pin [get_pins $pin_name]
  while {1} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    set stages [linsert $stages 0 [list [get_full_name $cell] $master \
      [get_property $driver arrival_max_rise] [get_property $pin arrival_max_rise]]]
    set next ""
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[regexp {/(A|CLK)$} [get_full_name $input]]} {
        set next $input
      }
    }
    if {$next eq ""} break
    set pin $next
  }
  return $stages
}

proc report_segments {clock pin_name} {
  set stages [clock_stages $pin_name]
  set last [expr {[llength $stages] - 1}]
  set sink_arrival [lindex $stages end 3]
  set gate_index -1
  for {set index 0} {$index <= $last} {incr index} {
    lassign [lindex $stages $index] name master
    if {[string match ICG* $master] && ![string match u_crg.* $name]} {
      set gate_index $index
    }
  }
  set leaf_input [expr {$last > 0 ? [lindex $stages end-1 3] : 0.0}]
  if {$gate_index < 0} {
    set top [format %.1f $leaf_input]
    set gate -
    set subtree -
  } else {
    set top_end [expr {$gate_index > 0 ? [lindex $stages [expr {$gate_index - 1}] 2] : 0.0}]
    set gate_output [lindex $stages $gate_index 2]
    set top [format %.1f $top_end]
    set gate [format %.1f [expr {$gate_output - $top_end}]]
    if {$gate_index == $last} {
      # the data gate drives the register itself
      set subtree -
      set leaf_input $gate_output
    } else {
      set subtree [format %.1f [expr {$leaf_input - $gate_output}]]
    }
  }
  set leaf [format %.1f [expr {$sink_arrival - $leaf_input}]]
  puts [format "%-9s %9s %9s %9s %9s %9.1f  %d stages" $clock $top $gate $subtree $leaf \
    $sink_arrival [llength $stages]]
}

puts [format "%-9s %9s %9s %9s %9s %9s" segments "top tree" "data gate" "subtree" leaf total]
foreach clock {clk_core clk_link clk_cmd} {
  if {[dict exists $insertion $clock]} {
    report_segments $clock [lindex [dict get $insertion $clock] 0]
  }
}

if {[llength $unclocked]} {
  puts "[llength $unclocked] register clock pins are off the tree or have no arrival, such as [lindex $unclocked 0]"
  incr failures
}

# Skew of each clock over the register pairs that a path joins, from OpenSTA's
# report, which names the worst pair of each clock. We take it without
# uncertainty and without the derates, which the timing checks add on top and
# which this report would count without pessimism removal.
foreach clock [all_clocks] {
  set_clock_uncertainty 0 $clock
}
unset_timing_derate

proc clock_skews {check} {
  set report $::env(CHECK_WORK)/skew_$check.txt
  report_clock_skew -$check -digits 1 > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  set skews [dict create]
  set clock ""
  set source ""
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} continue
    if {[regexp {^\s*\S+ source latency (\S+)} $line -> source]} continue
    if {[regexp {^\s*\S+ target latency (\S+)} $line -> target]} {
      set pair "$source -> $target"
    }
    if {[regexp {^\s*(-?[0-9.]+) (setup|hold) skew} $line -> skew]} {
      dict set skews $clock [list [expr {abs($skew)}] $pair]
    }
  }
  if {![dict size $skews]} {
    error "no skew in the report:\n$text"
  }
  return $skews
}

proc report_skews {label skews} {
  global skew_limit failures
  dict for {clock entry} $skews {
    lassign $entry skew pair
    set verdict ""
    if {$skew > $skew_limit} {
      set verdict " over"
      incr failures
    }
    puts [format "%-22s %-9s %6.1f %5.1f  %s%s" $label $clock $skew $skew_limit $pair $verdict]
  }
}

puts [format "%-22s %-9s %6s %5s  %s" skew clock value limit "worst pair"]
foreach check {setup hold} {
  report_skews "within, $check" [clock_skews $check]
}

# OpenSTA pairs registers of one clock only. With the generated clocks taken
# away, clk_core reaches the clk_link and clk_cmd registers through the divider
# gates, and its skew covers the crossing paths as well.
if {$mode eq "func"} {
  delete_generated_clock [get_clocks {clk_link clk_cmd}]
  set_propagated_clock [all_clocks]
  foreach check {setup hold} {
    set merged [clock_skews $check]
    if {![dict exists $merged clk_core]} {
      error "no clk_core skew with the divided clocks merged"
    }
    report_skews "three clocks, $check" [dict create clk_core [dict get $merged clk_core]]
  }
}

if {$failures} {
  puts "CLOCK TREE FAIL: $failures over the limits or not measured ($mode, $corner)"
  exit 1
}
puts "CLOCK TREE PASS ($mode, $corner)"
