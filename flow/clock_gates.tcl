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

# Split a word's clock pins into groups of nearby pins
# Each group spans at most span_limit (width plus height) and holds at most group_limit pins. A group that is
# larger is cut in two at its median along its longer side. Groups of 8 pins within 100 um stay under the
# 25 fF that a gate drives alone, so every gate hangs on a tap of gates: groups of 32 needed a clkbuf_16
# behind the gate, which came out 0.2 ns later than a tap's tree once routed and took the core tree to
# 3.94 ns, and groups of 10 within 120 um reached 160 ps of routed clock slew at the typical corner.
set span_limit [expr {100 * $micron}]
set group_limit 8
proc pin_groups {pins} {
  global span_limit group_limit
  set xs [lmap pin $pins {lindex $pin 0}]
  set ys [lmap pin $pins {lindex $pin 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$dx + $dy <= $span_limit && [llength $pins] <= $group_limit} {
    return [list $pins]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [pin_groups [lrange $sorted 0 $half-1]] [pin_groups [lrange $sorted $half end]]]
}

# Put a gate at the centroid of a group
# A centroid inside a macro or its halo, as for a gate on an SRAM port's clock pin, goes to the nearest
# edge of the keep-out, so that legalization puts the gate just outside it.
proc place_at_centroid {gate pins} {
  global keep_outs core
  set x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / [llength $pins]}]
  set y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]
  foreach box $keep_outs {
    lassign $box x_low y_low x_high y_high
    if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
      set sides [list [list [expr {$x - $x_low}] $x_low $y] [list [expr {$x_high - $x}] $x_high $y] \
        [list [expr {$y - $y_low}] $x $y_low] [list [expr {$y_high - $y}] $x $y_high]]
      lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
    }
  }
  set master [$gate getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  lassign [$gate getLocation] old_x old_y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  return [expr {hypot($x - $old_x, $y - $old_y)}]
}

# Place each gate beside its word, and give each further group of the word a copy of the gate
# Synthesis lays a queue's storage out by bit, so the flops of one word can spread over half the die, and one
# gate at their centroid would need a tree of its own as long as a spine. A copy shares the gate's clock, enable
# and test enable, and drives only its own group, so that the taps' trees reach every group.
set db [ord::get_db]
set gates [word_gates]
set moved 0
set copies 0
set farthest 0.0
set total 0.0
set sram_gates 0
set fanouts {}
set group_sizes {}
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    error "clock gate [$gate getName] drives nothing"
  }
  set pins {}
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
    lappend pins [list $x $y $iterm]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro_load 1
    }
  }
  if {![llength $pins]} {
    error "clock gate [$gate getName] drives no clock pin"
  }
  incr sram_gates $macro_load
  lappend fanouts [llength $pins]

  set groups [pin_groups $pins]
  set distance [place_at_centroid $gate [lindex $groups 0]]
  set farthest [expr {max($farthest, $distance / $micron)}]
  set total [expr {$total + $distance / $micron}]
  incr moved
  lappend group_sizes [llength [lindex $groups 0]]
  for {set part 1} {$part < [llength $groups]} {incr part} {
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_part$part]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gate getName]_part${part}_net]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach pin [lindex $groups $part] {
      set iterm [lindex $pin 2]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}[$gate getLocation]
    place_at_centroid $copy [lindex $groups $part]
    lappend group_sizes [llength [lindex $groups $part]]
    incr copies
  }
}
global_connect
if {$moved} {
  puts [format "clock gates: %d moved to the centroid of their clock pins, %d of them on SRAM ports, by %.1f um on average and %.1f um at most" \
    $moved $sram_gates [expr {$total / $moved}] $farthest]
  puts [format "clock gates: %d to %d clock pins a gate as written; %d copies for words that spread, %d gates driving %.1f clock pins on average" \
    [tcl::mathfunc::min {*}$fanouts] [tcl::mathfunc::max {*}$fanouts] $copies [expr {$moved + $copies}] \
    [expr {[tcl::mathop::+ {*}$group_sizes] / double([llength $group_sizes])}]]
} else {
  puts "clock gates: the design has no register clock gates"
}
