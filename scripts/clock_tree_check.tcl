# Clock tree skew and insertion delay

source flow/setup.tcl
read_libraries
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set skew_limit 0.6
set insertion_limit 4.0
set failures 0

# Read every mode at both corners with the tree propagated
set ::clock_tree_built 1
set_mode func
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

# Extract or estimate the wires
# A routed database is extracted, and one that is only placed is estimated from the placement.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  puts "wires extracted from the routing, with the kit's maximum RC rules at the slow corner and its minimum at the fast"
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
  foreach {side scenes} {max {slow shift_slow capture_slow} min {fast shift_fast capture_fast}} {
    extract_parasitics -ext_model_file $rules.$side.calibre
    set spef [file rootname $::env(CHECK_DB)]_clock_$side.spef
    write_spef $spef
    foreach scene $scenes {
      read_spef -corner $scene $spef
    }
  }
} else {
  puts "wires estimated from the placement"
  estimate_parasitics -placement
}

# Collect the clock pins below each fast domain's controller
# The walk passes buffers and inverters. Every other pin that it reaches is a sink if Liberty calls it a
# register's clock pin, and is counted apart otherwise (antenna diodes, for one).
proc tree_sinks {root_instance} {
  set root [[ord::get_db_block] findInst $root_instance]
  if {$root eq "NULL"} {
    error "no controller output $root_instance"
  }
  set pending [list [[$root findITerm X] getNet]]
  set sinks {}
  set tree_cells 0
  set others 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[regexp {__(clk)?(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
        incr tree_cells
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[get_property [get_pins $pin] is_register_clock]} {
        lappend sinks $pin
      } else {
        incr others
      }
    }
  }
  return [list $tree_cells $sinks $others]
}

# Read the arrival of each clock's rising edge at a pin
# The report gives early and late arrival, and the late one is kept.
proc rising_arrivals {pin scene} {
  if {[catch {with_output_to_variable text {report_arrival -scene $scene -digits 4 [get_pins $pin]}} message]} {
    error "no arrival at $pin in $scene: $message"
  }
  set found {}
  foreach {match clock late} [regexp -all -inline {\((\S+) \^\) r -?[0-9.]+:(-?[0-9][0-9.]*)} $text] {
    dict set found $clock $late
  }
  return $found
}

# Measure every domain in every mode and corner
puts [format "%-9s %-8s %-12s %-9s %6s %9s %9s %7s  %s" domain mode scene clock sinks earliest insertion skew verdict]
foreach {domain root} {core u_core_clock.u_merge.u_cell memory u_mem_clock.u_merge.u_cell} {
  lassign [tree_sinks $root] tree_cells sinks others
  puts "$domain: [llength $sinks] clock pins below $root, $tree_cells tree cells, $others other loads"
  if {$tree_cells == 0 || [llength $sinks] == 0} {
    puts "FAIL $domain: no clock tree below $root"
    incr failures
    continue
  }
  foreach {mode scene} {func slow func fast shift shift_slow shift shift_fast capture capture_slow capture capture_fast} {
    set arrivals {}
    set missing 0
    foreach pin $sinks {
      set found [rising_arrivals $pin $scene]
      if {![dict size $found]} {
        incr missing
      }
      dict for {clock late} $found {
        dict lappend arrivals $clock $late
      }
    }
    if {$missing} {
      puts "FAIL $domain $mode $scene: $missing clock pins get no rising clock edge"
      incr failures
    }
    dict for {clock times} $arrivals {
      set earliest [tcl::mathfunc::min {*}$times]
      set insertion [tcl::mathfunc::max {*}$times]
      set skew [expr {$insertion - $earliest}]
      set verdict PASS
      if {$skew > $skew_limit || $insertion > $insertion_limit || [llength $times] != [llength $sinks]} {
        set verdict FAIL
        incr failures
      }
      puts [format "%-9s %-8s %-12s %-9s %6d %9.3f %9.3f %7.3f  %s" \
        $domain $mode $scene $clock [llength $times] $earliest $insertion $skew $verdict]
    }
  }
}

if {$failures} {
  puts "clock tree check: FAIL, $failures failures against a skew of $skew_limit ns and an insertion delay of $insertion_limit ns"
  exit 1
}
puts "clock tree check: PASS, skew within $skew_limit ns and insertion delay within $insertion_limit ns"
