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

# other pins, held or quiet during shift
set other_inputs [get_ports * -filter "direction == input"]
set other_inputs [lsearch -all -inline -not -regexp [lmap port $other_inputs {get_name $port}] {^(clk_core|clk_ring|test_mode|scan_en|scan_in.*|rst_n|rst_ring_n|ring_in_valid|ring_in_data.*)$}]
set_input_delay {*}$outside -max $scan_delay [get_ports $other_inputs]
set_input_delay {*}$outside -min 0 [get_ports $other_inputs]
set other_outputs [get_ports * -filter "direction == output"]
set other_outputs [lsearch -all -inline -not -regexp [lmap port $other_outputs {get_name $port}] {^scan_out.*$}]
set_output_delay {*}$outside -max $scan_delay [get_ports $other_outputs]
set_output_delay {*}$outside -min 0 [get_ports $other_outputs]

# Ring inputs
# The ring registers shift on clk_core through the ring clock mux and a tree
# of their own, about 120 ps after the mean register arrival from which the
# other inputs count. With scan_en high every flop takes its scan input, so data
# at the ring inputs is never captured during shift: they are taken as
# asynchronous here, bounded by half the tester's cycle and with no hold check.
# The scan shift test (tests/scan_shift_tb.sv) changes them at random in every
# shift cycle and checks every chain bit by bit.
set_max_delay $scan_delay -ignore_clock_latency -from [get_ports {ring_in_valid ring_in_data*}]
set_false_path -hold -from [get_ports {ring_in_valid ring_in_data*}]

# resets
# rst_n and rst_ring_n are asynchronous and reach only the clears of the reset
# synchronizers, so they get a bound of one clk_core cycle and no hold check.
set_max_delay 941.176 -ignore_clock_latency -from [get_ports {rst_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]
