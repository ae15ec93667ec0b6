# Hold at FF on the kit's extraction, one mode in a session of its own
#
# Reads the routed design as DEF (HOLD_ECO_DEF) with the LEFs (DSB_LEFS) and
# the fast corner's libraries (DSB_FAST_LIBS), takes the wires' parasitics
# from HOLD_ECO_SPEF, extracting them first by the kit's rules (RCX_RULES),
# with the platform's layer and via resistances, if that file is missing, reads the mode's constraints (HOLD_ECO_MODE, func or
# shift) and writes each register or SRAM input whose hold slack is under
# HOLD_ECO_MARGIN ps to HOLD_ECO_LIST, with its slack and the start of its
# path. Paths from or to ports are left out: their budgets count from the
# mean clock arrival, and the flow's repair already keeps them.
#
# The kit's extraction, which sign-off uses, reads about 9% less capacitance
# on signal nets than the router's and some clock wires slower, so the
# router's timing saw up to 14 ps more hold slack at FF than sign-off's
# (runs/sram_hold.rst).

set lefs $::env(DSB_LEFS)
foreach lef $lefs {
  read_lef $lef
}
foreach lib $::env(DSB_FAST_LIBS) {
  read_liberty $lib
}
read_def $::env(HOLD_ECO_DEF)

set spef $::env(HOLD_ECO_SPEF)
if {![file exists $spef]} {
  # the platform's layer and via resistances, as the flow reads them
  source [file join $::env(DSB_PLATFORM_DIR) setRC.tcl]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef.tmp
  file rename -force $spef.tmp $spef
}
read_spef $spef

set mode $::env(HOLD_ECO_MODE)
read_sdc [file join $::env(DSB_ROOT) constraints $mode.sdc]
set_propagated_clock [all_clocks]

set margin $::env(HOLD_ECO_MARGIN)
set out [open $::env(HOLD_ECO_LIST).tmp w]
set count 0
set ports 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin] {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set slack [get_property $path slack]
  if {[get_ports -quiet [get_full_name $end]] ne "" || [get_ports -quiet [get_full_name $start]] ne ""} {
    incr ports
    continue
  }
  puts $out [list [get_full_name $end] $slack [get_full_name $start]]
  puts [format "hold eco: %s from %s, %.1f ps at FF in %s" [get_full_name $end] [get_full_name $start] $slack $mode]
  incr count
}
close $out
file rename -force $::env(HOLD_ECO_LIST).tmp $::env(HOLD_ECO_LIST)
puts "hold eco: $count register and SRAM inputs under $margin ps in $mode at FF, $ports port paths left out"
