# Clock tree synthesis

source flow/setup.tcl
read_libraries

# Read the placed design as DEF
# The DEF is read on the run-time SRAM views, which give their inputs an antenna gate area,
# so that every later stage sees and repairs the nets into them.
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set bare_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && ![$mterm hasDefaultAntennaModel]} {
      incr bare_inputs
    }
  }
}
if {$bare_inputs} {
  error "the SRAM views give $bare_inputs input pins no antenna gate area"
}

# Keep the spare cells and their tie nets from repair
# The DEF carries no dont_touch.
set spare_cells 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_cells
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_net [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "$spare_cells spare cells kept from repair"

# Connect supplies of the cells that this stage adds
add_global_connection -net $POWER_NET -pin_pattern {^VPWR$} -power
add_global_connection -net $POWER_NET -pin_pattern {^VPB$}
add_global_connection -net $POWER_NET -pin_pattern {^vccd1$}
add_global_connection -net $GROUND_NET -pin_pattern {^VGND$} -ground
add_global_connection -net $GROUND_NET -pin_pattern {^VNB$}
add_global_connection -net $GROUND_NET -pin_pattern {^vssd1$}

set_mode func
read_constraints func
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock met3-$MAX_ROUTING_LAYER
run_hook cts

# Spread the crowded rows
# Every cell keeps a free site on each side from here on, which clears the spots where global routing
# overflowed by a track or two. Tie cells need that padding anyway, because some neighbours break a well rule.
set_placement_padding -global -left 1 -right 1

# Place the clock controllers beside their clock pins
set controllers {
  u_core_clock.* clk_core
  u_mem_clock.*  clk_mem
  u_ring_clock.* clk_ring
}
set controller_reach 40.0
set core [$block getCoreArea]
set core_bottom [$core yMin]
foreach {pattern port} $controllers {
  set pin_box [[$block findBTerm $port] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set moved 0
  set cells 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    incr cells
    lassign [$inst getLocation] x y
    if {abs($x - $pin_x) > $controller_reach * $micron || $y - $core_bottom > $controller_reach * $micron} {
      $inst setLocation $pin_x $core_bottom
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  if {$cells == 0} {
    error "no controller cells match $pattern"
  }

  # Bring the controller's own gates along
  # The gates between the controller's registers carry no module name after flat synthesis, and global
  # placement left them up to 1.6 mm from the registers, so that the capture counter's paths crossed the
  # strip twice. Each gate whose loads all lie in the controller moves with it, unless a port feeds it.
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      dict set members [$inst getName] 1
    }
  }
  set gates 0
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [$block getInsts] {
      if {[dict exists $members [$inst getName]] || [$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      set loads 0
      set own 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        if {![$iterm isOutputSignal]} {
          if {[llength [$net getBTerms]]} {
            set own 0
          }
          continue
        }
        foreach load [$net getITerms] {
          if {$load ne $iterm} {
            incr loads
            if {![dict exists $members [[$load getInst] getName]]} {
              set own 0
            }
          }
        }
      }
      if {$own && $loads} {
        dict set members [$inst getName] 1
        $inst setLocation $pin_x $core_bottom
        $inst setPlacementStatus PLACED
        incr gates
        set grown 1
      }
    }
  }
  puts "controller $pattern: $cells cells, $moved moved to $port, $gates gates of its own brought along"
}
detailed_placement

# Report how far each controller lies from its pin
foreach {pattern port} $controllers {
  set pin_box [[$block findBTerm $port] getBBox]
  set farthest 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      set distance [expr {abs([$box xMin] - [$pin_box xMin]) + [$box yMin] - [$pin_box yMin]}]
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  puts [format "controller %-16s within %.1f um of %s" $pattern [expr {$farthest / double($micron)}] $port]
}

# Find the roots of the fast domains' trees
proc output_net {instance} {
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL"} {
    error "no instance $instance"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "$instance drives no net"
}
set core_root [output_net u_core_clock.u_merge.u_cell]
set mem_root [output_net u_mem_clock.u_merge.u_cell]
set ring_root [output_net u_ring_clock.u_cell]

# Find the central channel and the two strips
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set die_middle [expr {[[$block getDieArea] xMax] / 2}]
set trunk_x ""
set row_bottom [$core yMax]
set row_top [$core yMin]
set previous ""
foreach entry [lsort -integer -index 0 $macros] {
  set box [[lindex $entry 1] getBBox]
  set row_bottom [expr {min($row_bottom, [$box yMin])}]
  set row_top [expr {max($row_top, [$box yMax])}]
  if {$previous ne "" && [$previous xMax] <= $die_middle && $die_middle <= [$box xMin]} {
    set trunk_x [expr {([$previous xMax] + [$box xMin]) / 2}]
    puts [format "trunk channel %.1f to %.1f um" [expr {[$previous xMax] / double($micron)}] [expr {[$box xMin] / double($micron)}]]
  }
  set previous $box
}
if {$trunk_x eq ""} {
  error "no channel between macros holds the die's centre line"
}
set row_middle [expr {($row_bottom + $row_top) / 2}]
set strip_bounds [dict create south [list [$core yMin] $row_bottom] north [list $row_top [$core yMax]]]
set spine_y [dict create \
  south [expr {([$core yMin] + $row_bottom) / 2}] \
  north [expr {($row_top + [$core yMax]) / 2}]]

# Add a clock buffer and the net that it drives
# The net is named after the buffer with a suffix, because a parasitics file cannot tell
# a net from an instance of the same name.
proc add_buffer {cell name net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $output
}

# Buffer the heavier gated words
# A register clock gate drives its group directly while the load stays under gate_load, where a sdlclkp_4
# gives about 100 ps of slew at the typical corner, which leaves room for the routed wire under the 150 ps
# that sign-off allows at register clock pins. A heavier group, at most 32 pins within 200 um, gets one
# clkbuf_16 at its centroid, named as a tap of its domain, and its gate hangs on the spine in place of a tap:
# below a tap the tree builder gave such groups two levels of small buffers, and the tap, the gate and its
# word then took 1.1 ns at ss, 0.4 ns more than a register tap and its tree.
estimate_parasitics -placement
set gate_load 0.025
set word_taps {}
set gates_alone 0
foreach {domain root} [list core $core_root memory $mem_root] {
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {[get_property [get_nets [$net getName]] capacitance] <= $gate_load} {
      incr gates_alone
      continue
    }
    set loads {}
    set x_sum 0
    set y_sum 0
    foreach load [$net getITerms] {
      if {![$load isOutputSignal]} {
        lassign [$load getAvgXY] found x y
        incr x_sum $x
        incr y_sum $y
        lappend loads $load
      }
    }
    set name clock_${domain}_tap_word_[llength $word_taps]
    set buffered [add_buffer sky130_fd_sc_hd__clkbuf_16 $name $net \
      [expr {$x_sum / [llength $loads]}] [expr {$y_sum / [llength $loads]}]]
    foreach load $loads {
      $load disconnect
      $load connect $buffered
    }
    lappend word_taps $name
  }
}
puts "register clock gates: [llength $word_taps] drive their group through a clkbuf_16 and hang on a spine,\
  $gates_alone drive it alone"

