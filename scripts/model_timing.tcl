# Port timing of the block, flat on its extracted layout or through its timing model
# sta -no_init -exit scripts/model_timing.tcl, with the CHECK_ variables of scripts/checks.mk
set side $::env(CHECK_SIDE)

if {$side eq "flat"} {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design dsb
  read_spef $::env(CHECK_SPEF)
  read_sdc $::env(CHECK_SDC)

  # OpenSTA passes no clock edge through a clock gate whose test enable is
  # held at 1, so the shift run frees scan_en and test_mode here and leaves
  # them out below.
  foreach name [expr {[info exists ::env(CHECK_FREE)] ? $::env(CHECK_FREE) : ""}] {
    unset_case_analysis [get_ports $name]
  }
} else {
  read_liberty $::env(CHECK_MODEL)
  read_verilog $::env(CHECK_WRAPPER)
  link_design dsb_check
  set dsb_instance u_dsb
  source $::env(CHECK_TOP_SDC)
}
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  set_clock_uncertainty 0 $clock
}

# Clock pins carry no figure. The model side defines its clocks on the pins of
# the model, so they are found by the name at the end of each clock source.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [lindex [split [get_full_name $source] /] end]
  }
}
set inputs [lmap port [all_inputs] {
  expr {[get_full_name $port] in $clock_ports ? [continue] : $port}
}]
set outputs [all_outputs]
set roots [lmap clock [all_clocks] {
  if {[get_property $clock is_generated]} continue
  get_name $clock
}]

# Clock domain of each port: the root clock of the registers that it reaches.
# all_registers counts a register for every clock whose network reaches it,
# even one that case analysis stops (clk_core at the ring clock mux), so each
# root keeps only the registers that no root with fewer of them has claimed.
# A port that reaches two domains (the resets) gets none. The flat side finds
# the domains, and the model side takes them from its file.
set domain [dict create]
set free [expr {[info exists ::env(CHECK_FREE)] ? $::env(CHECK_FREE) : ""}]
if {$side eq "flat"} {
  set by_size [lsort -integer -index 1 [lmap root $roots {
    list $root [llength [all_registers -clock $root]]
  }]]
  set claimed [dict create]
  set mixed {}
  foreach entry $by_size {
    set root [lindex $entry 0]
    set data_pins {}
    set output_pins {}
    foreach register [all_registers -clock $root] {
      set name [get_full_name $register]
      if {[dict exists $claimed $name]} continue
      dict set claimed $name $root
      foreach pin [get_pins -of_objects $register] {
        if {[get_property $pin direction] eq "input"} {
          lappend data_pins $pin
        } else {
          lappend output_pins $pin
        }
      }
    }
    # get_fanin and get_fanout stop the timer on an empty list
    if {![llength $data_pins] || ![llength $output_pins]} continue
    set reached [get_fanin -flat -to $data_pins -startpoints_only]
    lappend reached {*}[get_fanout -flat -from $output_pins -endpoints_only]
    foreach object $reached {
      set name [get_full_name $object]
      if {[string first / $name] >= 0 || $name in $free || $name in $clock_ports} continue
      if {$name in $mixed} continue
      if {[dict exists $domain $name] && [dict get $domain $name] ne $root} {
        dict unset domain $name
        lappend mixed $name
        continue
      }
      dict set domain $name $root
    }
  }

  # Ports whose paths end or start at an SRAM rest on its typical-only view.
  set macro_inputs {}
  set macro_outputs {}
  foreach cell [get_cells *] {
    if {![get_property $cell is_memory]} continue
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "input"} {
        lappend macro_inputs $pin
      } else {
        lappend macro_outputs $pin
      }
    }
  }
  if {![llength $macro_inputs] || ![llength $macro_outputs]} {
    error "no SRAM in the netlist"
  }
  set on_sram [dict create]
  foreach object [concat [get_fanin -flat -to $macro_inputs -startpoints_only] \
      [get_fanout -flat -from $macro_outputs -endpoints_only]] {
    dict set on_sram [get_full_name $object] 1
  }
} else {
  set clocks_file [open $::env(CHECK_CLOCKS)]
  while {[gets $clocks_file line] >= 0} {
    set words [split $line]
    if {[lindex $words 0] eq "port" && [lindex $words 4] ne "-"} {
      dict set domain [lindex $words 2] [lindex $words 4]
    }
  }
  close $clocks_file
}

# Port delays of 0 on the domain's root clock, with no uncertainty above, make
# each figure the model's own: setup and hold of an input, latest and earliest
# clock to output of an output, in ps from the clock edge at the block's pin.
set periods [dict create]
foreach root $roots {
  dict set periods $root [get_property [get_clocks $root] period]
}
# The model side also times the ports outside every domain, on the first
# root clock, so that an arc that the model should not have shows.
foreach port [concat $inputs $outputs] {
  set name [get_full_name $port]
  if {[dict exists $domain $name]} {
    set root [dict get $domain $name]
  } elseif {$side eq "model"} {
    set root [lindex $roots 0]
  } else {
    continue
  }
  if {$root ni $roots} {
    error "$name: clock $root is not defined here"
  }
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $root $port
  } else {
    set_output_delay 0 -clock $root $port
  }
}

# Figures for each condition: the transition at every data input and the load
# on every output. The clock pins stay ideal, because OpenSTA leaves the clock
# pin's transition out of a generated clock's latency (clk_link reads 89.0 to
# 105.4 ps at its gate at 0 and at 80 ps), while the models carry it. A side
# without a path reads as -.
proc figure {value offset sign} {
  if {$value eq "INF" || abs($value) > 1e20} {
    return -
  }
  return [format %.2f [expr {$offset + $sign * $value}]]
}

set out [open $::env(CHECK_OUT) w]
puts $out "side $side"

foreach condition $::env(CHECK_CONDITIONS) {
  lassign [split $condition :] transition load
  set_input_transition $transition $inputs
  set_load $load $outputs

  # OpenSTA keeps the port loads of its first delay calculation on nets with
  # extracted wires, so the flat side reads them again for every load.
  if {$side eq "flat"} {
    read_spef $::env(CHECK_SPEF)
  }
  foreach port [concat $inputs $outputs] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set root [expr {[dict exists $domain $name] ? [dict get $domain $name] : "-"}]
    set late -
    set early -
    set sign [expr {$direction eq "input" ? -1 : 1}]
    if {$root ne "-"} {
      set period [dict get $periods $root]
      set late [figure [get_property $port slack_max] $period -1]
      set early [figure [get_property $port slack_min] 0.0 $sign]
    } elseif {$side eq "model"} {
      # The pin slack of a port without paths can read 0 here, so these
      # ports are searched for a path instead.
      set period [dict get $periods [lindex $roots 0]]
      set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
      foreach min_max {max min} {
        set ends [find_timing_paths $from_to $port -path_delay $min_max]
        if {[llength $ends]} {
          set slack [expr {[[lindex $ends 0] slack] * 1e12}]
          if {$min_max eq "max"} {
            set late [figure $slack $period -1]
          } else {
            set early [figure $slack 0.0 $sign]
          }
        }
      }
    }
    set note -
    if {$side eq "flat" && [dict exists $on_sram $name]} {
      set note sram
    }
    puts $out "port $condition $name $direction $root $late $early $note"
  }
}

close $out
