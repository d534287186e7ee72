# Display underrun flag on spare cells

source flow/setup.tcl
read_libraries
read_db $::env(RELEASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_layers {met1 met2 met3}

# Find objects by name
proc register_inst {register} {
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {[regexp {^(.+)\$_[A-Z0-9_]+$} $plain -> name] && $name eq $register} {
      return $inst
    }
  }
  error "eco: no flop holds $register"
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {value} {
  return [format %.1f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# List the layers of a net's wires
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  odb::dbWireShapeItr layer_iterator
  odb::dbShape layer_shape
  set layers [dict create]
  layer_iterator begin $wire
  while {[layer_iterator next layer_shape]} {
    if {[layer_shape isVia]} {
      set via [expr {[layer_shape getTechVia] ne "NULL" ? [layer_shape getTechVia] : [layer_shape getVia]}]
      foreach box [$via getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    } else {
      dict set layers [[layer_shape getTechLayer] getName] 1
    }
  }
  rename layer_iterator ""
  rename layer_shape ""
  return [dict keys $layers]
}

proc within_eco_layers {net} {
  foreach layer [wire_layers $net] {
    if {$layer ni {li1 mcon met1 via met2 via2 met3}} {
      return 0
    }
  }
  return 1
}

# Read the nets found by function
# scripts/eco_nets.py evaluates the routed netlist and names the nets that carry the restart and the
# STATUS select, from the registers that feed them.
set found [dict create]
set listing [open $::env(ECO_NETS)]
foreach line [split [read $listing] \n] {
  if {[regexp {^(\w+) (true|inverted) (\S+)$} $line -> query polarity name]} {
    dict lappend found $query,$polarity $name
  }
}
close $listing
proc found_net {query polarity} {
  global found block
  if {![dict exists $found $query,$polarity]} {
    error "eco: no net carries $query ($polarity)"
  }
  set nets {}
  foreach name [dict get $found $query,$polarity] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: the database has no net $name"
    }
    lappend nets $net
  }
  return $nets
}

# Take the nearest candidate that stays on the ECO's layers
proc nearest_net {nets point} {
  set best NULL
  set best_distance 0
  foreach net $nets {
    if {![within_eco_layers $net]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set gap [distance [centre $driver] $point]
    if {$best eq "NULL" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq "NULL"} {
    error "eco: no candidate net stays on $::eco_layers"
  }
  return $best
}

# Find the signals that the flag reads
set enable_flop [register_inst u_core_regs.disp_enable]
set enable_net [pin_net $enable_flop Q]
set write_data_net [pin_net [register_inst u_core_access.acc_wdata\[3\]] Q]
set read_flop [register_inst u_core_regs.acc_rdata\[5\]]
set read_point [centre $read_flop]
set restart_net [nearest_net [found_net restart inverted] $read_point]
set status_select [nearest_net [found_net status_select true] $read_point]

# Find the CONTROL write strobe
# The pulse flops of CONTROL bits 0 and 2 take the write of CONTROL from one shared gate input.
set shared {}
foreach register {u_core_regs.flush_request u_core_regs.misaligned_clear} {
  set gate [driver_of [pin_net [register_inst $register] D]]
  set inputs {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend shared $inputs
}
set common {}
foreach name [lindex $shared 0] {
  if {$name in [lindex $shared 1]} {
    lappend common $name
  }
}
if {[llength $common] != 1} {
  error "eco: the CONTROL pulse gates share [llength $common] inputs, not one"
}
set control_write_n [$block findNet [lindex $common 0]]

# Find the hold loop of the read data flop
# acc_rdata[5] takes the read value while acc_valid is 1 and holds otherwise, through an o21ai whose A2 is
# acc_valid inverted and whose B1 is a nand2 of that and the flop's own Q. The flag's term goes in at B1,
# so that the read value's net and the flop's Q, which runs on met4, keep their loads.
set read_d_net [pin_net $read_flop D]
set read_gate [driver_of $read_d_net]
if {![string match *o21ai* [[$read_gate getMaster] getName]]} {
  error "eco: acc_rdata\[5\] is driven by a [[$read_gate getMaster] getName], not by an o21ai"
}
set valid_n [pin_net $read_gate A2]
set hold_net [pin_net $read_gate B1]
set hold_gate [driver_of $hold_net]
set hold_inputs [list [[pin_net $hold_gate A] getName] [[pin_net $hold_gate B] getName]]
if {[[pin_net $read_flop Q] getName] ni $hold_inputs || [$valid_n getName] ni $hold_inputs} {
  error "eco: the hold gate of acc_rdata\[5\] does not read the flop and the select"
}

# Find the display port nets
# disp_valid is taken ahead of its output buffer and disp_ready behind its input buffer.
set valid_net [pin_net [driver_of [[$block findBTerm disp_valid] getNet]] A]
set ready_net NULL
foreach iterm [[[$block findBTerm disp_ready] getNet] getITerms] {
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal]} {
      set ready_net [$output getNet]
    }
  }
}
if {$ready_net eq "NULL"} {
  error "eco: disp_ready has no input buffer"
}

foreach {label net} [list enable $enable_net "restart inverted" $restart_net "STATUS select" $status_select \
    "CONTROL write inverted" $control_write_n "acc_wdata\[3\]" $write_data_net "acc_valid inverted" $valid_n \
    "acc_rdata\[5\] hold" $hold_net disp_valid $valid_net disp_ready $ready_net] {
  puts [format "eco: %-24s %-44s layers %s" $label [$net getName] [join [lsort [wire_layers $net]] " "]]
}

# Read the spare clusters
# Every cluster cell is named spare_CLUSTER_CELL_COPY, and the cluster's centre is the mean of its cells.
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[a-z]+_\d+)_(\w+)_(\d+)$} [$inst getName] -> cluster cell copy]} {
    dict lappend clusters $cluster $inst
  }
}
proc cluster_centre {cluster} {
  set x 0
  set y 0
  set cells [dict get $::clusters $cluster]
  foreach inst $cells {
    lassign [centre $inst] cell_x cell_y
    incr x $cell_x
    incr y $cell_y
  }
  return [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}
puts "eco: [dict size $clusters] spare clusters"

# Find the spares whose output pins are shut in
# Release 2.0 routed over the spares' open outputs, which no net needed to reach. A pin is left open if some
# point of it lies 0.2 um or more from every met1 shape of another net, room for a contact and its landing.
# Spares whose outputs have no such point stay unused, since the router finds no way into them while the
# nets over them are held.
set clearance [expr {round(0.2 * $dbu)}]
set sample [expr {round(0.05 * $dbu)}]
set spare_pins {}
dict for {cluster cells} $clusters {
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend spare_pins [list [$iterm getBBox] [$inst getName]]
      }
    }
  }
}
set blockers [dict create]
odb::dbWireShapeItr shapes
odb::dbShape shape
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  set bounds [[$net getWire] getBBox]
  foreach entry $spare_pins {
    lassign $entry pin name
    if {[$bounds xMin] > [$pin xMax] + $clearance || [$bounds xMax] < [$pin xMin] - $clearance ||
        [$bounds yMin] > [$pin yMax] + $clearance || [$bounds yMax] < [$pin yMin] - $clearance} {
      continue
    }
    shapes begin [$net getWire]
    while {[shapes next shape]} {
      if {[shape isVia] || [[shape getTechLayer] getName] ne "met1"} {
        continue
      }
      dict lappend blockers $name [list [expr {[shape xMin] - $clearance}] [expr {[shape yMin] - $clearance}] \
        [expr {[shape xMax] + $clearance}] [expr {[shape yMax] + $clearance}]]
    }
  }
}
rename shapes ""
rename shape ""
foreach special [$block getNets] {
  if {![$special isSpecial]} {
    continue
  }
  foreach swire [$special getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] eq "NULL" || [[$sbox getTechLayer] getName] ne "met1"} {
        continue
      }
      foreach entry $spare_pins {
        lassign $entry pin name
        if {[$sbox yMin] <= [$pin yMax] && [$sbox yMax] >= [$pin yMin] && [$sbox xMin] <= [$pin xMax] &&
            [$sbox xMax] >= [$pin xMin]} {
          dict lappend blockers $name [list [expr {[$sbox xMin] - $clearance}] [expr {[$sbox yMin] - $clearance}] \
            [expr {[$sbox xMax] + $clearance}] [expr {[$sbox yMax] + $clearance}]]
        }
      }
    }
  }
}
set covered [dict create]
foreach entry $spare_pins {
  lassign $entry pin name
  if {![dict exists $blockers $name]} {
    continue
  }
  set open 0
  for {set x [$pin xMin]} {!$open && $x <= [$pin xMax]} {incr x $sample} {
    for {set y [$pin yMin]} {!$open && $y <= [$pin yMax]} {incr y $sample} {
      set free 1
      foreach box [dict get $blockers $name] {
        lassign $box x_low y_low x_high y_high
        if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
          set free 0
          break
        }
      }
      set open $free
    }
  }
  if {!$open} {
    dict set covered $name 1
  }
}
puts "eco: [dict size $covered] spares have an output shut in by met1 and stay unused"

