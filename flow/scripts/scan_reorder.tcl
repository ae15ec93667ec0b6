# Scan chains taken again in order of their clock leaves, once the tree is built
# A shift from one flop to the next has only a clock-to-output delay to spend,
# so each change of leaf along a chain needs hold buffers where the two leaves
# differ by more than that. Each segment between lockup latches keeps its
# flops, its first and its last flop, and visits the flops of one leaf
# together, the leaves in the order in which the placed chain first reached
# them. Each lockup latch then moves onto the leaf of the flop before it.

set block [ord::get_db_block]

proc scan_repeater {master_name} {
  regexp {^(BUF|INV|HB)} $master_name
}

proc lockup_latch {inst} {
  string match scan_lockup_* [$inst getName]
}

# The flop, latch or port behind buffers and inverters that drives a pin
proc scan_driver {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms]} { return [list port [[lindex $bterms 0] getName]] }
      return {}
    }
    set inst [$driver getInst]
    if {![scan_repeater [[$inst getMaster] getName]]} { return [list inst $inst] }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# chains as lists of flops and latches, from each scan_in port
set next [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set input [$inst findITerm SI]
  } elseif {[lockup_latch $inst]} {
    set input [$inst findITerm D]
  } else {
    continue
  }
  lassign [scan_driver $input] kind source
  if {$kind eq "inst"} {
    dict set next [$source getName] $inst
  } elseif {$kind eq "port"} {
    dict set next $source $inst
  }
}

set chains {}
for {set index 0} {[dict exists $next "scan_in\[$index\]"]} {incr index} {
  set chain {}
  set inst [dict get $next "scan_in\[$index\]"]
  while {1} {
    lappend chain $inst
    if {![dict exists $next [$inst getName]]} break
    set inst [dict get $next [$inst getName]]
  }
  lappend chains $chain
}

# segments between latches
proc segments_of {chain} {
  set segments {}
  set members {}
  foreach inst $chain {
    if {[lockup_latch $inst]} {
      lappend segments $members
      set members {}
    } else {
      lappend members $inst
    }
  }
  lappend segments $members
  return $segments
}

# new order in each segment: leaves in order of first visit, the first flop
# kept first and the last kept last, so the ports and latches keep their nets
set index 0
foreach chain $chains {
  set leaf_count 0
  foreach segment [segments_of $chain] {
    set last [lindex $segment end]
    set groups [dict create]
    foreach inst [lrange $segment 0 end-1] {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set order [concat {*}[dict values $groups] [list $last]]
    incr leaf_count [dict size $groups]

    set source_net [[[lindex $order 0] findITerm QN] getNet]
    foreach inst [lrange $order 1 end] {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $source_net
      set source_net [[$inst findITerm QN] getNet]
    }
  }

  set flops 0
  set latches 0
  set before ""
  foreach inst $chain {
    if {![lockup_latch $inst]} {
      incr flops
      set before $inst
      continue
    }
    incr latches
    set clock_pin [$inst findITerm CLK]
    set leaf_net [[$before findITerm CLK] getNet]
    if {[$clock_pin getNet] ne $leaf_net} {
      $clock_pin disconnect
      $clock_pin connect $leaf_net
    }
    utl::report "Scan: [$inst getName] on leaf [$leaf_net getName] with [$before getName]"
  }
  utl::report "Scan: chain $index of $flops flops and $latches lockup latches over $leaf_count clock leaves,\
    ends at [[lindex $chain end] getName]"
  incr index
}

# Buffers left without loads by the rewiring go.
set removed 1
set total 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![scan_repeater [[$inst getMaster] getName]] || [$inst isFixed]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    odb::dbInst_destroy $inst
    incr removed
  }
  incr total $removed
}
utl::report "Scan: $total buffers without loads removed"