# Add a spine driver beside the trunk
# A spine whose farthest load lies beyond spine_reach gets a relay halfway there, since the far end of a wire
# across half the die is too slow at the slow corner. The spine drivers of a strip are staggered across its
# height, because all spines leave the trunk at one place and would crowd one row of gcells. The proc returns
# the net that the loads hang on and the nets that it added.
proc add_spine {spine strip side trunk_net farthest} {
  global trunk_cell trunk_x spine_y spine_count spine_pitch spine_reach micron
  dict incr spine_count $strip
  set rank [dict get $spine_count $strip]
  set offset [expr {($rank % 2 ? 1 : -1) * ($rank / 2) * $spine_pitch}]
  set y [expr {[dict get $spine_y $strip] + $offset}]
  set net [add_buffer $trunk_cell $spine $trunk_net $trunk_x $y]
  set nets [list [$net getName]]
  if {$farthest > $spine_reach} {
    set x [expr {$trunk_x + ($side eq "east" ? 1 : -1) * $farthest / 2}]
    set net [add_buffer $trunk_cell ${spine}_relay $net $x $y]
    lappend nets [$net getName]
    puts [format "spine %s reaches %.0f um: relay at x %.0f um" $spine [expr {$farthest / double($micron)}] [expr {$x / double($micron)}]]
  }
  return [list $net $nets]
}

