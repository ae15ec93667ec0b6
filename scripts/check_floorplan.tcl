# Placed layout and flow settings held to the floorplan and scan targets
# Run from the repository's root: openroad -exit -no_init scripts/check_floorplan.tcl
# DSB_WORK names the build folder (build/dsb), DSB_PIN_ORDER the pin order.

set work [expr {[info exists ::env(DSB_WORK)] ? $::env(DSB_WORK) : "build/dsb"}]
set pin_order [expr {[info exists ::env(DSB_PIN_ORDER)] ? $::env(DSB_PIN_ORDER) : "flow/pin_order.txt"}]
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} { set platform $::env(FLOW_HOME)/platforms/asap7 }

set failures 0
proc check {item ok detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

# flow settings
set settings [dict create]
set handle [open flow/config.mk]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $handle

# layout and timing views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
# The cell libraries go first, since the first sets the units (ps, fF).
foreach vt {LVT SLVT RVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
set macro_masters {fakeram7_256x256 fakeram7_64x28 fakeram7_256x34 fakeram7_256x32}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $work/placed.def
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_w [expr {$core_x1 - $core_x0}]
set core_h [expr {$core_y1 - $core_y0}]
set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

# utilization at the floorplan: synthesized cells and macros over the core
set synthesized 0.0
set handle [open $work/synth/dsb.v]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s+([A-Za-z]\w*)\s+\\?\S+\s+\($} $line -> cell]} {
    set master [[ord::get_db] findMaster $cell]
    if {$master ne "NULL"} {
      set synthesized [expr {$synthesized + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
}
close $handle
set target [dict get $settings DSB_UTILIZATION]
set utilization [expr {100.0 * $synthesized / ($core_w * $core_h)}]
check utilization [expr {abs($utilization - $target) <= 1.5}] \
  [format "%.1f%% of the core at the floorplan, target %s%%" $utilization $target]

# outline: the flow's fixed figures, and the goals of the limits file
set width [dict get $settings DSB_CORE_WIDTH]
set height [dict get $settings DSB_CORE_HEIGHT]
check core [expr {abs($core_w - $width) < 0.001 && abs($core_h - $height) < 0.001}] \
  [format "core %.3f x %.3f um, fixed at %s x %s um" $core_w $core_h $width $height]

set goals [dict create]
set handle [open signoff/dsb.limits.toml]
set figure ""
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*figure\s*=\s*"(\w+)"} $line -> figure]} continue
  if {$figure ne "" && [regexp {^\s*(min|max)\s*=\s*([0-9.]+)} $line -> bound value]} {
    dict set goals $figure $bound $value
  }
}
close $handle
foreach {figure bound} {die_area_um2 max die_aspect min die_aspect max} {
  if {![dict exists $goals $figure $bound]} {
    check $figure 0 "no $bound for $figure in signoff/dsb.limits.toml"
  }
}
set die_w [expr {$die_x1 - [um [$die xMin]]}]
set die_h [expr {$die_y1 - [um [$die yMin]]}]
set area [expr {$die_w * $die_h}]
set aspect [expr {$die_w / $die_h}]
check die_area [expr {$area <= [dict get $goals die_area_um2 max]}] \
  [format "die %.3f x %.3f um, %.1f um2, at most %s" $die_w $die_h $area [dict get $goals die_area_um2 max]]
