# Pins

# Place every signal pin where release 1.1 has it
# Release 2.0 keeps the outline and the pins of release 1.1, so that the chip's floorplan and its routes to the
# block stand as they are. The table was written from release 1.1's abstract, where the pin placer had put the
# pipeline port over the north edge's middle half, the PHY port over the south edge's middle third, host, ring
# and test ports on the west edge, the display port on the east edge, and the clocks and resets at south
# mid-edge, 10 um apart.
set block [ord::get_db_block]
set placed [dict create]
set table [open flow/pin_positions.txt]
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name layer x y width height
  if {[$block findBTerm $name] eq "NULL"} {
    error "pins: $name of the pin table is no port of the block"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] \
    -force_to_die_boundary
  dict set placed $name 1
}
close $table

# Check that no signal port was left out
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $placed [$bterm getName]]} {
    error "pins: port [$bterm getName] has no position in the pin table"
  }
}
puts "pins: [dict size $placed] signal pins placed where release 1.1 has them"
