# Flow settings and shared steps

# Design
set DESIGN_NAME $::env(DESIGN_NAME)
set PLATFORM_DIR $::env(PLATFORM_DIR)
set NUM_CORES $::env(NUM_CORES)

# Floorplan
set PLACE_SITE unithd
set CORE_UTILIZATION 45
set TAP_CELL_NAME sky130_fd_sc_hd__tapvpwrvgnd_1
set TAP_DISTANCE 14

# Macros
set MACRO_PLACE_HALO {10.0 10.0}

# Pins and routing layers
set IO_PLACER_H met3
set IO_PLACER_V met2
set MIN_ROUTING_LAYER met1
set MAX_ROUTING_LAYER met4
set SUPPLY_PIN_LAYER met5

# Power grid
set POWER_NET VPWR
set GROUND_NET VGND

# Placement
set PLACE_DENSITY 0.55

# Read the views of both corners
# Setup is judged at the slow corner and hold at the fast one, with the SRAMs' typical view in both.
proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_liberty $::env(SLOW_LIB)
  read_liberty $::env(FAST_LIB)
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
  define_scene slow -liberty [concat $::env(SLOW_LIB) $::env(MACRO_LIBS)]
  define_scene fast -liberty [concat $::env(FAST_LIB) $::env(MACRO_LIBS)]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_thread_count $::env(NUM_CORES)
}

# Read one mode's constraints and fail on a query that finds nothing
proc read_constraints {mode} {
  set ::unmatched {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    trace add execution $query leave note_unmatched
  }
  try {
    read_sdc constraints/$mode.sdc
  } finally {
    foreach query $queries {
      trace remove execution $query leave note_unmatched
    }
  }
  if {[llength $::unmatched]} {
    error "constraints/$mode.sdc: [llength $::unmatched] queries match nothing: [join $::unmatched {; }]"
  }
  puts "constraints/$mode.sdc read, every query matches"
}

# Note each pattern of a query that finds nothing, also inside a list that finds something
proc note_unmatched {command code result operation} {
  if {$code != 0 || [info exists ::checking_query]} {
    return
  }
  set query [lindex $command 0]
  set words [lrange $command 1 end]
  if {[lsearch -glob $words -*] >= 0} {
    if {[llength $result] == 0 && "-quiet" ni $words} {
      lappend ::unmatched $command
    }
    return
  }
  set ::checking_query 1
  foreach pattern [concat {*}$words] {
    if {[llength [$query -quiet $pattern]] == 0} {
      lappend ::unmatched "$query $pattern"
    }
  }
  unset ::checking_query
}

# Save a stage as database and DEF
proc save_stage {name} {
  set folder $::env(RESULTS_DIR)
  write_db $folder/$name.odb
  write_def $folder/$name.def
  puts "saved $folder/$name.odb and .def"
}

# Run a hook of the layout tool, where it has one
proc run_hook {name} {
  set hook $::env(TOOL_HOOKS)/$name.tcl
  if {[file exists $hook]} {
    puts "hook $name"
    source $hook
  }
}

# Collect the clock pins below a tap
# With through_gates set, the walk also passes the register clock gates and returns the pins behind them,
# and without it a gate's clock pin is a sink like a register's.
proc tap_sinks {tap {through_gates 0}} {
  set pending [list [[[[ord::get_db_block] findInst $tap] findITerm X] getNet]]
  set sinks {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match *__clkbuf_* $master]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {$through_gates && [string match *__sdlclkp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Latest rising arrival of a clock at the registers below a tap, in one scene
proc tap_latest {tap scene} {
  set times {}
  foreach iterm [tap_sinks $tap 1] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
    if {[regexp {\(\S+ \^\) r -?[0-9.]+:(-?[0-9][0-9.]*)} $text -> late]} {
      lappend times $late
    }
  }
  if {![llength $times]} {
    error "no clock arrival below the tap $tap"
  }
  return [tcl::mathfunc::max {*}$times]
}

# Domain of a tap, from its name
proc tap_domain {tap} {
  if {![regexp {clock_([a-z]+)_(tap|sram)_} $tap -> domain]} {
    error "no domain in the tap name $tap"
  }
  return $domain
}