set used [dict create]

# Note the nets whose wires change
set touched [dict create]
# An existing net that changes must have no wire on the held layers, since the router lays it anew.
proc touch {net} {
  if {![dict exists $::touched [$net getName]] && ![within_eco_layers $net]} {
    error "eco: [$net getName] would change but has wires on [join [wire_layers $net] { }]"
  }
  dict set ::touched [$net getName] $net
}

# Wire a pin of a spare cell
# The spare's input leaves its cluster's tie net, whose wire is routed again.
# Spares and their tie nets are dont_touch, which is lifted while they are wired and set again after.
set lifted [dict create]
proc lift {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    dict set ::lifted $object 1
  }
}

proc wire_pin {inst pin net} {
  lift $inst
  lift $net
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lift $old
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  lappend ::wired_pins $iterm
}
set wired_pins {}

set net_count 0
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] eco_underrun_$name]
  touch $net
  incr ::net_count
  return $net
}

# Start the incremental global route
set_routing_layers -signal met1-met3 -clock met1-met3
global_route -start_incremental

# Core domain registers
# The core registers, the display address generator and the display read buffer at the port run on clk_core
# and the core domain's synchronized reset.
proc core_register {inst} {
  set name [string map {\\ ""} [$inst getName]]
  return [expr {[string match u_core_regs.* $name] || [string match u_read_bufs.u_disp.* $name] ||
    [string match u_display.* $name]}]
}