# Build a fast domain's trunk, spines and taps
# Root buffers beside the controller drive the trunk through the central channel to spine drivers
# in both strips, and each spine runs along its strip to the taps. Each side of each strip is cut into
# squares of tap_span and those into taps of at most tap_size registers, so that the trees below the taps
# come out alike. The register clock gates of a square get taps of their own, of at most gate_tap_size gates,
# which drive them directly. On a register tap the tree builder made every register as late as the latest
# register behind a gate, and on a tap of its own it put two or three levels of padding in front of a
# handful of gates. The gates of buffered words hang on spines of their own, in place of taps.
# The macros' clock pins are held back, because the tree builder would give them a shorter tree of their own.
# The trunk, spine and relay buffers are buf_16, which at ss drives 0.3 pF some 85 ps sooner than
# clkbuf_16 with the same output slew; the far taps pass three of them.
set trunk_cell sky130_fd_sc_hd__buf_16
set tap_size 200
set gate_tap_size 24
set tap_span [expr {300 * $micron}]
set spine_taps 8
set gate_spine_size 12
set spine_reach [expr {1500 * $micron}]

# Spine stagger
set spine_count [dict create]
set spine_pitch [expr {10 * $micron}]

proc build_trunk {domain root} {
  global block micron trunk_cell trunk_x row_middle strip_bounds spine_y spine_count spine_pitch
  global tap_size gate_tap_size tap_span spine_taps spine_reach gate_spine_size
  set macro_pins {}
  set sides [dict create]
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins $iterm
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set strip [expr {$y > $row_middle ? "north" : "south"}]
    set side [expr {$x < $trunk_x ? "west" : "east"}]
    set kind registers
    if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
      set kind gates
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[string match clock_*_tap_word_* [[$load getInst] getName]]} {
          set kind spine
        }
      }
    }
    dict lappend sides "$strip $side" [list $x $y $iterm $kind]
  }
  foreach iterm $macro_pins {
    $iterm disconnect
  }

  # One root buffer for each strip, so that neither carries the other's spine drivers
  set driver_box [[[$root getFirstOutput] getInst] getBBox]
  set trunks [dict create]
  set trunk_nets {}
  foreach strip {south north} {
    set net [add_buffer $trunk_cell clock_${domain}_root_$strip $root [$driver_box xMax] [$driver_box yMin]]
    dict set trunks $strip $net
    lappend trunk_nets [$net getName]
  }
  set tap_nets {}
  set gate_tap_nets {}
  dict for {key entries} $sides {
    lassign $key strip side
    set bins [dict create]
    set on_spine {}
    foreach entry $entries {
      lassign $entry x y iterm kind
      if {$kind eq "spine"} {
        lappend on_spine $entry
        continue
      }
      dict lappend bins [list [expr {$x / $tap_span}] [expr {$y / $tap_span}] $kind] $entry
    }
    set groups {}
    dict for {bin members} $bins {
      set members [lsort -integer -index 0 $members]
      set limit [expr {[lindex $bin 2] eq "gates" ? $gate_tap_size : $tap_size}]
      set count [expr {([llength $members] + $limit - 1) / $limit}]
      set size [expr {([llength $members] + $count - 1) / $count}]
      for {set first 0} {$first < [llength $members]} {incr first $size} {
        set group [lrange $members $first [expr {$first + $size - 1}]]
        set sum 0
        foreach entry $group {
          incr sum [lindex $entry 0]
        }
        lappend groups [list [expr {abs($sum / [llength $group] - $trunk_x)}] $group]
      }
    }
    set groups [lsort -integer -index 0 $groups]
    set distances [lmap entry $groups {lindex $entry 0}]
    set groups [lmap entry $groups {lindex $entry 1}]

    # Share the taps out among spine drivers of at most spine_taps taps each, from the trunk outwards
    # A spine that reaches further than spine_reach gets a relay buffer halfway to its farthest tap,
    # since the far end of a wire across half the die is too slow at the slow corner.
    set spines [expr {([llength $groups] + $spine_taps - 1) / $spine_taps}]
    set reach [dict create]
    for {set part 0} {$part < [llength $groups]} {incr part} {
      set index [expr {$part * $spines / [llength $groups]}]
      dict set reach $index [lindex $distances $part]
    }
    set spine_nets [dict create]
    for {set part 0} {$part < [llength $groups]} {incr part} {
      set index [expr {$part * $spines / [llength $groups]}]
      set spine clock_${domain}_spine_${strip}_${side}_$index
      if {![dict exists $spine_nets $spine]} {
        lassign [add_spine $spine $strip $side [dict get $trunks $strip] [dict get $reach $index]] net nets
        lappend trunk_nets {*}$nets
        dict set spine_nets $spine $net
      }
      set group [lindex $groups $part]
      set sum 0
      set height 0
      foreach entry $group {
        incr sum [lindex $entry 0]
        incr height [lindex $entry 1]
      }
      set tap_x [expr {$sum / [llength $group]}]
      lassign [dict get $strip_bounds $strip] low high
      set tap_y [expr {min(max($height / [llength $group], $low), $high)}]
      set spine_net [dict get $spine_nets $spine]
      set tap [add_buffer $trunk_cell clock_${domain}_tap_${strip}_${side}_$part $spine_net $tap_x $tap_y]
      foreach entry $group {
        set iterm [lindex $entry 2]
        $iterm disconnect
        $iterm connect $tap
      }
      if {[lindex $group 0 3] eq "gates"} {
        lappend gate_tap_nets [$tap getName]
      } else {
        lappend tap_nets [$tap getName]
      }
      puts [format "tap %-34s %4d %-9s at x %4.0f um on %s" \
        [$tap getName] [llength $group] [lindex $group 0 3] [expr {$tap_x / double($micron)}] $spine]
    }

    # Give the gates of buffered words spines of their own, of at most gate_spine_size gates each
    # A gate takes the place of a tap there, and its word buffer that of the tree below the tap.
    set on_spine [lsort -integer -index 0 [lmap entry $on_spine {list [expr {abs([lindex $entry 0] - $trunk_x)}] [lindex $entry 2]}]]
    for {set first 0} {$first < [llength $on_spine]} {incr first $gate_spine_size} {
      set members [lrange $on_spine $first [expr {$first + $gate_spine_size - 1}]]
      set spine clock_${domain}_spine_${strip}_${side}_gates_[expr {$first / $gate_spine_size}]
      lassign [add_spine $spine $strip $side [dict get $trunks $strip] [lindex $members end 0]] net nets
      lappend trunk_nets {*}$nets
      foreach member $members {
        set iterm [lindex $member 1]
        $iterm disconnect
        $iterm connect $net
      }
      puts [format "spine %-34s %4d gates of buffered words up to %4.0f um from the trunk" \
        $spine [llength $members] [expr {[lindex $members end 0] / double($micron)}]]
    }
  }
  foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal] && ![string match clock_${domain}_root_* [[$iterm getInst] getName]]} {
      error "the $domain clock root still drives [[$iterm getInst] getName]"
    }
  }
  puts "$domain tree: [llength $tap_nets] register taps, [llength $gate_tap_nets] gate taps,\
    [llength $macro_pins] macro clock pins held back"
  return [list $trunk_nets $tap_nets $gate_tap_nets $macro_pins]
}

