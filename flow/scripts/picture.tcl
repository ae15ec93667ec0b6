# Picture of a layout: cells, macros, halos, pins and signal wires
set platform $::env(DSB_PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_64x28 fakeram7_256x34 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
set layout placed.def
if {[info exists ::env(DSB_LAYOUT)]} { set layout $::env(DSB_LAYOUT) }
read_def $::env(DSB_WORK)/$layout

# The supply straps would cover the cells; this copy of the layout drops them.
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
# On a routed layout the signal wires would hide the cells; the clock wires stay.
save_image -resolution 0.5 -display_option {Nets/Signal false} $::env(DSB_PICTURE)