# Place the flag's logic
# disp_ready has 6.0 ns of its period left at the port, and the CONTROL write strobe comes out of the access
# logic by the core registers 10.7 ns after the clock. Neither can cross the block and still reach the flag
# flop in time, so the flop stands between them, by the display address generator's frame register, among
# clk_core sinks, and the watch and the armed flop stand at the display port. Each gate takes the nearest free spare of its kind to the nets that it reads, so that no
# driver of release 2.0 gets a long wire.
set port_point [centre [driver_of $ready_net]]
# The strobe's driver is small, so its gates go by the middle of its loads, where the least wire is added
set strobe_x 0
set strobe_y 0
foreach iterm [$control_write_n getITerms] {
  lassign [centre [$iterm getInst]] x y
  incr strobe_x $x
  incr strobe_y $y
}
set strobe_pins [llength [$control_write_n getITerms]]
set strobe_point [list [expr {$strobe_x / $strobe_pins}] [expr {$strobe_y / $strobe_pins}]]
set restart_point [centre [driver_of $restart_net]]
set enable_point [list [expr {([lindex [centre $enable_flop] 0] + [lindex $restart_point 0]) / 2}] \
  [expr {([lindex [centre $enable_flop] 1] + [lindex $restart_point 1]) / 2}]]
set middle_point [centre [register_inst u_display.frame_request]]
set wanted [list \
  idle_or_transfer_n a21oi $port_point armed_next nor2 $port_point armed_mux mux2 $port_point \
  enabled_east_n inv $port_point \
  armed_flop dfrtp $port_point ready_armed_n nand2 $port_point starved nor2 $port_point \
  seen_n nand2 $middle_point flag_next nand2 $middle_point flag_mux mux2 $middle_point \
  flag_flop dfrtp $middle_point \
  held inv [centre $hold_gate] read_hold_n nor2 [centre $read_gate] \
  read_hit nor2 [centre [driver_of $valid_n]] read_select_n nand2 [centre [driver_of $status_select]] \
  write_data_n inv [centre [driver_of $write_data_net]] clear nor2 $strobe_point clear_n inv $strobe_point \
  kept_n nand2 $middle_point \
  enabled_n nand2 [centre $enable_flop] enabled inv [centre $enable_flop]]
set cells [dict create]
foreach {name kind anchor} $wanted {
  set best {}
  dict for {cluster members} $clusters {
    set gap [distance [cluster_centre $cluster] $anchor]
    if {$best ne {} && $gap >= [lindex $best 0]} {
      continue
    }
    foreach inst $members {
      if {![dict exists $used [$inst getName]] && ![dict exists $covered [$inst getName]] &&
          [string match "*_${kind}_*" [$inst getName]]} {
        set best [list $gap $inst $cluster]
        break
      }
    }
  }
  if {$best eq {}} {
    error "eco: no free spare $kind for $name"
  }
  lassign $best gap inst cluster
  dict set used [$inst getName] $cluster
  dict set cells $name $inst
}

