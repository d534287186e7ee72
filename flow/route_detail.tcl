# Detailed routing

source flow/setup.tcl
read_libraries
read_db $::env(GLOBAL_ROUTE_DB)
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
estimate_parasitics -global_routing
run_hook route_detail

# Route on the global routes' guides
set drc_report $::env(RESULTS_DIR)/5_2_detail_route.drc
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER \
  -verbose 1

# Repair what antennas the router left, and route the repaired nets again
for {set round 1} {$round <= 3} {incr round} {
  set antennas [check_antennas]
  puts "antenna round $round: $antennas nets break the rule"
  if {$antennas == 0} {
    break
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  detailed_placement
  global_connect
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER \
    -verbose 1
}

# Count what the router left
set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "router violations: $violations"
puts "antenna violations: [check_antennas]"
report_wire_length -summary -detailed_route
save_stage 5_2_detail_route
