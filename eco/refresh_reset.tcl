# Refresh interval reset value

source flow/setup.tcl
read_libraries
read_db $::env(RELEASE_DB)
set block [ord::get_db_block]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock met3-$MAX_ROUTING_LAYER
set dbu [$block getDbUnitsPerMicron]

# New reset values
# The arbiter's refresh countdown is loaded with the interval less two, at reset as after each tick.
set interval $::env(ECO_REFRESH_INTERVAL)
set registers [list \
  u_mem_side.u_regs.refresh_interval $interval \
  u_mem_side.u_arbiter.interval_left [expr {$interval - 2}]]
puts "eco: REFRESH_INTERVAL resets to $interval"

# Index the flops by register bit
# Instance names hold escaped brackets and synthesis's suffix, which names the release 1.0 reset value.
set flops [dict create]
foreach inst [$block getInsts] {
  set plain [string map {\\ ""} [$inst getName]]
  if {[regexp {^(.+\[\d+\])\$_DFF} $plain -> bit_name]} {
    dict lappend flops $bit_name $inst
  }
}

# Find the flops whose reset value differs
set changes {}
foreach {register value} $registers {
  for {set bit 0} {$bit < 16} {incr bit} {
    set bit_name "$register\[$bit\]"
    if {![dict exists $flops $bit_name] || [llength [dict get $flops $bit_name]] != 1} {
      error "eco: no single flop holds $bit_name"
    }
    set inst [dict get $flops $bit_name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__s?df)(r|s)(tp_\d)$} $master -> stem kind drive]} {
      error "eco: $bit_name is a $master, which has neither a reset nor a set pin"
    }
    set now [expr {$kind eq "s"}]
    set wanted [expr {($value >> $bit) & 1}]
    if {$now != $wanted} {
      set new_master $stem[expr {$wanted ? "s" : "r"}]$drive
      lappend changes $inst $new_master
      puts [format "eco: %-40s %d -> %d  %s -> %s" $bit_name $now $wanted $master $new_master]
    }
  }
}
puts "eco: [expr {[llength $changes] / 2}] flops change their reset value"

# Take out the fill cells and the metal fill
# The finishing stage fills both again. Fill cells are named by row and site, so those away from the
# changed flops come back under the same names.
remove_fillers
set metal_fill 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr metal_fill
}
puts "eco: $metal_fill metal fill shapes taken out"

# Swap each flop for its twin with the other reset kind
# The twins have different pin names (RESET_B, SET_B), so the instance is made again under its own name,
# at its own lower left corner and orientation, and the set flop takes the two sites beside it that the fill held.
global_route -start_incremental
set touched [dict create]
set swapped {}
foreach {inst new_master} $changes {
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [string map {RESET_B SET_B SET_B RESET_B} [[$iterm getMTerm] getName]]
    lappend pins $pin $net
    dict set touched [$net getName] $net
  }
  odb::dbInst_destroy $inst
  set master [[ord::get_db] findMaster $new_master]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $new_master has no pin $pin"
    }
    $iterm connect $net
  }
  lappend swapped $inst
}
global_connect
check_placement -verbose

# Note the pins of the swapped flops, with room for a via beside each
set pin_halo [expr {round(0.2 * $dbu)}]
set pins {}
foreach inst $swapped {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set pin [odb::Rect]
    $pin init [expr {[$box xMin] - $pin_halo}] [expr {[$box yMin] - $pin_halo}] \
      [expr {[$box xMax] + $pin_halo}] [expr {[$box yMax] + $pin_halo}]
    lappend pins $pin
  }
}

# Route the nets of the swapped flops again
set rerouted {}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
set listing [open $::env(RESULTS_DIR)/rerouted_nets.txt w]
puts $listing [join [lsort $rerouted] \n]
close $listing
puts "eco: [llength $rerouted] nets on the swapped flops to route again"
global_route -end_incremental