# Repeat the far signals toward the logic
# A buf_4 stands in a free cluster every 800 um at most along the way, so that no wire goes beyond the
# slew limit at the slow corner. Where a cluster has no free buf_4, its two inverters in series serve, with
# 500 um to the next stage.
set repeat_step [expr {800 * $dbu}]
set pair_step [expr {500 * $dbu}]
# The first stage stands within 100 um of the driver where one is free, else within 300 or 450 um, since
# release 2.0 sized its drivers for their own loads and the spares' gates drive little. Every later stage
# must bring the signal at least 100 um nearer.
set first_steps [list [expr {100 * $dbu}] [expr {300 * $dbu}] [expr {450 * $dbu}]]
set progress [expr {100 * $dbu}]
proc repeat_net {label net target} {
  global repeat_step pair_step progress
  set driver [driver_of $net]
  set point [centre $driver]
  set index 0
  set first_steps $::first_steps
  set step [lindex $first_steps 0]
  while {[distance $point $target] > $step} {
    set best {}
    dict for {cluster cells} $::clusters {
      set spot [cluster_centre $cluster]
      if {[distance $point $spot] > $step} {
        continue
      }
      set buffer {}
      set inverters {}
      foreach inst $cells {
        if {[dict exists $::used [$inst getName]] || [dict exists $::covered [$inst getName]]} {
          continue
        }
        if {[string match *_buf_4_* [$inst getName]]} {
          set buffer $inst
        } elseif {[string match *_inv_2_* [$inst getName]]} {
          lappend inverters $inst
        }
      }
      if {$buffer ne {}} {
        set stage [list $buffer]
        set reach $repeat_step
      } elseif {[llength $inverters] >= 2} {
        set stage [lrange $inverters 0 1]
        set reach $pair_step
      } else {
        continue
      }
      set left [distance $spot $target]
      if {$best eq {} || $left < [lindex $best 0]} {
        set best [list $left $stage $cluster $reach]
      }
    }
    set needed [expr {[distance $point $target] - ($index ? $progress : 0)}]
    if {($best eq {} || [lindex $best 0] >= $needed) && $index == 0 && [llength $first_steps] > 1} {
      set first_steps [lrange $first_steps 1 end]
      set step [lindex $first_steps 0]
      continue
    }
    if {$best eq {} || [lindex $best 0] >= $needed} {
      error "eco: no free buf_4 or inverter pair within [um $step] um on the way of $label"
    }
    lassign $best left stage cluster reach
    foreach inst $stage {
      dict set ::used [$inst getName] $cluster
    }
    set output [new_net ${label}_$index]
    if {[llength $stage] == 1} {
      wire_pin [lindex $stage 0] A $net
      wire_pin [lindex $stage 0] X $output
    } else {
      set inverted [new_net ${label}_${index}_n]
      wire_pin [lindex $stage 0] A $net
      wire_pin [lindex $stage 0] Y $inverted
      wire_pin [lindex $stage 1] A $inverted
      wire_pin [lindex $stage 1] Y $output
    }
    puts "eco: $label repeated by [join [lmap inst $stage {$inst getName}] { and }],\
      [um [distance $point [cluster_centre $cluster]]] um from the last driver"
    set net $output
    set point [cluster_centre $cluster]
    set step $reach
    incr index
  }
  return $net
}

# Find the clock, reset and scan enable of the two flops
# The clock is the leaf of the ungated core tree with a sink nearest the flop, the reset is that of the
# core domain registers, and the scan enable is that of the chain link that the flops join.
proc ungated {net} {
  for {set level 0} {$level < 40} {incr level} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 1
    }
    set master [[$driver getMaster] getName]
    if {[string match *dlclkp* $master]} {
      return 0
    }
    if {![regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s\d+)_\d+$} $master]} {
      return 1
    }
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return 1
    }
    set net $input
  }
  error "eco: the clock tree above [$net getName] is deeper than 40 cells"
}
# A leaf drives sinks alone, so that a new sink there has the arrival of its neighbours.
proc leaf {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] &&
        [regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s\d+)_\d+$} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}
set clocks {}
set resets {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [[$clock getNet] getName] ni $clocks &&
      [string match *clock_core_tap* [[$clock getNet] getName]]} {
    if {[ungated [$clock getNet]] && [leaf [$clock getNet]]} {
      lappend clocks [[$clock getNet] getName]
    }
  }
  if {![core_register $inst]} {
    continue
  }
  set reset [$inst findITerm RESET_B]
  if {$reset ne "NULL" && [$reset getNet] ne "NULL" && [[$reset getNet] getName] ni $resets} {
    lappend resets [[$reset getNet] getName]
  }
}

