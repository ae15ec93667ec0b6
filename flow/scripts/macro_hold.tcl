# Hold margin at the SRAMs' inputs for the routed repair
#
# The router's extraction reads about 9% more capacitance on signal nets
# than sign-off's, from the same extraction rules (median over the 162,123
# nets of run r50), so a path at the fast corner is slower in the repair's
# timing than in sign-off's. The SRAMs' 50 ps library hold time makes their
# inputs the endpoints with the most hold padding, and there the two readings
# part most: sign-off read the SRAM inputs of r50 up to 13.4 ps worse than the
# repair did (runs/sram_hold.rst). The routed repair therefore aims for
# DSB_MACRO_HOLD_MARGIN ps more hold slack at every SRAM input than elsewhere.
# It reads that as a hold uncertainty on each SRAM's clock pin, which takes
# the place of the clock's own for the checks at that SRAM: the constraints'
# 8 ps (constraints/func.sdc, section uncertainty) plus the margin. The
# uncertainty is set only for the repair and taken off after it, so the
# constraints that the flow writes stay those of constraints/func.sdc.

set ::dsb_constraint_hold_uncertainty 8.0

proc dsb_macro_clock_pins {} {
  set pins {}
  foreach cell [get_cells -filter "ref_name =~ fakeram7_*" *] {
    lappend pins [get_pins [get_full_name $cell]/clk]
  }
  if {[llength $pins] != 14} {
    utl::error FLW 950 "SRAM hold margin: found [llength $pins] SRAM clock pins, not 14"
  }
  return $pins
}

proc dsb_macro_hold_margin_set {} {
  set uncertainty [expr {$::dsb_constraint_hold_uncertainty + $::env(DSB_MACRO_HOLD_MARGIN)}]
  set_clock_uncertainty -hold $uncertainty [dsb_macro_clock_pins]
  puts "SRAM hold margin: hold uncertainty $uncertainty ps at the clock pins of 14 SRAMs"
}

proc dsb_macro_hold_margin_unset {} {
  unset_clock_uncertainty -hold [dsb_macro_clock_pins]
  puts "SRAM hold margin: taken off"
}