# Hold the wires of the nets around them
# The detailed router rips up and reroutes neighbours to clear its own violations (16 nets, a clock trunk
# among them, in a first run). Every other routed net whose wires reach into the area of the rerouted
# nets is made special while the router runs, with its shapes copied as special wires, so that the router
# treats it as fixed. Its own wires stay in place, and the copies are taken off after routing. A net whose
# met1 or met2 wire covers a moved pin is left free, since held it shut the pin in (DRT-0073).
proc hold_nets {area touched pins} {
  odb::dbWireShapeItr shapes
  odb::dbShape shape
  set held {}
  set freed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {![[$wire getBBox] intersects $area]} {
      continue
    }

    # Leave free a net whose met1 or met2 wire covers a pin of a swapped flop
    set crossing 0
    shapes begin $wire
    while {!$crossing && [shapes next shape]} {
      if {[shape isVia] || [[shape getTechLayer] getName] ni {met1 met2}} {
        continue
      }
      foreach pin $pins {
        if {[[shape getBox] overlaps $pin]} {
          set crossing 1
          break
        }
      }
    }
    if {$crossing} {
      lappend freed [$net getName]
      continue
    }

    set special [odb::dbSWire_create $net ROUTED]
    shapes begin $wire
    while {[shapes next shape]} {
      if {![shape isVia]} {
        odb::dbSBox_create $special [shape getTechLayer] [shape xMin] [shape yMin] [shape xMax] [shape yMax] NONE
      } elseif {[shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $special [shape getTechVia] {*}[shape getViaXY] NONE
      } else {
        odb::dbSBox_create $special [shape getVia] {*}[shape getViaXY] NONE
      }
    }
    $net setSpecial
    lappend held $net
  }
  rename shapes ""
  rename shape ""
  puts "eco: [llength $held] nets held, [llength $freed] over the swapped pins left free: [join $freed { }]"
  return $held
}

proc release_nets {held} {
  foreach net $held {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
  }
}

proc route_held {area touched pins} {
  set held [hold_nets $area $touched $pins]
  detailed_route -output_drc $::env(RESULTS_DIR)/5_3_eco.drc \
    -bottom_routing_layer $::MIN_ROUTING_LAYER \
    -top_routing_layer $::MAX_ROUTING_LAYER \
    -verbose 1
  release_nets $held
}

# Legalize the diodes alone
proc legalize_new {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_antenna_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Find the area of the rerouted nets
set area [odb::Rect]
set first 1
dict for {name net} $touched {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {$first} {
      $area init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      set first 0
    } else {
      $area merge $box
    }
  }
}
set margin [expr {30 * $dbu}]
$area init [expr {[$area xMin] - $margin}] [expr {[$area yMin] - $margin}] \
  [expr {[$area xMax] + $margin}] [expr {[$area yMax] + $margin}]
puts [format "eco: holding the nets that reach into %.1f %.1f %.1f %.1f um" \
  [expr {[$area xMin] / double($dbu)}] [expr {[$area yMin] / double($dbu)}] \
  [expr {[$area xMax] / double($dbu)}] [expr {[$area yMax] / double($dbu)}]]

# Route the nets of the swapped flops
route_held $area $touched $pins

# Repair antennas on the rerouted nets
for {set round 1} {$round <= 3} {incr round} {
  set antennas [check_antennas]
  puts "eco antenna round $round: $antennas nets break the rule"
  if {$antennas == 0} {
    break
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  legalize_new
  global_connect
  route_held $area $touched $pins
}

# Cross-check antennas with the open tool's rules
# Sign-off fails some nets that the check above passes, as in the routed-block stage of the flow. Each gate
# that the open tool flags gets a diode beside it, and its net is routed again.
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
for {set round 1} {$round <= 3} {incr round} {
  set check_def $::env(RESULTS_DIR)/antenna_check.def
  set check_report $::env(RESULTS_DIR)/antenna_check.rpt
  file delete $check_report
  write_def $check_def
  exec env ANTENNA_DEF=$check_def ANTENNA_REPORT=$check_report openroad -no_splash -exit flow/antenna_cross.tcl \
    >@ stdout 2>@ stderr
  if {![file exists $check_report]} {
    error "eco: the antenna cross-check wrote no report"
  }

  # Read the flagged gates
  set flagged {}
  set report [open $check_report]
  foreach line [split [read $report] \n] {
    if {[regexp {^Net: (\S+)} $line -> net_name]} {
      set pin_name ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
    } elseif {[string match *VIOLATED* $line] && $pin_name ne ""} {
      dict set flagged $pin_name $net_name
    }
  }
  close $report
  puts "eco antenna cross-check round $round: [dict size $flagged] gates break the rule"
  if {![dict size $flagged]} {
    break
  }

  # Put a diode beside each flagged gate
  global_route -start_incremental
  set count 0
  dict for {pin_name net_name} $flagged {
    set net [$block findNet $net_name]
    set iterm [$block findITerm $pin_name]
    if {$net eq "NULL" || $iterm eq "NULL"} {
      error "eco: the cross-check names $pin_name on $net_name, which the block does not hold"
    }
    set diode [odb::dbInst_create $block $diode_master eco_antenna_${round}_$count]
    set box [$iterm getBBox]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  legalize_new
  global_connect
  global_route -end_incremental
  route_held $area $touched $pins
}
if {[dict size $flagged]} {
  error "eco: [dict size $flagged] gates still break the open tool's antenna rules"
}
file delete $check_def
save_stage 5_3_eco
puts "eco done"
