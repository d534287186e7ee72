# Clock tree skew and insertion delay

source flow/setup.tcl

# Keep the extracted wires in the work folder
# The folder of the database belongs to the run that made it.
file mkdir $::env(CHECK_WORK)
puts "clock tree check of $::env(CHECK_DB), work folder $::env(CHECK_WORK)"

read_libraries
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set skew_limit 0.6

# The block holds its trees to 3.80 ns, which keeps 0.2 ns of the 4.0 ns limit in reserve.
set insertion_limit 3.8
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
    set spef [file join $::env(CHECK_WORK) [file rootname [file tail $::env(CHECK_DB)]]_clock_$side.spef]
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
# The walk passes buffers and inverters, and the register clock gates from their clock pin to their output,
# so that the registers and SRAM ports behind a gate are measured with the rest. Every other pin that it
# reaches is a sink if Liberty calls it a register's clock pin, and is counted apart otherwise (antenna
# diodes, for one).
proc tree_sinks {root_instance} {
  set root [[ord::get_db_block] findInst $root_instance]
  if {$root eq "NULL"} {
    error "no controller output $root_instance"
  }
  set pending [list [list [[$root findITerm X] getNet] 0]]
  set sinks {}
  set tree_cells 0
  set gates 0
  set gated 0
  set others 0
  while {[llength $pending]} {
    lassign [lindex $pending 0] net behind_gate
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[regexp {__(clk)?(buf|inv)_\d+$} $master]} {
        incr tree_cells
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $behind_gate]
          }
        }
      } elseif {[string match *__sdlclkp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr gates
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output 1]
        }
      } elseif {[get_property [get_pins $pin] is_register_clock] || [[$inst getMaster] isBlock]} {
        lappend sinks $pin
        incr gated $behind_gate
      } else {
        incr others
      }
    }
  }
  return [list $tree_cells $sinks $others $gates $gated]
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

# Name the stage of a clock path cell
# The named cells of the flow's own tree mark the stages, a register clock gate starts the word stage, and
# everything else below a tap is a leaf.
proc tree_stage {inst} {
  set name [$inst getName]
  if {[regexp {^u_(core|mem)_clock\.} $name]} {
    return [expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? "gate" : "merge"}]
  }
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    return word
  }
  foreach {pattern stage} {
    {^clock_[a-z]+_root_} root
    {^clock_[a-z]+_spine_.*_relay$} relay
    {^clock_[a-z]+_spine_} spine
    {^clock_delay_} padding
  } {
    if {[regexp $pattern $name]} {
      return $stage
    }
  }
  return leaves
}

# Trace a clock pin back to its port with the arrival at every pin
# At the controller the walk follows the clock input with the latest arrival, never an enable or select.
proc clock_path {sink clock scene} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $sink]
  set points [list [list $sink [dict get [rising_arrivals $sink $scene] $clock] [$iterm getInst]]]
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set port [[lindex [$net getBTerms] 0] getName]
      with_output_to_variable text {report_arrival -scene $scene -digits 4 [get_ports $port]}
      regexp "\\($clock \\^\\) r -?\[0-9.\]+:(-?\[0-9\]\[0-9.\]*)" $text -> time
      return [linsert $points 0 [list $port $time NULL]]
    }
    set inst [$driver getInst]
    set output "[$inst getName]/[[$driver getMTerm] getName]"
    set points [linsert $points 0 [list $output [dict get [rising_arrivals $output $scene] $clock] $inst]]
    set best ""
    foreach input [$inst getITerms] {
      set pin [[$input getMTerm] getName]
      if {![$input isInputSignal] || [$input getNet] eq "NULL" || $pin in {GATE SCE S}} {
        continue
      }
      set found [rising_arrivals "[$inst getName]/$pin" $scene]
      if {[dict exists $found $clock] && ($best eq "" || [dict get $found $clock] > [lindex $best 1])} {
        set best [list "[$inst getName]/$pin" [dict get $found $clock] $inst $input]
      }
    }
    if {$best eq ""} {
      error "no $clock arrival at the inputs of [$inst getName]"
    }
    set points [linsert $points 0 [lrange $best 0 2]]
    set iterm [lindex $best 3]
  }
}

# Split a clock path into its stages
# A cell's delay counts to its own stage and so does the wire that it drives, except that the root
# buffer's wire is the trunk. The wire from the port to the controller counts as its input. A register
# clock gate, its buffers and the wires to its registers make up the word stage, and padding behind a gate
# stays padding.
set stages {input gate merge root trunk spine relay padding leaves word}
proc stage_split {points} {
  set split [dict create]
  foreach stage $::stages {
    dict set split $stage 0.0
  }
  set levels 0
  set behind_gate 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from from_pin from_time from_inst
    lassign $to to_pin to_time to_inst
    if {$from_inst eq "NULL"} {
      set stage input
    } else {
      set stage [tree_stage $from_inst]
      if {$stage eq "word"} {
        set behind_gate 1
      }
      if {$behind_gate && $stage ne "padding"} {
        set stage word
      }
      if {$stage eq "root" && $from_inst ne $to_inst} {
        set stage trunk
      }
      if {$stage eq "leaves" && $from_inst eq $to_inst} {
        incr levels
      }
    }
    dict set split $stage [expr {[dict get $split $stage] + $to_time - $from_time}]
  }
  return [list $split $levels]
}

