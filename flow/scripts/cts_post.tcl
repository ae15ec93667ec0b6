# Macro clock pins onto the register tree, constraints again, then timing repair

set block [ord::get_db_block]

proc is_register {master_name} {
  regexp {^(SDFH|DFF)} $master_name
}

proc is_repeater {master_name} {
  regexp {^(BUF|INV|CKINV|HB)} $master_name
}

# Nets of the tree below a net, through buffers and inverters, as
# {net inversions} pairs
proc tree_nets {root} {
  set found [list [list $root 0]]
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {![is_repeater $master_name]} continue
      set parity [expr {$inversions + [string match INV* $master_name] + [string match CKINV* $master_name]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [list [$output getNet] $parity]
          lappend queue [list [$output getNet] $parity]
        }
      }
    }
  }
  return $found
}

# Macro clock pins
# Each SRAM gets a buffer of its own beside the leaf, on its own clock and with
# the clock's sense, whose nearest register stands closest to its clock pin.
# The buffer shares the leaf buffer's input, so the macro is clocked with the
# registers around it. A macro pin hung on the leaf itself would add 25 fF to a
# leaf of about 40 fF and slow every register on it. The buffer is a strong one,
# since it drives up to 50 um of wire to the pin: on the first routed layout,
# copies of small leaf buffers clocked the latest SRAM 115 ps after the
# registers it feeds. Standing at the pin instead, the buffers stretched their
# parents' nets and made those leaves as late.
set dbu [$block getDbUnitsPerMicron]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  if {![info exists leaves($net_name)]} {
    set leaves($net_name) [tree_nets [$block findNet $net_name]]
  }
  set best ""
  set best_distance 0
  foreach leaf $leaves($net_name) {
    lassign $leaf net inversions
    if {$inversions % 2} continue
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_register [[$sink getMaster] getName]]} continue
      lassign [$sink getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 921 "Clock: no register leaf under $net_name for $inst_name"
  }

  set leaf_buffer [[$best getFirstOutput] getInst]
  if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    utl::error FLW 922 "Clock: leaf [$best getName] is driven by [[$leaf_buffer getMaster] getName]"
  }
  set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  set parent [[$leaf_buffer findITerm A] getNet]
  set name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} $inst_name _]"
  set buffer [odb::dbInst_create $block $leaf_master $name]
  set macro_net [odb::dbNet_create $block ${name}_net]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $macro_net
  $pin connect $macro_net
  # A buffer beside a leaf more than 25 um from the pin stands on the way to
  # the pin, 25 um short of it: on run r27 the buffers beside their leaves
  # drove 53 to 56 um of wire to four of the reorder banks' pins, whose clock
  # slew then reached 61 to 65 ps at TT against the limit of 60 ps; on run r29
  # the worst clock pin read 57.7 ps at TT, at a register. A second buffer at
  # the pin instead (run r30) made the SRAM the latest clk_core sink, 414.5 ps
  # at SS, 115 ps after the registers around it.
  lassign [$leaf_buffer getLocation] x y
  set reach [expr {25 * $dbu}]
  set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
  if {$distance > $reach} {
    set share [expr {1.0 - double($reach) / $distance}]
    set x [expr {round($x + ($pin_x - $x) * $share)}]
    set y [expr {round($y + ($pin_y - $y) * $share)}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::report [format "Clock: %s from %s beside %s, nearest register %.1f um away, buffer %.1f um from the leaf" \
    $inst_name $name [$leaf_buffer getName] [expr {double($best_distance) / $dbu}] \
    [expr {double(max(0, $distance - $reach)) / $dbu}]]
}

# Core reset flop one tree level early
# rst_core_n gates every clk_core valid and ready output, so its flop in the
# east band launches onto the west transport pins across the whole core. We
# clock it from the input of its leaf buffer, about 25 ps ahead of the leaf;
# hold repair pads the few short reset paths that this costs.
set reset_flop [$block findInst {u_crg.u_core_reset.q$_DFF_PN0_}]
if {$reset_flop eq "NULL"} {
  utl::error FLW 923 "Clock: core reset flop not found"
}
set clock_pin [$reset_flop findITerm CLK]
set leaf_buffer [[[$clock_pin getNet] getFirstOutput] getInst]
if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
  utl::error FLW 924 "Clock: core reset flop's leaf is driven by [[$leaf_buffer getMaster] getName]"
}
$clock_pin disconnect
$clock_pin connect [[$leaf_buffer findITerm A] getNet]
utl::report "Clock: [$reset_flop getName] clocked ahead of [$leaf_buffer getName]"

# Double width and spacing on the clock nets above the leaves
# The trunk nets of the tree run 50 to 120 um between stages. Leaf nets stay
# on single width for pin access.
create_ndr -name clock_trunk -width {M5:M7 *2} -spacing {M5:M7 *2}
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || [is_register [$master getName]])} {
      set leaf 1
      break
    }
  }
  if {$leaf} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunk_nets
}
utl::report "Clock: $trunk_nets trunk nets get double width and spacing"

source [file join [file dirname [info script]] scan_reorder.tcl]
source [file join [file dirname [info script]] scan_enable_gates.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
global_connect

# Constraints again once the tree is built, then timing repair
# The port delays count from the registers' mean clock arrival, which the SDC
# reads only after the tree exists.
set ::clock_tree_built 1
read_sdc $::env(DSB_SDC)
estimate_parasitics -placement
source [file join [file dirname [info script]] ring_clock.tcl]
estimate_parasitics -placement

# The builder moves gate copies towards the root, and their subtrees then
# cross the core: on run r42 clk_link read 105.2 and 109.0 ps of skew at SS,
# routed. Evening the trees out by skew alone took it to 58.8 and 52.1 ps on
# global routes (run r47).
repair_clock_tree -no_timing -max_skew 40
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
