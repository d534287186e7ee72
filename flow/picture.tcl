# Picture of the block

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Placed: cell density over the macro row. Routed: the signal wires.
# Neither shows the supply grid or the taps and fill cells.
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
set options [list \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false}]
if {![info exists ::env(PICTURE_KIND)] || $::env(PICTURE_KIND) ne "routed"} {
  lappend options -display_option {{Heat Maps/Placement Density} true}
}
if {[info exists ::env(PICTURE_AREA)]} {
  lappend options -area $::env(PICTURE_AREA)
}

# Highlight listed nets over the cells alone
# With PICTURE_NETS, only those nets are drawn, and the cells that PICTURE_CELLS names stand out. The
# selection works only in a GUI session, which the offscreen platform draws without a display.
if {[info exists ::env(PICTURE_NETS)]} {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
  set listing [open $::env(PICTURE_NETS)]
  foreach name [split [string trim [read $listing]] \n] {
    select -type Net -name $name -highlight 0
  }
  close $listing
  foreach pattern [split [string trim $::env(PICTURE_CELLS)]] {
    select -type Inst -name $pattern -highlight 1
  }
}
save_image -width $width {*}$options $::env(PICTURE)
puts "picture saved as $::env(PICTURE)"
exit