# Measure every domain in every mode and corner
set stage_rows {}
puts [format "%-9s %-8s %-12s %-9s %6s %9s %9s %7s  %s" domain mode scene clock sinks earliest insertion skew verdict]
foreach {domain root} {core u_core_clock.u_merge.u_cell memory u_mem_clock.u_merge.u_cell} {
  lassign [tree_sinks $root] tree_cells sinks others gates gated
  puts "$domain: [llength $sinks] clock pins below $root, $gated of them behind $gates register clock gates,\
    $tree_cells tree cells, $others other loads"
  if {$tree_cells == 0 || [llength $sinks] == 0} {
    puts "FAIL $domain: no clock tree below $root"
    incr failures
    continue
  }
  if {$gates && !$gated} {
    puts "FAIL $domain: no clock pin found behind the $gates register clock gates"
    incr failures
  }

  # Find the clock pins that the caller names among the sinks
  # CHECK_SINKS lists domain:instance/pin, such as the flops that an ECO adds to a tree.
  set named {}
  foreach entry [expr {[info exists ::env(CHECK_SINKS)] ? $::env(CHECK_SINKS) : ""}] {
    if {![regexp {^([a-z]+):(.+)$} $entry -> named_domain pin]} {
      error "CHECK_SINKS entry $entry is not domain:instance/pin"
    }
    if {$named_domain ne $domain} {
      continue
    }
    if {$pin in $sinks} {
      puts "$domain: $pin is a clock pin of the tree"
      lappend named $pin
    } else {
      puts "FAIL $domain: $pin is not a clock pin of the tree"
      incr failures
    }
  }
  foreach {mode scene} {func slow func fast shift shift_slow shift shift_fast capture capture_slow capture capture_fast} {
    set arrivals {}
    set arrival_pins {}
    set missing 0
    foreach pin $sinks {
      set found [rising_arrivals $pin $scene]
      if {![dict size $found]} {
        incr missing
      }
      dict for {clock late} $found {
        dict lappend arrivals $clock $late
        dict lappend arrival_pins $clock $pin
      }
    }
    if {$missing} {
      puts "FAIL $domain $mode $scene: $missing clock pins get no rising clock edge"
      incr failures
    }
    foreach pin $named {
      dict for {clock late} [rising_arrivals $pin $scene] {
        puts [format "%-9s %-8s %-12s %-9s %s arrives at %.3f ns" $domain $mode $scene $clock $pin $late]
      }
    }
    dict for {clock times} $arrivals {
      set earliest [tcl::mathfunc::min {*}$times]
      set insertion [tcl::mathfunc::max {*}$times]
      foreach {end time} [list latest $insertion earliest $earliest] {
        set sink [lindex [dict get $arrival_pins $clock] [lsearch -exact -real $times $time]]
        lappend stage_rows [list $domain $mode $scene $clock $end $sink {*}[stage_split [clock_path $sink $clock $scene]]]
      }

      # Find the latest clock pin that no padding delays
      # Padding only lifts early taps, so this path is what the tree itself costs.
      set order [lsort -real -decreasing -index 0 [lmap time $times pin [dict get $arrival_pins $clock] {list $time $pin}]]
      foreach entry [lrange $order 0 199] {
        set row [stage_split [clock_path [lindex $entry 1] $clock $scene]]
        if {[dict get [lindex $row 0] padding] == 0.0} {
          lappend stage_rows [list $domain $mode $scene $clock unpadded [lindex $entry 1] {*}$row]
          break
        }
      }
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

# Print the split of the latest and earliest clock pins by stage
puts "\nclock path by stage (ns): the latest, the earliest and the latest unpadded clock pin of each domain, mode and corner"
puts [format "%-7s %-8s %-12s %-8s %-8s %s %6s %6s  %s" domain mode scene clock pin \
  [join [lmap stage $stages {format %7s $stage}] ""] levels total register]
foreach row $stage_rows {
  lassign $row domain mode scene clock end sink split levels
  set total [::tcl::mathop::+ {*}[dict values $split]]
  puts [format "%-7s %-8s %-12s %-8s %-8s %s %6d %6.3f  %s" $domain $mode $scene $clock $end \
    [join [lmap stage $stages {format %7.3f [dict get $split $stage]}] ""] $levels $total \
    [regsub {/[^/]+$} $sink ""]]
}

if {$failures} {
  puts "clock tree check: FAIL, $failures failures against a skew of $skew_limit ns and an insertion delay of $insertion_limit ns"
  exit 1
}
puts "clock tree check: PASS, skew within $skew_limit ns and insertion delay within $insertion_limit ns"
