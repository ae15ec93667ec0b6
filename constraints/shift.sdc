# DSB scan shift mode, in ps and fF

set scan_period 10000.0

# one test clock on the clk_core pin, through the divider gates and the ring clock mux
create_clock -name clk_scan -period $scan_period [get_ports clk_core]

set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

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

# Shift holds test_mode and scan_en high: every clock gate passes each pulse
# and the ring clock mux selects clk_core.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_core clk_ring}]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_scan]

# scan ports, half of the tester's cycle outside
set scan_delay [expr {0.5 * $scan_period}]
set_input_delay {*}$outside -max $scan_delay [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional inputs and outputs
# With scan_en high every flop takes its scan input, so no functional input is
# captured during shift, and the tester reads only scan_out. The tester
# changes the functional inputs half a cycle after each shift edge, and the
# outputs count half a cycle on either side of it. Timed from the mean clk_core
# register with a minimum delay of 0 instead, the link inputs into the later
# clk_link registers put 448 (run r31) and 1,617 (run r38) register inputs
# under the shift hold margin, and the early read data registers missed
# output hold by up to 19 ps at FF (run r45), all on ports that shift never
# uses. The scan shift test (tests/scan_shift_tb.sv) changes every input at
# the falling edge, half a cycle after the shift edge, and checks every chain
# bit by bit.
set functional_inputs [get_ports * -filter "direction == input"]
set functional_inputs [lsearch -all -inline -not -regexp [lmap port $functional_inputs {get_name $port}] {^(clk_core|clk_ring|test_mode|scan_en|scan_in.*|rst_n|rst_ring_n)$}]
set_input_delay {*}$outside -max $scan_delay [get_ports $functional_inputs]
set_input_delay {*}$outside -min $scan_delay [get_ports $functional_inputs]
set functional_outputs [get_ports * -filter "direction == output"]
set functional_outputs [lsearch -all -inline -not -regexp [lmap port $functional_outputs {get_name $port}] {^scan_out.*$}]
set_output_delay {*}$outside -max $scan_delay [get_ports $functional_outputs]
set_output_delay {*}$outside -min $scan_delay [get_ports $functional_outputs]

# resets
# rst_n and rst_ring_n are asynchronous and reach only the clears of the reset
# synchronizers, so they get a bound of one clk_core cycle and no hold check.
set_max_delay 941.176 -ignore_clock_latency -from [get_ports {rst_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]
