# Register clock gate placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the gates of the register words and SRAM ports
# The clock controllers and the ring clock mux have gates of their own, which the clock tree stage places.
proc word_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *__sdlclkp_* [[$inst getMaster] getName]]
        && ![regexp {^u_(core|mem|ring)_clock\.} [$inst getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

# Keep-out boxes of the macros with their halos
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margin {0 0 0 0}
  if {$halo ne "NULL"} {
    set margin [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  lappend keep_outs [list [expr {[$box xMin] - [lindex $margin 0]}] [expr {[$box yMin] - [lindex $margin 1]}] \
    [expr {[$box xMax] + [lindex $margin 2]}] [expr {[$box yMax] + [lindex $margin 3]}]]
}

# Move each gate to the centroid of the clock pins it drives
# A centroid inside a macro or its halo, as for a gate on an SRAM port's clock pin, goes to the nearest
# edge of the keep-out, so that legalization puts the gate just outside it.
set gates [word_gates]
set moved 0
set farthest 0.0
set total 0.0
set sram_gates 0
set fanouts {}
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    error "clock gate [$gate getName] drives nothing"
  }
  set x_sum 0
  set y_sum 0
  set loads 0
  set macro_load 0
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    incr x_sum $x
    incr y_sum $y
    incr loads
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro_load 1
    }
  }
  if {$loads == 0} {
    error "clock gate [$gate getName] drives no clock pin"
  }
  incr sram_gates $macro_load
  lappend fanouts $loads
  set master [$gate getMaster]
  set x [expr {$x_sum / $loads}]
  set y [expr {$y_sum / $loads}]
  foreach box $keep_outs {
    lassign $box x_low y_low x_high y_high
    if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
      set sides [list [list [expr {$x - $x_low}] $x_low $y] [list [expr {$x_high - $x}] $x_high $y] \
        [list [expr {$y - $y_low}] $x $y_low] [list [expr {$y_high - $y}] $x $y_high]]
      lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
    }
  }
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  lassign [$gate getLocation] old_x old_y
  set distance [expr {hypot($x - $old_x, $y - $old_y) / $micron}]
  set farthest [expr {max($farthest, $distance)}]
  set total [expr {$total + $distance}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr moved
}
if {$moved} {
  puts [format "clock gates: %d moved to the centroid of their clock pins, %d of them on SRAM ports, by %.1f um on average and %.1f um at most" \
    $moved $sram_gates [expr {$total / $moved}] $farthest]
  puts [format "clock gates: %d to %d clock pins a gate" [tcl::mathfunc::min {*}$fanouts] [tcl::mathfunc::max {*}$fanouts]]
} else {
  puts "clock gates: the design has no register clock gates"
}
