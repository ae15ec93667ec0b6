# Delay cells for hold repair
# The platform bars every cell with "xp" in its name, the HB delay cells among
# them, so hold repair pads with chains of plain buffers. We name the other xp
# cells one by one and leave HB*xp67 free, in LVT and SLVT.
if {"*xp*_ASAP7*" in $::env(DONT_USE_CELLS)} {
  set barred {}
  foreach cell [get_lib_cells *xp*_ASAP7*] {
    set name [get_name $cell]
    if {![string match HB* $name] && $name ni $barred} {
      lappend barred $name
    }
  }
  set ::env(DONT_USE_CELLS) [concat [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) *xp*_ASAP7*] $barred]
}
