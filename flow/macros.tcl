# Macro row

# West to east: instance pattern, orientation and channel to the macro before it, in um
# The combining macros are mirrored so that their read-write port faces the pipeline logic in the north strip.
# The channel west of the mask macro is centred on the die and carries the core clock trunk north from the clock pins.
set macro_row {
  {*.u_host.u_words.u_macro   R0  0}
  {*.u_pipe.u_low.u_macro     R0  120}
  {*.u_pipe.u_high.u_macro    R0  80}
  {*.u_data_low.u_macro       MX  120}
  {*.u_mask.u_macro           MX  160}
  {*.u_data_high.u_macro      MX  100}
  {*.u_disp.u_low.u_macro     R0  100}
  {*.u_disp.u_high.u_macro    R0  80}
}
set trunk_channel 4
set least_end 100.0

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech getManufacturingGrid] / double($micron)}]

# Find the macros by name
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set row_width 0.0
set placed {}
foreach entry $macro_row {
  lassign $entry pattern orientation channel
  set found [lsearch -all -inline -glob $macros $pattern]
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances: $found"
  }
  set master [[$block findInst $found] getMaster]
  if {[llength $placed] == $trunk_channel} {
    set trunk_start [expr {$row_width + $channel / 2.0}]
  }
  set row_width [expr {$row_width + $channel + [$master getWidth] / double($micron)}]
  lappend placed $found
}
if {[llength $placed] != [llength $macros]} {
  error "the macro row names [llength $placed] of [llength $macros] macros"
}

# Snap to the manufacturing grid
proc on_grid {value} {
  global grid
  expr {round($value / $grid) * $grid}
}

# Centre the trunk channel on the die
# Each top edge lies 0.8 um above a multiple of 6.9 um, where the global router reaches the top pins best.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $micron}]
set die_middle [expr {[[$block getDieArea] xMax] / 2.0 / $micron}]
set x [expr {$die_middle - $trunk_start}]
if {$x - $core_left < $least_end || $core_right - $x - $row_width < $least_end} {
  error [format "macro row leaves %.1f and %.1f um at the core's ends" [expr {$x - $core_left}] [expr {$core_right - $x - $row_width}]]
}
set row_start $x
set halo_x [expr {round([lindex $MACRO_PLACE_HALO 0] * $micron)}]
set halo_y [expr {round([lindex $MACRO_PLACE_HALO 1] * $micron)}]
foreach entry $macro_row name $placed {
  lassign $entry pattern orientation channel
  set inst [$block findInst $name]
  set width [expr {[[$inst getMaster] getWidth] / double($micron)}]
  set height [expr {[[$inst getMaster] getHeight] / double($micron)}]
  set x [expr {$x + $channel}]
  set top [expr {round(($core_middle + $height / 2.0 - 0.8) / 6.9) * 6.9 + 0.8}]
  set y [on_grid [expr {$top - $height}]]
  place_macro -macro_name $name -location [list [on_grid $x] $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
  puts [format "macro %-40s %s at %9.3f %8.3f, %6.1f um wide" $name $orientation [on_grid $x] $y $width]
  set x [expr {$x + $width}]
}
puts [format "macro row leaves %.1f um at the core's west end and %.1f um at its east end" [expr {$row_start - $core_left}] [expr {$core_right - $x}]]

# Keep logic out of the channels
# Cells that global placement spreads into the channels choke their mouths and overflow the global router,
# so each channel between two macros gets a soft blockage over the macros' height and a margin beyond their
# top and bottom edges, where the mouths overflowed by one track without it. Repair buffers may still go there.
set channel_margin [expr {round(20.0 * $micron)}]
set previous {}
foreach name $placed {
  set box [[$block findInst $name] getBBox]
  if {$previous ne {}} {
    set bottom [expr {max([$core yMin], min([$previous yMin], [$box yMin]) - $channel_margin)}]
    set top [expr {min([$core yMax], max([$previous yMax], [$box yMax]) + $channel_margin)}]
    set blockage [odb::dbBlockage_create $block [$previous xMax] $bottom [$box xMin] $top]
    $blockage setSoft
  }
  set previous $box
}
puts "soft blockages in [expr {[llength $placed] - 1}] channels"
