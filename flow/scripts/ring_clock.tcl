# Ring clock mux fed from the clk_core tree where the ring registers balance
#
# In shift the ring registers take clk_core through the ring clock mux and the
# ring's own small tree. The tree builder stops clk_core at the mux, so on run
# r14 the mux hung near the leaves and the ring registers shifted about 120 ps
# after the mean clk_core register, which failed hold into them. We move the
# mux's clk_core input to the tree net whose arrival plus the mux and the ring
# tree lands the ring registers nearest the mean clk_core arrival.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mux [$block findInst u_crg.u_ring_mux.u_mux]
if {$mux eq "NULL"} {
  utl::error FLW 930 "Clock: ring clock mux not found"
}

proc arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    utl::error FLW 931 "Clock: no arrival at $pin"
  }
  return $value
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} continue
    set sum [expr {$sum + $value}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 932 "Clock: no register arrivals to average"
  }
  expr {$sum / $count}
}

# ring side: from the mux input to the ring registers, on clk_ring
set ring_mean [mean_arrival [all_registers -clock clk_ring -clock_pins]]
set ring_delay [expr {$ring_mean - [arrival u_crg.u_ring_mux.u_mux/B1]}]
set core_mean [mean_arrival [all_registers -clock clk_core -clock_pins]]
set target [expr {$core_mean - $ring_delay}]

# Candidates: outputs of clk_core tree buffers within 60 um of the mux
lassign [$mux getLocation] mux_x mux_y
set best ""
set best_error 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![string match *clk_core* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {abs($x - $mux_x) + abs($y - $mux_y) > 60 * $dbu} continue
  set name [string map {\\ ""} [$inst getName]]
  set error [expr {abs([arrival $name/Y] - $target)}]
  if {$best eq "" || $error < $best_error} {
    set best $inst
    set best_error $error
  }
}
if {$best eq ""} {
  utl::error FLW 933 "Clock: no clk_core tree buffer near the ring clock mux"
}

set pin [$mux findITerm A1]
set old [[$pin getNet] getName]
$pin disconnect
$pin connect [[$best findITerm Y] getNet]
utl::report [format "Clock: ring mux clk_core input from %s to %s, ring tree %.1f ps, mean clk_core register %.1f ps, aim %.1f ps, off by %.1f ps" \
  $old [[[$best findITerm Y] getNet] getName] $ring_delay $core_mean $target $best_error]
