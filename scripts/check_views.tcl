# Hand-off views read back

source flow/setup.tcl
set views $::env(CHECK_VIEWS)
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Read the block's ports and outline
set ports [dict create]
set outline {}
set list [open $::env(CHECK_PORTS)]
foreach line [split [read $list] \n] {
  if {[regexp {^die ([0-9.]+) ([0-9.]+)$} $line -> width height]} {
    set outline [list $width $height]
  } elseif {[regexp {^port (\S+) (INPUT|OUTPUT|INOUT) (SIGNAL|CLOCK|POWER|GROUND)$} $line -> name direction use]} {
    dict set ports $name [list $direction $use]
  } elseif {$line ne ""} {
    error "$::env(CHECK_PORTS): line not understood: $line"
  }
}
close $list
if {![dict size $ports] || [llength $outline] != 2} {
  error "$::env(CHECK_PORTS) lists no ports or no outline"
}
set signals [dict filter $ports script {name port} {expr {[lindex $port 1] ni {POWER GROUND}}}]
set supplies [dict filter $ports script {name port} {expr {[lindex $port 1] in {POWER GROUND}}}]
puts "block: [dict size $signals] signal and [dict size $supplies] supply ports, outline [join $outline { by }] um"

# Compare the ports that a view shows with the block's
# Arguments: view name, dict of the view's ports to a direction in the block's words, ports expected.
proc compare_ports {view found expected} {
  set missing 0
  set turned 0
  dict for {name port} $expected {
    if {![dict exists $found $name]} {
      fail "$view: port $name missing"
      incr missing
    } elseif {[dict get $found $name] ne [lindex $port 0]} {
      fail "$view: port $name is [dict get $found $name], not [lindex $port 0]"
      incr turned
    }
  }
  set extra 0
  foreach name [dict keys $found] {
    if {![dict exists $expected $name]} {
      fail "$view: port $name is not a port of the block"
      incr extra
    }
  }
  puts "$view: [dict size $found] ports, $missing missing, $turned with the wrong direction, $extra extra"
}

# Name a timing view's port direction as the database does
proc block_direction {direction} {
  set names {input INPUT output OUTPUT bidirect INOUT}
  if {[dict exists $names $direction]} {
    return [dict get $names $direction]
  }
  return $direction
}

# Read the views of both corners
# They are needed to link the netlist and to match the constraints, which name cells of both libraries.
read_libraries

# Check the netlist
read_verilog $views/$DESIGN_NAME.v
link_design $DESIGN_NAME
set found [dict create]
foreach port [get_ports *] {
  dict set found [get_name $port] [block_direction [get_property $port direction]]
}
compare_ports netlist $found $signals

# Check that the parasitics cover every driver with a load
# Drivers without a load, such as the unused read ports of the SRAMs, have no wire to extract.
foreach {scene corner} {slow ss fast ff} {
  set spef $views/${DESIGN_NAME}_$corner.spef
  read_spef -corner $scene $spef
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers\.\n(.*)$} $annotation -> \
          count unannotated partial_count partial]} {
    fail "parasitics [file tail $spef]: annotation report not understood"
    continue
  }
  set bare 0
  set unloaded 0
  foreach pin [concat $unannotated $partial] {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    set loads 0
    if {[llength $net] && $net ne "NULL"} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction != output"]]
      incr loads [llength [get_ports -quiet -of_objects $net]]
    }
    if {$loads} {
      incr bare
      if {$bare <= 5} {
        fail "parasitics [file tail $spef]: driver $pin has loads but no parasitics"
      }
    } else {
      incr unloaded
    }
  }
  if {$bare > 5} {
    fail "parasitics [file tail $spef]: [expr {$bare - 5}] more drivers with loads have no parasitics"
  }
  puts "parasitics [file tail $spef]: $bare drivers with loads and without parasitics, $unloaded drivers without loads"
}

# Check that every constraint of each mode matches the netlist
# The queries are watched as in the flow's own reading of the constraints.
foreach mode {func shift capture} {
  set sdc $views/${DESIGN_NAME}_$mode.sdc
  set_mode $mode
  set ::unmatched {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    trace add execution $query leave note_unmatched
  }
  set read_error [catch {read_sdc $sdc} message]
  foreach query $queries {
    trace remove execution $query leave note_unmatched
  }
  if {$read_error} {
    fail "constraints [file tail $sdc]: $message"
  } elseif {[llength $::unmatched]} {
    fail "constraints [file tail $sdc]: [llength $::unmatched] queries match nothing, such as [lindex $::unmatched 0]"
  }
  puts "constraints [file tail $sdc]: [llength [all_clocks]] clocks, [llength $::unmatched] queries that match nothing"
}

