# Setup timing of the placed layout at the slow corner, by capturing clock
# Run in the build folder of the design.
set results orfs/results/asap7/dsb/base
foreach lib $::env(DSB_SLOW_LIBS) {
  read_liberty $lib
}
read_db $results/3_place.odb
read_sdc $::env(DSB_SDC)
source $::env(DSB_PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "clock      period     wns        tns   failing"
foreach clock {clk_core clk_link clk_cmd clk_ring} {
  set paths [find_timing_paths -path_delay max -path_group $clock -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  set wns 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    set tns [expr {$tns + $slack}]
    set wns [expr {min($wns, $slack)}]
  }
  puts [format "%-9s %8.1f %8.1f %10.1f %8d" $clock [get_property [get_clocks $clock] period] $wns $tns [llength $paths]]
}

foreach clock {clk_core clk_link clk_cmd clk_ring} {
  puts "\n==== $clock"
  report_checks -path_delay max -path_group $clock -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1
}
puts "\n==== other groups"
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end
