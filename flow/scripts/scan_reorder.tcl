# Scan chains taken again in order of their clock leaves, once the tree is built
# A shift from one flop to the next has only a clock-to-output delay to spend,
# so each change of leaf along a chain needs hold buffers where the two leaves
# differ by more than that. Each chain keeps its flops, its ports and its last
# flop, and visits the flops of one leaf together, the leaves in the order in
# which the placed chain first reached them.

set block [ord::get_db_block]

proc scan_repeater {master_name} {
  regexp {^(BUF|INV|HB)} $master_name
}

# The flop or port behind buffers and inverters that drives a pin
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

# chains as lists of flops, from each scan_in port
set next [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [scan_driver [$inst findITerm SI]] kind source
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

# new order: leaves in order of first visit, the last flop kept last
set index 0
foreach chain $chains {
  set last [lindex $chain end]
  set groups [dict create]
  foreach inst [lrange $chain 0 end-1] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order [concat {*}[dict values $groups] [list $last]]

  # The first and last flops stay where they are, so the ports keep their nets.
  set source_net [[[lindex $order 0] findITerm QN] getNet]
  foreach inst [lrange $order 1 end] {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $source_net
    set source_net [[$inst findITerm QN] getNet]
  }

  utl::report "Scan: chain $index of [llength $order] flops over [dict size $groups] clock leaves, ends at [$last getName]"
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
