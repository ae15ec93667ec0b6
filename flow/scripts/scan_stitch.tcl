# Scan chains stitched by location after global placement
# Eight chains, each inside one clock domain. A chain never ends on the first
# stage of a synchronizer, whose output would then leave the block.

set block [ord::get_db_block]

# Clock domain of every scan flop, from the timer. all_registers counts the
# registers of a generated clock under its master too, so the generated clocks
# come later and win.
set domain [dict create]
foreach clock {clk_core clk_link clk_cmd clk_ring} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain [get_full_name $cell] $clock
  }
}

# The database escapes brackets in instance names, the timer does not.
proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [plain_name $inst]
  if {![dict exists $domain $name]} {
    utl::error FLW 912 "Scan: $name has no clock"
  }
  dict lappend flops [dict get $domain $name] $inst
}

# The register behind buffers and inverters that drives a pin
proc driving_register {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} { return [plain_name $inst] }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { set net [$input getNet] }
    }
  }
  return ""
}

# A first synchronizer stage takes its D from the other side of clk_ring.
proc first_stage {inst domain} {
  set source [driving_register [$inst findITerm D]]
  if {$source eq "" || ![dict exists $domain $source]} { return 0 }
  set own_ring [expr {[dict get $domain [plain_name $inst]] eq "clk_ring"}]
  set source_ring [expr {[dict get $domain $source] eq "clk_ring"}]
  expr {$own_ring != $source_ring}
}

# Chain i runs on the clock that DSB_SCAN_CHAINS names in place i; the
# constraints time each scan port on that clock.
set chains [dict create]
set index 0
foreach clock $::env(DSB_SCAN_CHAINS) {
  dict lappend chains $clock $index
  incr index
}
dict for {clock members} $flops {
  if {![dict exists $chains $clock]} {
    utl::error FLW 913 "Scan: [llength $members] flops on $clock, which has no chain"
  }
}
dict for {clock indices} $chains {
  if {![dict exists $flops $clock]} {
    utl::error FLW 914 "Scan: chains $indices are on $clock, which has no flops"
  }
}

proc x_of {inst} { lindex [$inst getLocation] 0 }
proc y_of {inst} { lindex [$inst getLocation] 1 }

# Each domain is cut into strips by x, one a chain, and each strip is walked
# in a snake of 10 um bands from south to north (lsort keeps the order of equal keys).
set dbu [$block getDbUnitsPerMicron]
set band [expr {10 * $dbu}]
set ordered [dict create]
dict for {clock indices} $chains {
  set members [lsort -integer -command {apply {{a b} {expr {[x_of $a] - [x_of $b]}}}} [dict get $flops $clock]]
  set count [llength $indices]
  set total [llength $members]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set keyed {}
    foreach inst [lrange $members $first $last] {
      set row [expr {[y_of $inst] / $band}]
      set x [expr {$row % 2 ? -[x_of $inst] : [x_of $inst]}]
      lappend keyed [list $row $x $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set chain [lmap entry $keyed {lindex $entry 2}]

    # no chain ends on a first synchronizer stage
    for {set end [expr {[llength $chain] - 1}]} {$end > 0 && [first_stage [lindex $chain $end] $domain]} {incr end -1} {}
    if {$end != [llength $chain] - 1} {
      set tail [lindex $chain end]
      lset chain end [lindex $chain $end]
      lset chain $end $tail
    }
    dict set ordered [lindex $indices $strip] [list $clock $chain]
  }
}

# The port's net, or the net behind the buffer that the flow put on the port
proc port_net {name direction} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      foreach other [$inst getITerms] {
        if {$direction eq "in" && [$other isOutputSignal]} { return [$other getNet] }
        if {$direction eq "out" && [$other isInputSignal]} { return [list [$other getNet] $other] }
      }
    }
  }
  if {$direction eq "in"} { return $net }
  return [list $net $bterm]
}

# wiring: scan_in to the first SI, QN to the next SI, the last QN to scan_out
foreach index [lsort -integer [dict keys $ordered]] {
  lassign [dict get $ordered $index] clock chain
  set previous [port_net "scan_in\[$index\]" in]
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The port was tied low until now; its tie cell goes with its last load.
  lassign [port_net "scan_out\[$index\]" out] old_net sink
  $sink disconnect
  $sink connect $previous
  set loads 0
  set ties {}
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
    foreach tie $ties {
      if {[regexp {^TIE} [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
    }
    odb::dbNet_destroy $old_net
  }
  utl::report "Scan: chain $index on $clock, [llength $chain] flops, ends at [[lindex $chain end] getName]"
}

estimate_parasitics -placement