# Take the clock net with a sink nearest the flop, so that the flop adds little wire to the leaf
proc nearest_sink_net {nets point} {
  set best {}
  foreach net $nets {
    if {![within_eco_layers $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set gap [distance [centre [$iterm getInst]] $point]
      if {$best eq {} || $gap < [lindex $best 0]} {
        set best [list $gap $net]
      }
    }
  }
  if {$best eq {}} {
    error "eco: no clock leaf stays on $::eco_layers"
  }
  puts "eco: nearest clock sink [um [lindex $best 0]] um away"
  return [lindex $best 1]
}
proc nets_named {names} {
  set nets {}
  foreach name $names {
    lappend nets [[ord::get_db_block] findNet $name]
  }
  return $nets
}

# Find the chain links that the flops may cut
# Each flop joins a chain at the core domain register nearest it whose scan input comes straight from
# another flop's output, on the ECO's layers, so that no scan wire crosses the block.
set links {}
foreach inst [$block getInsts] {
  if {![core_register $inst] || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set scan_net [[$inst findITerm SCD] getNet]
  set source [driver_of $scan_net]
  if {$source eq "NULL" || [$source findITerm Q] eq "NULL" || [[$source findITerm Q] getNet] ne $scan_net} {
    continue
  }
  if {[within_eco_layers $scan_net]} {
    lappend links [list $inst $scan_net]
  }
}
if {![llength $links]} {
  error "eco: no core register takes its scan input straight from a flop"
}

# Scan enable nets of core registers
# Every such net carries scan_en, so each mux takes the nearest one that stays on the ECO's layers.
set scan_enables {}
foreach inst [$block getInsts] {
  if {[core_register $inst] && [$inst findITerm SCD] ne "NULL"} {
    set net [[$inst findITerm SCE] getNet]
    if {$net ne "NULL" && $net ni $scan_enables} {
      lappend scan_enables $net
    }
  }
}

# Wire the clear, west, and bring it toward the flag first, since it leaves the least time
# clear_n = ~(write of CONTROL & bit 3), where the strobe's net is inverted
set write_data_n [new_net write_data_n]
wire_pin [dict get $cells write_data_n] A $write_data_net
wire_pin [dict get $cells write_data_n] Y $write_data_n
set clear [new_net clear]
wire_pin [dict get $cells clear] A $control_write_n
wire_pin [dict get $cells clear] B $write_data_n
wire_pin [dict get $cells clear] Y $clear
set clear_n [new_net clear_n]
wire_pin [dict get $cells clear_n] A $clear
wire_pin [dict get $cells clear_n] Y $clear_n
set clear_near [repeat_net clear_n $clear_n [centre [dict get $cells kept_n]]]

# Wire the enable and restart term, west
# enabled_n = ~(enable & ~restart)
set restart_near [repeat_net restart_n $restart_net [centre [dict get $cells enabled_n]]]
set enabled_n [new_net enabled_n]
wire_pin [dict get $cells enabled_n] A $enable_net
wire_pin [dict get $cells enabled_n] B $restart_near
wire_pin [dict get $cells enabled_n] Y $enabled_n
set enabled [new_net enabled]
wire_pin [dict get $cells enabled] A $enabled_n
wire_pin [dict get $cells enabled] Y $enabled

# Bring the port signals to the watch
set ready_near [repeat_net disp_ready $ready_net [centre [dict get $cells idle_or_transfer_n]]]
set valid_near [repeat_net disp_valid $valid_net [centre [dict get $cells idle_or_transfer_n]]]

# Wire the starved request, east
# starved = armed & disp_ready & ~disp_valid
set armed [new_net armed]
set armed_d [new_net armed_d]
wire_pin [dict get $cells armed_flop] Q $armed
wire_pin [dict get $cells armed_flop] D $armed_d
set ready_armed_n [new_net ready_armed_n]
wire_pin [dict get $cells ready_armed_n] A $armed
wire_pin [dict get $cells ready_armed_n] B $ready_near
wire_pin [dict get $cells ready_armed_n] Y $ready_armed_n
set starved [new_net starved]
wire_pin [dict get $cells starved] A $ready_armed_n
wire_pin [dict get $cells starved] B $valid_near
wire_pin [dict get $cells starved] Y $starved

# Bring the flag to the read of STATUS, west
set flag [new_net flag]
wire_pin [dict get $cells flag_flop] Q $flag
set flag_near [repeat_net flag $flag [centre [dict get $cells read_select_n]]]

# Bring the late terms halfway, ahead of the enable term, which has time to spare
# The enable term then runs on east by way of the flag's gates.
set starved_near [repeat_net starved $starved [centre [dict get $cells seen_n]]]
set enabled_middle [repeat_net enabled $enabled [centre [dict get $cells seen_n]]]
set enabled_east [repeat_net enabled_east $enabled_middle [centre [dict get $cells enabled_east_n]]]
set enabled_near [new_net enabled_east_n]
wire_pin [dict get $cells enabled_east_n] A $enabled_east
wire_pin [dict get $cells enabled_east_n] Y $enabled_near

# Wire the watch, east
# armed_next = enable & ~restart & (armed | disp_valid & disp_ready)
set idle_n [new_net idle_or_transfer_n]
wire_pin [dict get $cells idle_or_transfer_n] A1 $valid_near
wire_pin [dict get $cells idle_or_transfer_n] A2 $ready_near
wire_pin [dict get $cells idle_or_transfer_n] B1 $armed
wire_pin [dict get $cells idle_or_transfer_n] Y $idle_n
set armed_next [new_net armed_next]
wire_pin [dict get $cells armed_next] A $enabled_near
wire_pin [dict get $cells armed_next] B $idle_n
wire_pin [dict get $cells armed_next] Y $armed_next

# Wire the flag, halfway
# flag_next = enable & ~restart & starved | flag & clear_n
set kept_n [new_net kept_n]
wire_pin [dict get $cells kept_n] A $flag
wire_pin [dict get $cells kept_n] B $clear_near
wire_pin [dict get $cells kept_n] Y $kept_n
set flag_d [new_net flag_d]
wire_pin [dict get $cells flag_flop] D $flag_d
set seen_n [new_net seen_n]
wire_pin [dict get $cells seen_n] A $starved_near
wire_pin [dict get $cells seen_n] B $enabled_middle
wire_pin [dict get $cells seen_n] Y $seen_n
set flag_next [new_net flag_next]
wire_pin [dict get $cells flag_next] A $seen_n
wire_pin [dict get $cells flag_next] B $kept_n
wire_pin [dict get $cells flag_next] Y $flag_next

# Wire the read of STATUS bit 5, west
# The hold input of the read data flop's o21ai becomes ~(~acc_valid & Q | acc_valid & STATUS select & flag),
# so that a valid read of STATUS with the flag set loads 1.
set read_select_n [new_net read_select_n]
wire_pin [dict get $cells read_select_n] A $status_select
wire_pin [dict get $cells read_select_n] B $flag_near
wire_pin [dict get $cells read_select_n] Y $read_select_n
set read_hit [new_net read_hit]
wire_pin [dict get $cells read_hit] A $valid_n
wire_pin [dict get $cells read_hit] B $read_select_n
wire_pin [dict get $cells read_hit] Y $read_hit
set held [new_net held]
wire_pin [dict get $cells held] A $hold_net
wire_pin [dict get $cells held] Y $held
set read_hold_n [new_net read_hold_n]
wire_pin [dict get $cells read_hold_n] A $held
wire_pin [dict get $cells read_hold_n] B $read_hit
wire_pin [dict get $cells read_hold_n] Y $read_hold_n
wire_pin $read_gate B1 $read_hold_n

# Wire the scan muxes, clocks and resets
# Each flop takes the nearest ungated clock leaf and core reset net, and in shift it stands in its own
# chain link ahead of the register that the cut link fed. A register on the flop's own clock leaf is
# taken first, so that the new scan path from the flop has no skew to cover in hold.
foreach {flop mux next} [list armed_flop armed_mux $armed_next flag_flop flag_mux $flag_next] {
  set point [centre [dict get $cells $flop]]
  set clock_net [nearest_sink_net [nets_named $clocks] $point]
  set reset_net [nearest_net [nets_named $resets] $point]
  set link {}
  foreach entry $links {
    set gap [distance [centre [lindex $entry 0]] $point]
    if {[[[lindex $entry 0] findITerm CLK] getNet] ne $clock_net} {
      incr gap [expr {100000 * $::dbu}]
    }
    if {$link eq {} || $gap < [lindex $link 0]} {
      set link [list $gap {*}$entry]
    }
  }
  lassign $link gap chain_next chain_net
  set links [lsearch -all -inline -not -exact $links [list $chain_next $chain_net]]
  set scan_enable_net [nearest_net $scan_enables $point]
  set output [pin_net [dict get $cells $flop] Q]
  puts "eco: [[dict get $cells $flop] getName] on clock leaf [$clock_net getName] and reset [$reset_net getName]"
  puts "eco: [[dict get $cells $flop] getName] cuts the chain ahead of [$chain_next getName] on [$chain_net getName]"
  puts "eco: [[dict get $cells $mux] getName] takes scan enable [$scan_enable_net getName]"
  wire_pin [dict get $cells $mux] A0 $next
  wire_pin [dict get $cells $mux] A1 $chain_net
  wire_pin [dict get $cells $mux] S $scan_enable_net
  wire_pin [dict get $cells $mux] X [pin_net [dict get $cells $flop] D]
  wire_pin [dict get $cells $flop] CLK $clock_net
  wire_pin [dict get $cells $flop] RESET_B $reset_net
  wire_pin $chain_next SCD $output
}
puts "eco: [llength $clocks] ungated clk_core leaves to choose from"

# Keep the wired spares and tie nets from repair
dict for {object flag} $lifted {
  $object setDoNotTouch 1
}

# Report the mapping
puts "eco: spare cells in use"
dict for {name inst} $cells {
  puts [format "eco:   %-22s %-28s %s" $name [$inst getName] [[$inst getMaster] getName]]
}
set report [open $::env(RESULTS_DIR)/spares_used.txt w]
puts $report "# Spare cells used by eco/underrun.tcl: cell, cluster"
dict for {name cluster} $used {
  puts $report "$name $cluster"
}
close $report
puts "eco: [dict size $used] spare cells used, $net_count new nets"

# Route the changed nets again
set rerouted {}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
puts "eco: [llength $rerouted] nets to route"
global_route -end_incremental

# Note the output pins of the wired spares, with room for a via beside each
# Release 2.0 routed over the spares' open outputs, which no net needed to reach until now.
set pin_halo [expr {round(0.2 * $dbu)}]
set pin_boxes {}
foreach iterm $wired_pins {
  if {![string match spare_* [[$iterm getInst] getName]] || ![$iterm isOutputSignal]} {
    continue
  }
  set box [$iterm getBBox]
  set pin [odb::Rect]
  $pin init [expr {[$box xMin] - $pin_halo}] [expr {[$box yMin] - $pin_halo}] \
    [expr {[$box xMax] + $pin_halo}] [expr {[$box yMax] + $pin_halo}]
  lappend pin_boxes $pin
}

# List a net's wire shapes, by layer
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  odb::dbWireShapeItr list_iterator
  odb::dbShape list_shape
  set listed {}
  list_iterator begin $wire
  while {[list_iterator next list_shape]} {
    if {[list_shape isVia]} {
      set via [expr {[list_shape getTechVia] ne "NULL" ? [list_shape getTechVia] : [list_shape getVia]}]
      set cut ""
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
          set cut [[$box getTechLayer] getName]
        }
      }
      lappend listed [list $cut [$via getName] {*}[list_shape getViaXY]]
    } else {
      lappend listed [list [[list_shape getTechLayer] getName] [list_shape xMin] [list_shape yMin] [list_shape xMax] [list_shape yMax]]
    }
  }
  rename list_iterator ""
  rename list_shape ""
  return [lsort $listed]
}

