# Macros placed from the data flow, with halos

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# The driver behind buffers and inverters of a net
proc net_root {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [$net getName] }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV)} $cell]} { return [$inst getName] }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return [$net getName]
}

# Instances reached from a set of nets within a number of cell levels
proc reached_from {nets candidates levels} {
  set seen [dict create]
  for {set level 0} {$level < $levels} {incr level} {
    set next {}
    set found {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {$inst in $candidates} {
          lappend found $inst
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    if {[llength $found]} { return $found }
    set nets $next
  }
  return {}
}

# Banks: the two macros of a bank share one address register.
set banks [dict create]
foreach inst [macros_of fakeram7_256x256] {
  set root [net_root [[$inst findITerm addr_in\[0\]] getNet]]
  dict lappend banks $root $inst
}
if {[dict size $banks] != 4 || [lsort -unique [lmap {root pair} $banks {llength $pair}]] ne "2"} {
  utl::error FLW 901 "Reorder macros do not pair into four banks by address: $banks"
}
set roles [dict create]
set index 0
foreach root [lsort -dictionary [dict keys $banks]] {
  lassign [dict get $banks $root] left right
  dict set roles bank${index}_left $left
  dict set roles bank${index}_right $right
  incr index
}

# Tags: each link's completion tag reaches its own tag macro first.
set tags [macros_of fakeram7_64x28]
foreach link {0 1 2 3} {
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[string match "lnk${link}_cpl_tag*" [$bterm getName]]} { lappend nets [$bterm getNet] }
  }
  set found [reached_from $nets $tags 12]
  if {[llength $found] != 1} {
    utl::error FLW 902 "lnk${link}_cpl_tag reaches [llength $found] tag macros first"
  }
  dict set roles tag$link [lindex $found 0]
}

dict set roles flow_state [lindex [macros_of fakeram7_256x34] 0]
dict set roles affinity [lindex [macros_of fakeram7_256x32] 0]

# placement
foreach entry [macro_plan] {
  lassign $entry role x y orientation
  set inst [dict get $roles $role]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  utl::report "Macro $role: [$inst getName] at $x $y $orientation"
}

# Halos: 2 um kept free of cells around every macro, so the router reaches
# the pins on the M4 edges.
set dbu [$block getDbUnitsPerMicron]
foreach inst [dict values $roles] {
  set box [$inst getBBox]
  set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  lassign $region bx0 by0 bx1 by1
  lassign [core_box] cx0 cy0 cx1 cy1
  create_blockage -inst [$inst getName] -region [list [expr {max($cx0, $bx0 - 2)}] [expr {max($cy0, $by0 - 2)}] \
    [expr {min($cx1, $bx1 + 2)}] [expr {min($cy1, $by1 + 2)}]]
}