set trunk_nets {}
set tap_nets {}
set gate_tap_nets {}
set macro_pins {}
foreach {domain root} [list core $core_root memory $mem_root] {
  lassign [build_trunk $domain $root] trunk taps gate_taps pins
  lappend trunk_nets {*}$trunk
  lappend tap_nets {*}$taps
  lappend gate_tap_nets {*}$gate_taps
  foreach iterm $pins {
    lappend macro_pins [list $domain $iterm]
  }
}

# Buffer the controllers' own registers
# The clock gates and the ring mux stay alone on the clock pins, so that the trees do not pay for these registers.
# Sign-off holds register clock pins to 150 ps of slew at the typical corner, and a clkbuf_4 on the twelve
# registers of the memory controller gave 155 ps once routed. The other two stay small, since a larger input
# on scan_clk made the core tree 60 ps later in shift mode.
foreach {port master} {clk_core clkbuf_4 clk_mem clkbuf_8 scan_clk clkbuf_4} {
  set net [$block findNet $port]
  set registers {}
  foreach iterm [$net getITerms] {
    if {![regexp {__(sdlclkp|mux2)_\d+$} [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  set box [[[lindex $registers 0] getInst] getBBox]
  set buffered [add_buffer sky130_fd_sc_hd__$master clock_${port}_registers $net [$box xMin] [$box yMin]]
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $buffered
  }
  puts "controller registers on $port: [llength $registers] behind [$buffered getName]"
}
global_connect

# Pack the clock cells of the controllers over the clock pins
# Each clock port drives 15 fF of board load and its own wire through a weak driver, so the gates sit in the
# first rows right over their pins, with the merge gates, register buffers and root buffers just above.
# Each row is listed west to east and starts so that its anchor cell is centred on the pin. Cells keep two free
# sites to each other and to the taps, since every cell is padded by one, and step round a tap to its nearer
# side. They stay fixed, so that legalization moves the other cells.
set clock_rows {
  {scan_clk u_core_clock.u_scan_gate.u_cell
    {u_ring_clock.u_cell u_core_clock.u_func_gate.u_cell u_core_clock.u_scan_gate.u_cell u_mem_clock.u_func_gate.u_cell}}
  {scan_clk u_mem_clock.u_scan_gate.u_cell
    {clock_clk_core_registers u_core_clock.u_merge.u_cell u_mem_clock.u_scan_gate.u_cell u_mem_clock.u_merge.u_cell clock_clk_mem_registers}}
  {scan_clk clock_scan_clk_registers
    {clock_core_root_south clock_scan_clk_registers clock_memory_root_south}}
  {scan_clk clock_core_root_north
    {clock_core_root_north clock_memory_root_north}}
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gap [expr {2 * $site_width}]

# Find a span in a row that a cell at x would come closer to than the gap
proc blocking_span {spans x width gap} {
  foreach span $spans {
    lassign $span low high
    if {$x < $high + $gap && $low - $gap < $x + $width} {
      return $span
    }
  }
  return ""
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set packed {}
for {set index 0} {$index < [llength $clock_rows]} {incr index} {
  lassign [lindex $clock_rows $index] port anchor names
  set y [expr {$core_bottom + $index * $row_height}]
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $die_middle && $die_middle <= [$box xMax]} {
      set row $candidate
    }
  }
  if {$row eq ""} {
    error "no row at the core's south edge under the clock pins"
  }
  set blocked {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && [$box yMin] < $y + $row_height && $y < [$box yMax]} {
      lappend blocked [list [$box xMin] [$box xMax]]
    }
  }
  set pin_box [[$block findBTerm $port] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax] - [[[$block findInst $anchor] getMaster] getWidth]) / 2}]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no clock cell $name"
    }
    if {$name eq $anchor} {
      break
    }
    set x [expr {$x - [[$inst getMaster] getWidth] - $gap}]
  }
  set origin [lindex [$row getOrigin] 0]
  set floor $origin
  foreach name $names {
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    set wanted $x
    set x [expr {$origin + (max($wanted, $floor) - $origin + $site_width - 1) / $site_width * $site_width}]

    # Step round a tap to whichever side lies nearer the wanted place
    while {[set span [blocking_span $blocked $x $width $gap]] ne ""} {
      lassign $span low high
      set west [expr {$origin + ($low - $gap - $width - $origin) / $site_width * $site_width}]
      set east [expr {$high + $gap}]
      if {$west >= $floor && abs($west - $wanted) <= abs($east - $wanted) && [blocking_span $blocked $west $width $gap] eq ""} {
        set x $west
      } else {
        set x $east
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend blocked [list $x [expr {$x + $width}]]
    lappend packed $name
    set floor [expr {$x + $width + $gap}]
    set x [expr {$wanted + $width + $gap}]
  }
}
puts "[llength $packed] controller and root cells fixed over the clock pins"

# Route the trunks and spines at single width and double spacing
# Every stage is a buf_16 that at ss drives about 1.0 ns/pF, much more than the wire resistance on met3 and
# met4, so a narrow wire that spends fewer femtofarads is faster than a wide one.
create_ndr -name clock_trunk -spacing *2
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
set trunk_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_[a-z]+_(root_.*|spine_.*)$} [$inst getName]]} {
    lappend trunk_buffers [$inst getName]
  }
}
set_dont_touch $trunk_buffers
detailed_placement