# Hold every other net
# The detailed router rips up and reroutes neighbours to clear its own violations. Each routed net outside
# the ECO is made special while the router runs, with its shapes copied as special wires, so that the
# router takes it as fixed. Its own wires stay in place, and the copies are taken off after routing. A net
# on met1 to met3 whose met1 or met2 wire covers a wired spare output is left free, so that the router can
# move it aside from the pin.
proc hold_nets {touched pins} {
  odb::dbWireShapeItr shapes
  odb::dbShape shape
  set held {}
  set freed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }

    # Leave free a net whose met1 or met2 wire covers a wired pin
    set crossing 0
    set near {}
    set bounds [[$net getWire] getBBox]
    foreach pin $pins {
      if {[$bounds overlaps $pin]} {
        lappend near $pin
      }
    }
    if {![llength $near]} {
      set crossing -1
    }
    shapes begin [$net getWire]
    while {!$crossing && [shapes next shape]} {
      if {[shape isVia] || [[shape getTechLayer] getName] ni {met1 met2}} {
        continue
      }
      foreach pin $near {
        if {[[shape getBox] overlaps $pin]} {
          set crossing 1
          break
        }
      }
    }
    if {$crossing == 1 && [within_eco_layers $net]} {
      lappend freed $net
      continue
    }

    set special [odb::dbSWire_create $net ROUTED]
    shapes begin [$net getWire]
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
  puts "eco: [llength $held] nets held, [llength $freed] over wired pins left free"
  foreach net $freed {
    puts "eco:   free [$net getName] on [join [lsort [wire_layers $net]] { }]"
    dict set ::freed [$net getName] [wire_shapes $net]
  }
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

