# DSB functional mode, in ps and fF

set core_period 941.176
set ring_period 5000.0

# clk_core from the NIC PLL
create_clock -name clk_core -period $core_period [get_ports clk_core]

# The clock and reset unit's cells are found by their path, which reads
# u_crg/u_link_gate/u_icg in a kept hierarchy and u_crg.u_link_gate.u_icg flat.
proc crg_pin {path pin_name} {
  set found {}
  foreach pin [get_pins -hierarchical */$pin_name] {
    if {[regexp $path [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  if {[llength $found] != 1} {
    error "crg_pin: $path/$pin_name matches [llength $found] pins"
  }
  return [lindex $found 0]
}

# clk_link and clk_cmd from the divider clock gates at the clk_core root
create_generated_clock -name clk_link -source [get_ports clk_core] -edges {1 2 5} \
  [crg_pin {crg.u_link_gate.u_icg} GCLK]
create_generated_clock -name clk_cmd -source [get_ports clk_core] -edges {1 2 9} \
  [crg_pin {crg.u_cmd_gate.u_icg} GCLK]

# clk_ring from its own pin, through the test clock mux
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

# uncertainty
set periods [dict create clk_core $core_period clk_link [expr {2 * $core_period}] \
  clk_cmd [expr {4 * $core_period}] clk_ring $ring_period]
dict for {clock period} $periods {
  set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
  set_clock_uncertainty -hold 8 [get_clocks $clock]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they get twice the cell derate.
foreach macro {fakeram7_256x256 fakeram7_64x28 fakeram7_256x34 fakeram7_256x32} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# test pins
# Sign-off holds test_mode and scan_en low here. The flow leaves them free, so
# that scan shift paths get hold repair, and makes up for it in three ways.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The ring registers would take clk_core through the ring clock mux as well.
  set_sense -type clock -stop_propagation -clocks [get_clocks clk_core] \
    [crg_pin {crg.u_ring_mux.u_mux} A1]

  # The mux's static select would be gated against clk_ring from an input on clk_core.
  set_disable_inferred_clock_gating [get_cells -of_objects [crg_pin {crg.u_ring_mux.u_mux} A2]]

  # scan_en is constant in both sign-off modes, so its tree is built for slew
  # and load alone, not timed against the functional clocks.
  set_false_path -from [get_ports scan_en]
}

# port drivers and loads
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_core clk_ring}]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# west: transport streams, 65% of clk_core
set outside [at_mean_arrival clk_core]
set transport_delay [expr {0.65 * $core_period}]
set_input_delay {*}$outside -max $transport_delay [get_ports trn_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports trn_* -filter "direction == input"]
set_output_delay {*}$outside -max $transport_delay [get_ports trn_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports trn_* -filter "direction == output"]

# The controllers align their own dividers to phase_link and phase_cmd from
# across the chip, so the route outside gets half of a clk_core cycle.
set_output_delay {*}$outside -max [expr {0.5 * $core_period}] [get_ports {phase_link phase_cmd}]
set_output_delay {*}$outside -min 0 [get_ports {phase_link phase_cmd}]

# east: test pins, static in this mode
set test_delay [expr {0.25 * $core_period}]
set_input_delay {*}$outside -max $test_delay [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en}]

# east: scan ports, with a quarter period outside
# A chain can pass through lockup latches from one clock tree to another, so
# each scan_in is timed on the clock of its chain's first flop and each
# scan_out on that of its last, as DSB_SCAN_CHAINS in flow/config.mk plans them.
set scan_in_clocks {clk_cmd clk_core clk_core clk_core clk_core clk_core clk_link clk_link}
set scan_out_clocks {clk_core clk_core clk_core clk_core clk_core clk_link clk_link clk_ring}
set chain 0
foreach in_clock $scan_in_clocks out_clock $scan_out_clocks {
  set outside [at_mean_arrival $in_clock]
  set scan_delay [expr {0.25 * [dict get $periods $in_clock]}]
  set_input_delay {*}$outside -max $scan_delay [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set outside [at_mean_arrival $out_clock]
  set scan_delay [expr {0.25 * [dict get $periods $out_clock]}]
  set_output_delay {*}$outside -max $scan_delay [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
  incr chain
}

# north and south: links, 45% of clk_link
set outside [at_mean_arrival clk_link]
set link_delay [expr {0.45 * 2 * $core_period}]
set_input_delay {*}$outside -max $link_delay [get_ports lnk* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports lnk* -filter "direction == input"]
set_output_delay {*}$outside -max $link_delay [get_ports lnk* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports lnk* -filter "direction == output"]

# east: commands, 40% of clk_cmd
set outside [at_mean_arrival clk_cmd]
set command_delay [expr {0.40 * 4 * $core_period}]
set_input_delay {*}$outside -max $command_delay [get_ports cmd_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports cmd_* -filter "direction == input"]
set_output_delay {*}$outside -max $command_delay [get_ports cmd_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports cmd_* -filter "direction == output"]

# east: ring, 2.5 ns of clk_ring
set outside [at_mean_arrival clk_ring]
set_input_delay {*}$outside -max 2500 [get_ports ring_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports ring_* -filter "direction == input"]
set_output_delay {*}$outside -max 2500 [get_ports ring_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports ring_* -filter "direction == output"]

# resets
# rst_n and rst_ring_n are asynchronous and reach only the clears of the reset
# synchronizers, so they get a bound of one clk_core cycle and no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]

# ring crossings
# The ring handshake moves a request and an acknowledge through two-flop
# synchronizers with the data held. We bound each way to one clk_link cycle, so
# held data settles before the synchronized request is seen, and drop hold.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency \
  -from [get_clocks clk_ring] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_link]
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency \
  -from [get_clocks clk_link] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_ring]