check die_aspect [expr {$aspect >= [dict get $goals die_aspect min] && $aspect <= [dict get $goals die_aspect max]}] \
  [format "%.4f:1, between %s and %s" $aspect [dict get $goals die_aspect min] [dict get $goals die_aspect max]]

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
proc box_of {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc plain_name {inst} { string map {\\ ""} [$inst getName] }

# halos: each macro has its own blockage, reaching 1 um past it inside the core
set halos [dict create]
foreach blockage [$block getBlockages] {
  set owner [$blockage getInstance]
  if {$owner ne "NULL"} { dict set halos [$owner getName] [$blockage getBBox] }
}
set missing {}
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  if {![dict exists $halos [$inst getName]]} {
    lappend missing [plain_name $inst]
    continue
  }
  set halo [dict get $halos [$inst getName]]
  foreach {edge inner outer limit} [list \
      left $x0 [um [$halo xMin]] $core_x0  right $x1 [um [$halo xMax]] $core_x1 \
      bottom $y0 [um [$halo yMin]] $core_y0  top $y1 [um [$halo yMax]] $core_y1] {
    if {abs($inner - $limit) > 0.01 && abs($inner - $outer) < 0.99} { lappend missing "[plain_name $inst] $edge" }
  }
}
check halos [expr {[llength $missing] == 0}] "[llength $macros] macros, missing or short: [join $missing {, }]"

# rows beside macros: each side flush with the core, abutting a macro, or 14 um clear
set crowded {}
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  foreach {edge position} [list left $x0 right $x1 bottom $y0 top $y1] {
    set flush 0
    set clear 1e9
    if {$edge in {left right}} {
      set limit [expr {$edge eq "left" ? $core_x0 : $core_x1}]
    } else {
      set limit [expr {$edge eq "bottom" ? $core_y0 : $core_y1}]
    }
    set clear [expr {abs($position - $limit)}]
    if {$clear < 0.01} { set flush 1 }
    foreach other $macros {
      if {$other eq $inst} continue
      lassign [box_of $other] ox0 oy0 ox1 oy1
      switch $edge {
        left   { set overlap [expr {$oy0 < $y1 && $oy1 > $y0}]; set distance [expr {$x0 - $ox1}] }
        right  { set overlap [expr {$oy0 < $y1 && $oy1 > $y0}]; set distance [expr {$ox0 - $x1}] }
        bottom { set overlap [expr {$ox0 < $x1 && $ox1 > $x0}]; set distance [expr {$y0 - $oy1}] }
        top    { set overlap [expr {$ox0 < $x1 && $ox1 > $x0}]; set distance [expr {$oy0 - $y1}] }
      }
      if {!$overlap || $distance < -0.01} continue
      # macros stacked with the row gap of under 1 um hold no rows between them
      if {$distance < 1.0} { set flush 1 }
      set clear [expr {min($clear, $distance)}]
    }
    if {!$flush && $clear < 14.0} { lappend crowded [format "%s %s %.1f um" [plain_name $inst] $edge $clear] }
  }
}
check macro_rows [expr {[llength $crowded] == 0}] "sides under 14 um of rows: [join $crowded {, }]"

# reorder banks: two rows under 1 um apart, each of two banks facing across a channel
set banks [lsort -real -index 1 [lsort -real -index 0 [lmap inst $macros {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  concat [box_of $inst] [list [$inst getOrient]]
}]]]
set rows [lsort -unique -real [lmap bank $banks {lindex $bank 1}]]
set wrong {}
if {[llength $banks] != 8 || [llength $rows] != 2} {
  lappend wrong "[llength $banks] macros in [llength $rows] rows"
} else {
  set row_gap [expr {[lindex $banks 4 1] - [lindex $banks 0 3]}]
  if {$row_gap < -0.01 || $row_gap > 1.0} { lappend wrong [format "rows %.2f um apart" $row_gap] }
  foreach row {0 4} {
    set members [lsort -real -index 0 [lrange $banks $row [expr {$row + 3}]]]
    foreach {left right} $members {
      set channel [expr {[lindex $right 0] - [lindex $left 2]}]
      if {[lindex $left 4] ne "MY" || [lindex $right 4] ne "R0"} { lappend wrong "pair at [lindex $left 0] is [lindex $left 4]/[lindex $right 4]" }
      if {$channel < 20 || $channel > 30} { lappend wrong [format "channel %.1f um" $channel] }
    }
    if {abs([lindex $members 2 0] - [lindex $members 1 2]) > 0.1} { lappend wrong "banks not abutted" }
  }
}
check bank_macros [expr {[llength $wrong] == 0}] "MY left and R0 right across 20 to 30 um channels: [join $wrong {, }]"