# Build the trees below the register taps and the ring clock's tree
# The gate taps are left out, so that each drives its gates directly.
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [concat $tap_nets [list [$ring_root getName]]] \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -max_skew 0.25 \
  -apply_ndr none

# Take out the taps that only drive a root buffer of the tree builder
# That root buffer then hangs on the spine in the tap's place, which saves a stage of delay.
set taps {}
foreach tap $tap_nets {
  set net [$block findNet $tap]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set root [[lindex $loads 0] getInst]
  set inst [[$net getFirstOutput] getInst]
  if {[llength $loads] != 1 || ![string match *__clkbuf_* [[$root getMaster] getName]]} {
    lappend taps [$inst getName]
    continue
  }
  set spine [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  [$root findITerm A] disconnect
  [$root findITerm A] connect $spine
  lappend taps [$root getName]
}
foreach tap $gate_tap_nets {
  lappend taps [[[[$block findNet $tap] getFirstOutput] getInst] getName]
}
lappend taps {*}$word_taps
puts "[llength $taps] taps, [llength $gate_tap_nets] of them for clock gates on the spines and [llength $word_taps]\
  behind gates on the spines"

# Hang each SRAM clock pin on the nearest leaf
# A pin with no leaf within reach gets a buffer of its own on the spine of that leaf, balanced like a tap.
set sram_reach [expr {80 * $micron}]
set leaves {}
foreach tap $taps {
  regexp {clock_([a-z]+)_tap} $tap -> domain
  foreach iterm [tap_sinks $tap] {
    set net [$iterm getNet]
    dict set leaves $domain [$net getName] [[[$net getFirstOutput] getInst] getLocation]
  }
}
set part 0
foreach entry $macro_pins {
  lassign $entry domain iterm
  set box [$iterm getBBox]
  set best ""
  dict for {name location} [dict get $leaves $domain] {
    lassign $location x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $name]
    }
  }
  lassign $best distance name
  if {$distance > $sram_reach} {
    set spine [$block findNet $name]
    while {![string match clock_*_spine_* [$spine getName]]} {
      set spine [[[[$spine getFirstOutput] getInst] findITerm A] getNet]
    }
    set buffer clock_${domain}_sram_$part
    set name [[add_buffer $trunk_cell $buffer $spine [$box xMin] [$box yMin]] getName]
    lappend taps $buffer
    set distance 0
    incr part
  }
  $iterm connect [$block findNet $name]
  puts [format "SRAM pin %s/%s on %s, %.0f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name [expr {$distance / double($micron)}]]
}
global_connect
detailed_placement

