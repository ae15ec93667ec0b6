# Data clock gates copied by group of their registers
# Each 512-bit register or table row hangs on one clock gate, whose subtree
# then spans the whole register: on run r31 the latest clk_core register sat
# 157 ps below its crossbar entry gate. We split each data gate's registers into
# compact groups of at most DSB_GATE_SINKS by recursive halving along the longer
# side, and give each group a copy of the gate at its centre, on the same clock,
# enable and test enable. The tree builder then hangs each copy on the main tree
# with a subtree of its own group only.

set block [ord::get_db_block]
set group_limit $::env(DSB_GATE_SINKS)

proc halve {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set middle [expr {[llength $sorted] / 2}]
  concat [halve [lrange $sorted 0 [expr {$middle - 1}]] $limit] \
    [halve [lrange $sorted $middle end] $limit]
}

set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[string match u_crg.* [$inst getName]]} continue
  lappend gates $inst
}

set copies 0
set copied_gates 0
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  set plain 1
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    set sink [$iterm getInst]
    if {![regexp {^(SDF|DFF)} [[$sink getMaster] getName]]} {
      set plain 0
      break
    }
    lassign [$sink getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  if {!$plain || [llength $sinks] <= $group_limit} continue

  set groups [halve $sinks $group_limit]
  set number 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    if {$number == 0} {
      $gate setLocation $x $y
      incr number
      continue
    }
    set name "[$gate getName]_copy$number"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    # The scan_en nets are dont_touch once their tree is built.
    foreach pin {CLK ENA SE} {
      set pin_net [[$gate findITerm $pin] getNet]
      set held [$pin_net isDoNotTouch]
      $pin_net setDoNotTouch 0
      [$copy findITerm $pin] connect $pin_net
      $pin_net setDoNotTouch $held
    }
    set copy_net [odb::dbNet_create $block ${name}_clock]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr number
    incr copies
  }
  incr copied_gates
}
utl::report "Clock: $copies copies of $copied_gates data clock gates, at most $group_limit registers a gate"