# tag macros by their link's edge, pins turned to their link's half
set middle [expr {0.5 * ($core_x0 + $core_x1)}]
set wrong {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeram7_64x28"} continue
  if {![regexp {link(\d)} [$inst getName] -> link]} {
    lappend wrong "[plain_name $inst] names no link"
    continue
  }
  lassign [box_of $inst] x0 y0 x1 y1
  set edge [expr {$link < 2 ? abs($y1 - $core_y1) < 0.01 : abs($y0 - $core_y0) < 0.01}]
  set half [expr {$link % 2 ? "east" : "west"}]
  set orient [expr {$half eq "west" ? "R0" : "MY"}]
  set inside [expr {$half eq "west" ? $x1 <= $middle + 0.5 : $x0 >= $middle - 0.5}]
  if {!$edge || !$inside || [$inst getOrient] ne $orient} {
    lappend wrong "link $link at [format %.1f,%.1f $x0 $y0] [$inst getOrient]"
  }
}
check tag_macros [expr {[llength $wrong] == 0}] "links 0 and 1 north, 2 and 3 south: [join $wrong {, }]"

# flow state and affinity east of the reorder banks, pins turned west
set bank_east [tcl::mathfunc::max {*}[lmap bank $banks {lindex $bank 2}]]
set wrong {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ni {fakeram7_256x34 fakeram7_256x32}} continue
  lassign [box_of $inst] x0 y0 x1 y1
  if {$x0 < $bank_east || [$inst getOrient] ne "R0"} { lappend wrong "[plain_name $inst] at [format %.1f $x0] [$inst getOrient]" }
}
check east_macros [expr {[llength $wrong] == 0}] "east of the banks, R0: [join $wrong {, }]"

# pins: the side and order of the pin-order file
set sides [dict create]
set handle [open $pin_order]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line side group pin
  dict lappend sides $side $pin
}
close $handle
set wrong {}
set placed 0
dict for {side pins} $sides {
  set last ""
  foreach pin $pins {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      lappend wrong "$pin missing"
      continue
    }
    set box [$bterm getBBox]
    set x [expr {0.5 * [um [expr {[$box xMin] + [$box xMax]}]]}]
    set y [expr {0.5 * [um [expr {[$box yMin] + [$box yMax]}]]}]
    switch $side {
      west  { set on [expr {$x < 0.5}]; set along [expr {-$y}] }
      east  { set on [expr {$x > $die_x1 - 0.5}]; set along [expr {-$y}] }
      north { set on [expr {$y > $die_y1 - 0.5}]; set along $x }
      south { set on [expr {$y < 0.5}]; set along $x }
    }
    if {!$on} { lappend wrong "$pin not on the $side edge" }
    if {$last ne "" && $along <= $last} { lappend wrong "$pin out of order" }
    set last $along
    incr placed
  }
}
check pins [expr {[llength $wrong] == 0}] "$placed pins on their edges in order: [join [lrange $wrong 0 9] {, }]"

# scan: clock domain of each register, generated clocks over their master
set domain [dict create]
foreach clock {clk_core clk_link clk_cmd clk_ring} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain [get_full_name $cell] $clock
  }
}
proc clock_of {inst} {
  set name [plain_name $inst]
  expr {[dict exists $::domain $name] ? [dict get $::domain $name] : "none"}
}

proc is_repeater {inst} { regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName] }
proc is_lockup {inst} { string match scan_lockup_* [plain_name $inst] }

# The scan pins and ports that a net reaches through buffers and inverters:
# the SI of a scan flop, the D of a lockup latch or a scan_out port
proc scan_sinks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ($pin eq "D" && [is_lockup $inst])} {
        lappend found $inst
      } elseif {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  return $found
}

proc driving_register {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![is_repeater $inst]} { return [plain_name $inst] }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { set net [$input getNet] }
    }
  }
  return ""
}