# Balance the taps of both domains
# Small taps get shallow trees and near spines are early, so each tap whose latest register comes early
# by a whole stage or more gets that many clock buffers in front of it, timed at the slow corner.
# Each domain is balanced to its own latest tap: the scan chains stay within one domain, so shift mode,
# where one clock drives both, has no path between the two trees.
set_propagated_clock [all_clocks]
set delay_cell sky130_fd_sc_hd__clkbuf_2
set stage_delay 0.18
set targets [dict create]
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set latest [dict create]
  foreach tap $taps {
    dict set latest $tap [tap_latest $tap slow]
  }
  if {[dict size $targets] == 0} {
    dict for {tap time} $latest {
      set domain [tap_domain $tap]
      if {![dict exists $targets $domain] || $time > [lindex [dict get $targets $domain] 0]} {
        dict set targets $domain [list $time $tap]
      }
    }
    dict for {domain entry} $targets {
      puts [format "latest %s tap %s at %.3f ns" $domain [lindex $entry 1] [lindex $entry 0]]
      dict set targets $domain [lindex $entry 0]
    }
  }
  set padded 0
  dict for {tap time} $latest {
    set stages [expr {int(([dict get $targets [tap_domain $tap]] - $time) / $stage_delay)}]
    if {$stages <= 0} {
      continue
    }
    set input [[$block findInst $tap] findITerm A]
    lassign [[$block findInst $tap] getLocation] x y
    set net [$input getNet]
    $input disconnect
    for {set stage 0} {$stage < $stages} {incr stage} {
      set net [add_buffer $delay_cell clock_delay_${round}_${stage}_$tap $net $x $y]
    }
    $input connect $net
    incr padded
  }
  puts [format "balance round %d: registers between %.3f and %.3f ns, %d taps delayed, targets %s" \
    $round [tcl::mathfunc::min {*}[dict values $latest]] [tcl::mathfunc::max {*}[dict values $latest]] $padded $targets]
  if {$padded == 0} {
    break
  }
  global_connect
  detailed_placement
}

