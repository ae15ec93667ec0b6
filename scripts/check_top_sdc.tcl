# The hand-off constraints of one mode, read as a chip would read them
# sta -no_init -exit scripts/check_top_sdc.tcl, with TOP_SDC_CONTEXT (block,
# netlist or model), TOP_SDC (the hand-off file), TOP_SDC_RESOLVED (the mode's
# constraints as written out on the block), TOP_SDC_WRAPPER and TOP_SDC_LIBS,
# TOP_SDC_NETLIST or TOP_SDC_MODEL set.
set context $::env(TOP_SDC_CONTEXT)

# block alone, block netlist under a top, or the block's timing model under a top
if {$context eq "model"} {
  read_liberty $::env(TOP_SDC_MODEL)
} else {
  foreach lib $::env(TOP_SDC_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(TOP_SDC_NETLIST)
}
if {$context eq "block"} {
  link_design dsb
  set dsb_instance ""
} else {
  read_verilog $::env(TOP_SDC_WRAPPER)
  link_design dsb_check
  set dsb_instance u_dsb
}

# clocks that the mode defines, at the pins and inside
set at_pins {}
set inside {}
set resolved [open $::env(TOP_SDC_RESOLVED)]
while {[gets $resolved line] >= 0} {
  if {[regexp {^create_clock .*-name (\S+)} $line -> name]} {
    lappend at_pins $name
  } elseif {[regexp {^create_generated_clock .*-name (\S+)} $line -> name]} {
    lappend inside $name
  }
}
close $resolved
set expected [lsort [expr {$context eq "model" ? $at_pins : [concat $at_pins $inside]}]]

# Every message while the file is read is a fault: an object it names is missing.
set faults {}
if {[catch {with_output_to_variable messages { source $::env(TOP_SDC) }} error]} {
  lappend faults "reading stopped: $error"
} elseif {[string trim $messages] ne ""} {
  lappend faults "messages: [string trim $messages]"
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne $expected} {
  lappend faults "clocks $clocks, expected $expected"
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {$dsb_instance ne "" && ![string match $dsb_instance/* $name]} {
      lappend faults "[get_name $clock] at $name, outside $dsb_instance"
    }
  }
}

foreach fault $faults {
  puts "top sdc: $fault"
}
if {[llength $faults]} {
  puts "TOP SDC FAIL: $context"
  exit 1
}
puts "TOP SDC PASS: $context, clocks $clocks"
