# Global routing

source flow/setup.tcl
read_libraries
read_db $::env(CTS_DB)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock met3-$MAX_ROUTING_LAYER
set_placement_padding -global -left 1 -right 1

# Read every mode at both corners with the tree built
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
run_hook route_global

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

# Count the gcell edges over capacity
# The router keeps its congestion markers in the database and writes them out again after a route that
# found none, so the markers of an earlier route are taken away before each one and the count is read
# from the markers that the route itself stored.
set congestion_report $::env(RESULTS_DIR)/congestion.rpt
proc clear_congestion {report} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  file delete $report
}
proc overflow {report} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category eq "NULL"} {
    return 0
  }
  return [$category getMarkerCount]
}

# Route the whole design until no gcell edge is over capacity
# Cell pins crowd met1 and met2, and the detailed router needs spare tracks there to reach them, while
# met3 and met4 keep all their tracks for the wires along the strips. Where a route leaves a track or two
# over, which the crowded spots of this placement do, the next one tries slightly smaller margins on
# met1 and met2, down to the platform's own margin. If none is free of overflow, the route with the
# fewest edges over is kept.
proc route_without_overflow {report} {
  set_global_routing_layer_adjustment met3 0.0
  set_global_routing_layer_adjustment met4 0.0
  set best {}
  foreach {met1 met2} {0.3 0.1 0.25 0.1 0.3 0.05 0.25 0.05 0.2 0.05 0.2 0.0} {
    set_global_routing_layer_adjustment met1 $met1
    set_global_routing_layer_adjustment met2 $met2
    clear_congestion $report
    global_route -congestion_report_file $report
    set edges [overflow $report]
    puts "global route with met1 and met2 adjusted by $met1 and $met2: $edges gcell edges over capacity"
    if {$edges == 0} {
      return 0
    }
    if {$best eq {} || $edges < [lindex $best 0]} {
      set best [list $edges $met1 $met2]
    }
  }
  lassign $best edges met1 met2
  set_global_routing_layer_adjustment met1 $met1
  set_global_routing_layer_adjustment met2 $met2
  clear_congestion $report
  global_route -congestion_report_file $report
  set edges [overflow $report]
  puts "global route kept with met1 and met2 adjusted by $met1 and $met2: $edges gcell edges over capacity"
  return $edges
}

# Judge what overflow is left
# The margins on met1 and met2 hold tracks back for the detailed router's pin access. A few gcell edges
# that take one of those tracks still have tracks free, and the detailed router's own check then decides
# on them; more edges, or an edge over by more than one track, stop the flow.
set tolerated_edges 3
proc overflow_tolerated {report edges} {
  global tolerated_edges
  if {$edges == 0} {
    return 1
  }
  if {$edges > $tolerated_edges || ![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set worst 0
  foreach {match amount} [regexp -all -inline {congestion:(\d+)} $text] {
    set worst [expr {max($worst, $amount)}]
  }
  if {$worst != 1 || [regexp -all {congestion:} $text] != $edges} {
    return 0
  }
  puts "WARNING global route: $edges gcell edges over the margin by one track, left to the detailed router"
  return 1
}

# Route the placed tree
if {![overflow_tolerated $congestion_report [route_without_overflow $congestion_report]]} {
  save_stage 5_1_global_route
  puts "FAIL global route: gcell edges over capacity, listed in $congestion_report"
  exit 1
}
report_wire_length -summary -global_route
estimate_parasitics -global_routing
report_slack global_route

# Repair slews and loads on the global routes
# They keep a margin for what detailed routing adds to the wires. The nets of the test controls, which
# case analysis holds in every mode, are repaired with it lifted in the functional mode, as at the tree.
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -global_routing
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -global_routing

# Repair setup, then hold with some margin
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_route -end_incremental

# Route the repaired design again from the start
# The incremental route stores no congestion markers, so only a whole route tells whether the
# repairs left any gcell edge over capacity.
set edges [route_without_overflow $congestion_report]
puts "global route overflow after the repairs: $edges gcell edges"

# Protect the inputs from antenna charge
# The margin leaves room for what detailed routing adds to the wires.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_antennas
global_connect

estimate_parasitics -global_routing
report_slack repair
write_guides $::env(RESULTS_DIR)/5_1_global_route.guide
save_stage 5_1_global_route
if {![overflow_tolerated $congestion_report $edges]} {
  puts "FAIL global route: $edges gcell edges over capacity after the repairs, listed in $congestion_report"
  exit 1
}
