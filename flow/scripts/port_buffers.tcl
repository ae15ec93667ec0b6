# Port buffers: every signal port meets a buffer at its pin
#
# The flow buffers the ports before placement, but timing repair may later
# merge an input's buffer into the logic behind it (trn_rd_tready on run r14),
# and scan ports are wired to their chains' end flops after that. We check
# every port once the chains are final and put a kept buffer at each pin that
# lacks one. An input with many loads gets a strong one, so that the west
# ready input keeps its margin.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Repair leaves some ports on an inverter of a rebuffered pair, which serves too.
proc is_port_buffer {iterm} {
  regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]
}

set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set port [$bterm getName]
  if {$port in {clk_core clk_ring}} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue

  set direction [$bterm getIoType]
  if {$direction eq "INPUT"} {
    if {[llength $iterms] == 1 && [is_port_buffer [lindex $iterms 0]]} continue
  } else {
    set drivers [lmap iterm $iterms {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $iterms] == 1 && [llength $drivers] == 1 && [is_port_buffer [lindex $drivers 0]]} continue
  }

  set master_name [expr {[llength $iterms] > 8 ? "BUFx12f_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_SL"}]
  set name "port_buffer_[regsub -all {[^A-Za-z0-9]+} $port _]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set inner [odb::dbNet_create $block ${name}_net]
  if {$direction eq "INPUT"} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }

  # at the pin, inside the core
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $dbu)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells $name]
  incr added
  utl::report "Ports: $port gets $master_name [expr {$direction eq "INPUT" ? "before its [llength $iterms] loads" : "after its driver"}]"
}
utl::report "Ports: $added buffers added"