# A first synchronizer stage takes its D from the other side of clk_ring.
proc first_stage {inst} {
  set source [driving_register [$inst findITerm D]]
  if {$source eq "" || ![dict exists $::domain $source]} { return 0 }
  expr {([dict get $::domain $source] eq "clk_ring") != ([clock_of $inst] eq "clk_ring")}
}

set scan_flops 0
set plain_flops 0
set lockups {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { incr scan_flops }
  if {[string match DFFHQN* $master]} { incr plain_flops }
  if {[is_lockup $inst]} { lappend lockups [plain_name $inst] }
}

# Each chain: its flops, the lockup latch at each change of clock tree and no
# other, a latch transparent while low on the clock net of the flop before
# it, and no segment that ends on a first synchronizer stage.
set plan [dict get $settings DSB_SCAN_CHAINS]
set chained 0
set lengths {}
set latched {}
set problems {}
set summary {}
for {set index 0} {$index < [llength $plan]} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend problems "scan_in\[$index\] missing or unconnected"
    continue
  }
  set sinks [scan_sinks [$bterm getNet]]
  set clocks {}
  set length 0
  set before ""
  set latch ""
  while {[llength $sinks] == 1 && ![string match scan_out* [lindex $sinks 0]]} {
    set inst [lindex $sinks 0]
    if {[is_lockup $inst]} {
      set name [plain_name $inst]
      lappend latched $name
      if {$before eq "" || $latch ne ""} {
        lappend problems "$name in chain $index follows no flop"
      } else {
        if {![string match DLL* [[$inst getMaster] getName]]} {
          lappend problems "$name is a [[$inst getMaster] getName], not a latch transparent while low"
        }
        if {[[$inst findITerm CLK] getNet] ne [[$before findITerm CLK] getNet]} {
          lappend problems "$name is not clocked with [plain_name $before]"
        }
        if {[first_stage $before]} {
          lappend problems "chain $index has the first synchronizer stage [plain_name $before] before $name"
        }
      }
      set latch $name
      set sinks [scan_sinks [[$inst findITerm Q] getNet]]
      continue
    }
    set clock [clock_of $inst]
    if {$before ne ""} {
      set crossing [expr {$clock ne [clock_of $before]}]
      if {$crossing && $latch eq ""} {
        lappend problems "chain $index passes from [clock_of $before] to $clock at [plain_name $inst] without a lockup latch"
      } elseif {!$crossing && $latch ne ""} {
        lappend problems "$latch in chain $index sits between two flops on $clock"
      }
    }
    if {[lindex $clocks end] ne $clock} { lappend clocks $clock }
    set before $inst
    set latch ""
    incr length
    if {$length > 100000} break
    set sinks [scan_sinks [[$inst findITerm QN] getNet]]
  }
  if {[join $clocks +] ne [lindex $plan $index]} {
    lappend problems "chain $index runs over [join $clocks +], planned [lindex $plan $index]"
  }
  if {$sinks ne [list "scan_out\[$index\]"]} {
    lappend problems "chain $index ends after [expr {$before eq {} ? {its port} : [plain_name $before]}] with [llength $sinks] scan loads"
  } elseif {$latch ne ""} {
    lappend problems "chain $index ends on the lockup latch $latch"
  } elseif {$before ne "" && [first_stage $before]} {
    lappend problems "chain $index ends on the first synchronizer stage [plain_name $before]"
  }

  # the constraints time the ports on the clocks of the chain's ends
  set planned [split [lindex $plan $index] +]
  foreach {port direction clock} [list "scan_in\[$index\]" -from [lindex $planned 0] \
      "scan_out\[$index\]" -to [lindex $planned end]] {
    sta::redirect_string_begin
    report_checks $direction [get_ports $port]
    set text [sta::redirect_string_end]
    if {![regexp {(?:Startpoint|Endpoint): \S+ \((?:input|output) port clocked by (\S+)\)} $text -> port_clock]} {
      lappend problems "no timed path read at $port"
    } elseif {$port_clock ne $clock} {
      lappend problems "$port is timed on $port_clock, the end of its chain on $clock"
    }
  }
  lappend summary "$index:[join $clocks +]:$length"
  lappend lengths $length
  incr chained $length
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend problems "lengths differ by more than one flop"
}
foreach name $lockups {
  if {$name ni $latched} { lappend problems "$name is on no chain" }
}
if {$chained != $scan_flops} { lappend problems "$chained of $scan_flops scan flops on chains" }
if {$plain_flops != 0} { lappend problems "$plain_flops plain DFFHQN flops left" }
check scan_chains [expr {[llength $problems] == 0}] \
  "[join $summary { }]; [llength $latched] lockup latches; [join [lrange $problems 0 9] {, }]"

