# Scan chains stitched by location after global placement
# Each clock domain is walked along one Hilbert curve over the core, the walks
# are joined in the order that DSB_SCAN_CHAINS gives, and the joined walk is
# cut into chains of equal length. A chain thus passes from one clock tree to
# another only where two walks meet, and a lockup latch sits at each such
# place. The walks run in turn forwards and backwards along the curve, so each
# join falls between flops near the same end of it.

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

# Plan: each chain's clocks in order, joined by "+". The domains are walked
# in the order in which the plan first names them.
set plan $::env(DSB_SCAN_CHAINS)
set order {}
foreach chain $plan {
  foreach clock [split $chain +] {
    if {$clock ni $order} { lappend order $clock }
  }
}
dict for {clock members} $flops {
  if {$clock ni $order} {
    utl::error FLW 913 "Scan: [llength $members] flops on $clock, which no chain names"
  }
}
foreach clock $order {
  if {![dict exists $flops $clock]} {
    utl::error FLW 914 "Scan: the chains name $clock, which has no flops"
  }
}

# Position along a Hilbert curve through a grid of 1024 by 1024 cells, which
# enters the core at its south-west corner and leaves it at the south-east.
proc hilbert_index {column row} {
  set index 0
  for {set size 512} {$size > 0} {set size [expr {$size / 2}]} {
    set right [expr {($column & $size) > 0}]
    set up [expr {($row & $size) > 0}]
    incr index [expr {$size * $size * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set column [expr {1023 - $column}]
        set row [expr {1023 - $row}]
      }
      lassign [list $row $column] column row
    }
  }
  return $index
}

set core [$block getCoreArea]
set span [expr {max([$core dx], [$core dy])}]
set walk {}
set backwards 0
foreach clock $order {
  set keyed {}
  foreach inst [dict get $flops $clock] {
    lassign [$inst getLocation] x y
    set column [expr {($x - [$core xMin]) * 1023 / $span}]
    set row [expr {($y - [$core yMin]) * 1023 / $span}]
    lappend keyed [list [hilbert_index $column $row] $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  if {$backwards} {
    set keyed [lreverse $keyed]
  }
  foreach entry $keyed {
    lappend walk [list $clock [lindex $entry 1]]
  }
  set backwards [expr {!$backwards}]
}

# No segment ends on a first synchronizer stage, whose output would then reach
# a lockup latch or leave the block. The nearest other flop takes its place.
proc end_off_first_stage {segment domain} {
  set last [expr {[llength $segment] - 1}]
  for {set end $last} {$end > 0 && [first_stage [lindex $segment $end] $domain]} {incr end -1} {}
  if {$end != $last} {
    set tail [lindex $segment $last]
    lset segment $last [lindex $segment $end]
    lset segment $end $tail
  }
  return $segment
}

# chains: equal cuts of the walk, each a list of segments of one clock
set count [llength $plan]
set total [llength $walk]
set chains {}
for {set index 0} {$index < $count} {incr index} {
  set first [expr {$index * $total / $count}]
  set last [expr {($index + 1) * $total / $count - 1}]
  set clocks {}
  set segments {}
  set members {}
  foreach entry [lrange $walk $first $last] {
    lassign $entry clock inst
    if {[llength $members] && $clock ne [lindex $clocks end]} {
      lappend segments [end_off_first_stage $members $domain]
      set members {}
    }
    if {![llength $members]} { lappend clocks $clock }
    lappend members $inst
  }
  lappend segments [end_off_first_stage $members $domain]
  if {[join $clocks +] ne [lindex $plan $index]} {
    utl::error FLW 915 "Scan: chain $index runs over [join $clocks +], DSB_SCAN_CHAINS plans [lindex $plan $index]"
  }
  lappend chains [list $clocks $segments]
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

# Wiring: scan_in to the first SI, QN to the next SI, the last QN to scan_out.
# Between two segments a lockup latch, transparent while its clock is low and
# clocked by the flop before it, holds the bit until the falling edge, so the
# next tree takes it half a cycle later whatever the skew between the trees.
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set lockups 0
set index 0
foreach chain $chains {
  lassign $chain clocks segments
  set previous [port_net "scan_in\[$index\]" in]
  set before ""
  foreach segment $segments clock $clocks {
    if {$before ne ""} {
      set name scan_lockup_$lockups
      set latch [odb::dbInst_create $block $latch_master $name]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$before findITerm CLK] getNet]
      set previous [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $previous
      $latch setLocation {*}[$before getLocation]
      $latch setPlacementStatus PLACED
      utl::report "Scan: $name in chain $index, from $before_clock at [$before getName] to $clock"
      incr lockups
    }
    foreach inst $segment {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set before [lindex $segment end]
    set before_clock $clock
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
  set length [tcl::mathop::+ {*}[lmap segment $segments {llength $segment}]]
  utl::report "Scan: chain $index of $length flops over [join $clocks +], ends at [$before getName]"
  incr index
}
utl::report "Scan: $lockups lockup latches"

source [file join [file dirname [info script]] scan_enable.tcl]
global_connect
estimate_parasitics -placement