set freed [dict create]
set held [hold_nets $touched $pin_boxes]
# Cure antennas in metal alone
# A diode would add a cell, so the router's options for a cure without cells come from the hook.
set cell_count [llength [$block getInsts]]
set eco_route_options {}
run_hook eco_route
detailed_route -output_drc $::env(RESULTS_DIR)/eco_route.drc \
  -bottom_routing_layer met1 -top_routing_layer met3 -verbose 1 {*}$eco_route_options
release_nets $held
if {[llength [$block getInsts]] != $cell_count} {
  error "eco: the router left [expr {[llength [$block getInsts]] - $cell_count}] cells more than it found"
}

# Count the free nets that the router changed
# A changed free net must keep its wires on the held layers as they were.
set held_layers {met4 via3 met5 via4}
dict for {name before} $freed {
  set net [$block findNet $name]
  set after [wire_shapes $net]
  if {$after eq $before} {
    continue
  }
  set kept_before [lsearch -all -inline -regexp $before "^([join $held_layers |]) "]
  set kept_after [lsearch -all -inline -regexp $after "^([join $held_layers |]) "]
  if {$kept_before ne $kept_after} {
    error "eco: the router changed the wires of $name on the held layers"
  }
  puts "eco: free net $name routed again"
  dict set touched $name $net
}