# Check the abstract
# Signal pins must lie on the pin layers at the outline, supply pins on the supply layer, and every
# layer up to the top routing layer must be blocked over the whole outline.
read_lef $views/$DESIGN_NAME.lef
set master [[ord::get_db] findMaster $DESIGN_NAME]
if {$master eq "NULL"} {
  fail "abstract: no macro $DESIGN_NAME"
} else {
  set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width [expr {round([lindex $outline 0] * $micron)}]
  set height [expr {round([lindex $outline 1] * $micron)}]
  if {[$master getType] ne "BLOCK"} {
    fail "abstract: class [$master getType], not BLOCK"
  }
  if {[$master getWidth] != $width || [$master getHeight] != $height} {
    fail "abstract: size [expr {[$master getWidth] / double($micron)}] by [expr {[$master getHeight] / double($micron)}] um, not the outline"
  }
  set found [dict create]
  set misplaced 0
  set bare 0
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    dict set found $name [$mterm getIoType]
    if {![dict exists $ports $name]} {
      continue
    }
    set use [lindex [dict get $ports $name] 1]
    if {[$mterm getSigType] ne $use} {
      fail "abstract: port $name is used as [$mterm getSigType], not $use"
    }
    set layers {}
    set on_edge 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
        if {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == $width || [$box yMax] == $height} {
          set on_edge 1
        }
      }
    }
    set layers [lsort -unique $layers]
    if {$use in {POWER GROUND}} {
      set allowed [list $SUPPLY_PIN_LAYER]
    } else {
      set allowed [list $IO_PLACER_H $IO_PLACER_V]
    }
    set stray {}
    foreach layer $layers {
      if {$layer ni $allowed} {
        lappend stray $layer
      }
    }
    if {![llength $layers] || [llength $stray]} {
      fail "abstract: port $name has shapes on [join $layers {, }], not on [join $allowed { or }] alone"
      incr misplaced
    } elseif {!$on_edge} {
      fail "abstract: port $name does not reach the outline"
      incr misplaced
    }
    set direction [$mterm getIoType]
    if {($direction eq "INPUT" && ![$mterm hasDefaultAntennaModel]) || ($direction eq "OUTPUT" && ![llength [$mterm getDiffArea]])} {
      fail "abstract: port $name has no antenna area"
      incr bare
    }
  }
  compare_ports abstract $found $ports
  puts "abstract: $misplaced pins off their layers or away from the outline, $bare without antenna area"

  set blocked {}
  foreach box [$master getObstructions] {
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  set tech [[ord::get_db] getTech]
  set first [[$tech findLayer $MIN_ROUTING_LAYER] getRoutingLevel]
  set last [[$tech findLayer $MAX_ROUTING_LAYER] getRoutingLevel]
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= $first && $level <= $last && [$layer getName] ni $blocked} {
      fail "abstract: [$layer getName] is not blocked over the whole outline"
    }
  }
  puts "abstract: blocked over the whole outline on [lsort -unique $blocked]"
}

# Check the timing models
proc read_model {file scene} {
  set library [file rootname [file tail $file]]
  read_liberty -corner $scene $file
  if {[sta::find_liberty $library] eq "NULL"} {
    fail "model [file tail $file]: no library $library"
    return
  }
  set cell [get_lib_cells -quiet $library/$::DESIGN_NAME]
  if {![llength $cell]} {
    fail "model [file tail $file]: no cell $::DESIGN_NAME"
    return
  }
  set found [dict create]
  foreach pin [get_lib_pins $library/$::DESIGN_NAME/*] {
    dict set found [get_name $pin] [block_direction [get_property $pin direction]]
  }
  compare_ports "model $library" $found $::signals
  set supply_pins {}
  set iterator [[[sta::find_liberty $library] find_liberty_cell $::DESIGN_NAME] liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      lappend supply_pins [$port name]
    }
  }
  $iterator finish
  foreach name [dict keys $::supplies] {
    if {$name ni $supply_pins} {
      fail "model $library: supply pin $name missing"
    }
  }
}

# Read the shortest clock-to-output time of each output from a model's text
# The reader gives no access to the tables, so the rising_edge and falling_edge groups are read as text.
proc clock_to_output {file} {
  set channel [open $file]
  set pin ""
  set clock_arc 0
  set table 0
  set times [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set clock_arc 0
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set clock_arc 0
    } elseif {[regexp {^\s*timing_type : (rising_edge|falling_edge);} $line]} {
      set clock_arc 1
    } elseif {$clock_arc && [regexp {^\s*cell_(rise|fall)\(} $line]} {
      set table 1
    } elseif {$table && [regexp {^\s*\}} $line]} {
      set table 0
    } elseif {$table} {
      foreach number [regexp -all -inline {[-0-9.eE+]+} [join [regexp -all -inline {"[^"]*"} $line]]] {
        if {![dict exists $times $pin] || $number < [dict get $times $pin]} {
          dict set times $pin $number
        }
      }
    }
  }
  close $channel
  return $times
}

set slow_model $views/$::env(CHECK_SLOW_MODEL)
set fast_model $views/$::env(CHECK_FAST_MODEL)
read_model $slow_model slow
read_model $fast_model fast

# Compare the corners' clock-to-output times
# A fast model written with the slow corner loaded as well gets the slow times, which hide hold misses at the top.
set slow_times [clock_to_output $slow_model]
set fast_times [clock_to_output $fast_model]
set slower {}
dict for {pin slow} $slow_times {
  if {![dict exists $fast_times $pin]} {
    fail "models: $pin has a clock-to-output arc only at the slow corner"
  } elseif {[dict get $fast_times $pin] >= $slow} {
    lappend slower "$pin [dict get $fast_times $pin] ns against $slow ns"
  }
}
if {[llength $slower]} {
  fail "models: outputs no faster at the fast corner than at the slow"
  puts "models: [llength $slower] such outputs, as [join [lrange $slower 0 2] {, }]"
}
if {![dict size $slow_times] || ![dict size $fast_times]} {
  fail "models: no clock-to-output arc found"
} else {
  puts [format "models: %d outputs with clock-to-output arcs, shortest %.3f to %.3f ns at the slow corner and %.3f to %.3f ns at the fast" \
    [dict size $slow_times] [tcl::mathfunc::min {*}[dict values $slow_times]] [tcl::mathfunc::max {*}[dict values $slow_times]] \
    [tcl::mathfunc::min {*}[dict values $fast_times]] [tcl::mathfunc::max {*}[dict values $fast_times]]]
}

if {$failures} {
  puts "view check: FAIL, $failures failures"
  exit 1
}
puts "view check: PASS"