# scan_en tree: only the designed buffers between the pin and the SE pins, and
# the slow corner's slew and load limits met on the placement estimate
source $platform/setRC.tcl
estimate_parasitics -placement
set problems {}
set buffers 0
set depth 0
set se_pins 0
set nets [list [[$block findBTerm scan_en] getNet]]
set tree_nets {}
while {[llength $nets]} {
  set level_nets {}
  foreach net $nets {
    lappend tree_nets [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_repeater $inst]} {
        incr buffers
        if {![string match scan_en_buf_* [plain_name $inst]]} {
          lappend problems "[plain_name $inst] is no buffer of the designed tree"
        }
        lappend level_nets [[$inst findITerm Y] getNet]
      } elseif {$pin eq "SE" && [regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
        if {[string match SDFH* [[$inst getMaster] getName]]} { incr se_pins }
      } else {
        lappend problems "scan_en reaches [plain_name $inst]/$pin"
      }
    }
  }
  set nets $level_nets
  if {[llength $nets]} { incr depth }
}
if {$se_pins != $scan_flops} { lappend problems "scan_en reaches $se_pins of $scan_flops scan flops" }

set worst_slew {0 1 -}
set worst_load {0 1 -}
foreach name $tree_nets {
  sta::redirect_string_begin
  report_check_types -net [get_nets $name] -max_slew -max_capacitance -verbose -digits 1
  set text [sta::redirect_string_end]
  if {![regexp {max slew\s+Pin (\S+) .\s+max slew\s+(\S+)\s+slew\s+(\S+)} $text -> pin limit value]} {
    lappend problems "no slew check read on $name"
    continue
  }
  if {$value > $limit} { lappend problems "$pin slew $value over $limit" }
  if {$value / $limit > [lindex $worst_slew 0] / [lindex $worst_slew 1]} { set worst_slew [list $value $limit $pin] }

  # an input port's net has no load limit
  if {[regexp {max capacitance\s+Pin (\S+) .\s+max capacitance\s+(\S+)\s+capacitance\s+(\S+)} $text -> pin limit value]} {
    if {$value > $limit} { lappend problems "$pin load $value over $limit" }
    if {$value / $limit > [lindex $worst_load 0] / [lindex $worst_load 1]} { set worst_load [list $value $limit $pin] }
  } elseif {$name ne "scan_en"} {
    lappend problems "no load check read on $name"
  }
}
check scan_enable [expr {[llength $problems] == 0 && $buffers > 0}] \
  [format "%d buffers, up to %d from the pin to an SE pin; worst slew %s of %s ps at %s; worst load %s of %s fF at %s; %s" \
    $buffers $depth {*}$worst_slew {*}$worst_load [join [lrange $problems 0 9] {, }]]

# routing layers
set top [dict get $settings MAX_ROUTING_LAYER]
set high {}
set top_level [[[ord::get_db_tech] findLayer $top] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
  foreach shape [[$net getWire] getShapes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend high [$net getName]
      break
    }
  }
}
check routing_layers [expr {$top eq "M7" && [llength $high] == 0}] \
  "top routing layer $top, signals above it: [join [lrange $high 0 9] {, }]"

puts [expr {$failures ? "FLOORPLAN CHECK FAILED: $failures items" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