# Check that the new wires stay on the ECO's layers
set off_layers 0
dict for {name net} $touched {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    puts "eco: $name was left unrouted"
    incr off_layers
  } elseif {![dict exists $freed $name] && ![within_eco_layers $net]} {
    puts "eco: $name has wires on [join [wire_layers $net] { }]"
    incr off_layers
  }
}
if {$off_layers} {
  error "eco: $off_layers rerouted nets leave $eco_layers or have no wire"
}
set listing [open $::env(RESULTS_DIR)/rerouted_nets.txt w]
puts $listing [join [lsort [dict keys $touched]] \n]
close $listing
puts "eco: [dict size $touched] nets routed again, listed in $::env(RESULTS_DIR)/rerouted_nets.txt"

# Take out the metal fill next to the new wires
# Fill is not seen by the router, so every fill shape on the ECO's layers within 1 um of a rerouted
# wire is removed. Fill on the held layers stays as it is.
set margin [expr {1 * $dbu}]
set bin [expr {50 * $dbu}]
set near [dict create]
odb::dbWireShapeItr shapes
odb::dbShape shape
dict for {name net} $touched {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  shapes begin [$net getWire]
  while {[shapes next shape]} {
    if {[shape isVia]} {
      continue
    }
    set layer [[shape getTechLayer] getName]
    set box [list [expr {[shape xMin] - $margin}] [expr {[shape yMin] - $margin}] \
      [expr {[shape xMax] + $margin}] [expr {[shape yMax] + $margin}]]
    for {set x [expr {[lindex $box 0] / $bin}]} {$x <= [lindex $box 2] / $bin} {incr x} {
      for {set y [expr {[lindex $box 1] / $bin}]} {$y <= [lindex $box 3] / $bin} {incr y} {
        dict lappend near $layer,$x,$y $box
      }
    }
  }
}
rename shapes ""
rename shape ""
set removed 0
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if {$layer ni $eco_layers} {
    continue
  }
  set box [$fill getRect]
  set key $layer,[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]
  set hit 0
  foreach corner_x [list [$box xMin] [$box xMax]] {
    foreach corner_y [list [$box yMin] [$box yMax]] {
      set key $layer,[expr {$corner_x / $bin}],[expr {$corner_y / $bin}]
      if {![dict exists $near $key]} {
        continue
      }
      foreach wire [dict get $near $key] {
        lassign $wire x_low y_low x_high y_high
        if {[$box xMin] < $x_high && $x_low < [$box xMax] && [$box yMin] < $y_high && $y_low < [$box yMax]} {
          set hit 1
          break
        }
      }
    }
  }
  if {$hit} {
    odb::dbFill_destroy $fill
    incr removed
  }
}
puts "eco: $removed metal fill shapes next to the new wires taken out"

save_stage eco
puts "eco done"