# Take back the last stage where padding overshot
# A stage costs 0.18 to 0.25 ns with its load, so a tap padded by several stages can end up later than the
# latest tap without padding. A tap more than trim_margin late loses the stage next to it.
set trim_margin 0.05
estimate_parasitics -placement
set trimmed 0
foreach tap $taps {
  set input [[$block findInst $tap] findITerm A]
  set net [$input getNet]
  set pad [[$net getFirstOutput] getInst]
  if {![string match clock_delay_* [$pad getName]]
      || [tap_latest $tap slow] <= [dict get $targets [tap_domain $tap]] + $trim_margin} {
    continue
  }
  set upstream [[$pad findITerm A] getNet]
  $input disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  $input connect $upstream
  incr trimmed
}
if {$trimmed} {
  detailed_placement
  estimate_parasitics -placement
}
set latest {}
foreach tap $taps {
  lappend latest [tap_latest $tap slow]
}
puts [format "balance trim: %d taps lost a stage, registers between %.3f and %.3f ns" \
  $trimmed [tcl::mathfunc::min {*}$latest] [tcl::mathfunc::max {*}$latest]]

# Keep the trunk, taps and delay buffers through the repairs
set held $taps
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    lappend held [$inst getName]
  }
}
set_dont_touch [lsort -unique $held]
save_stage 4_1_tree

# Read every mode again with the tree built
# Port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
foreach mode {shift capture} {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty [concat $::env(SLOW_LIB) $::env(MACRO_LIBS)]
  define_scene ${mode}_fast -mode $mode -liberty [concat $::env(FAST_LIB) $::env(MACRO_LIBS)]
}
foreach mode {func shift capture} {
  set_mode $mode
  read_constraints $mode
  set_propagated_clock [all_clocks]
}
set_mode func
estimate_parasitics -placement

# Report worst and total negative slack by clock in every mode
proc report_slack {stage} {
  foreach {mode slow fast} {func slow fast shift shift_slow shift_fast capture capture_slow capture_fast} {
    foreach {check scene} [list max $slow min $fast] {
      with_output_to_variable worst {report_checks -path_delay $check -scenes $scene -format slack_only}
      with_output_to_variable failing {report_checks -path_delay $check -scenes $scene -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1 -format end}
      set totals [dict create]
      set group ""
      foreach line [split $failing \n] {
        if {[regexp {group (.+)$} $line -> group]} {
          dict set totals $group {0.0 0}
        } elseif {[regexp {(-[0-9.]+) \(VIOLATED\)} $line -> slack]} {
          lassign [dict get $totals $group] sum count
          dict set totals $group [list [expr {$sum + $slack}] [incr count]]
        }
      }
      foreach line [split $worst \n] {
        if {![regexp {^(\S.*?)\s+(-?[0-9.]+)$} $line -> group slack]} {
          continue
        }
        set sum 0.0
        set count 0
        if {[dict exists $totals $group]} {
          lassign [dict get $totals $group] sum count
        }
        puts [format "%-12s %-8s %-5s %-12s %-14s wns %8.3f tns %9.3f failing %d" \
          $stage $mode $check $scene $group $slack $sum $count]
      }
    }
  }
}
report_slack tree

# Repair slews and loads, on the test controls' nets too
# Case analysis holds scan_en and scan_mode in every mode, so the wires of their nets are not priced and
# their slews go unseen, while sign-off times them. The functional mode lets them go for this repair.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement

# Repair setup, then hold with some margin
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_connect
report_slack cts
save_stage 4_2_cts
