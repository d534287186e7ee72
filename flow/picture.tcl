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
save_image -width $width {*}$options $::env(PICTURE)
puts "picture saved as $::env(PICTURE)"
