# ECO checks and hand-off files

source flow/setup.tcl
read_libraries
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set failures {}

# Check the rows, routing, antennas and supplies
# The rows keep release 2.0's fill cells, and no cell is added, so placement is only checked.
if {[catch {check_placement -verbose} message]} {
  puts "FAIL placement: $message"
  lappend failures placement
}
set drc_report $::env(RESULTS_DIR)/6_final.drc
drt::check_drc -output_file $drc_report
set report [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "router violations: $violations"
if {$violations} {
  lappend failures routing
}
set antennas [check_antennas]
puts "antenna violations: $antennas"
if {$antennas} {
  lappend failures antennas
}
foreach net [list $POWER_NET $GROUND_NET] {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL grid of $net: $message"
    lappend failures "grid of $net"
  }
}
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
puts "open supply pins: $open_supplies"
if {$open_supplies} {
  lappend failures supplies
}

# Write the database, DEF and netlist
save_stage 6_final
write_verilog -remove_cells [list $TAP_CELL_NAME sky130_fd_sc_hd__fill_*] $::env(RESULTS_DIR)/6_final.v

# Time every mode at both corners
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

# Extract the wires for each corner
unset_case_analysis [get_ports {scan_en scan_mode}]
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {side scenes} {max {slow shift_slow capture_slow} min {fast shift_fast capture_fast}} {
  extract_parasitics -ext_model_file $rules.$side.calibre
  set spef $::env(RESULTS_DIR)/6_final_$side.spef
  write_spef $spef
  foreach scene $scenes {
    read_spef -corner $scene $spef
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Time the new paths
# Every path through the spare cells that the ECO wired, from the ports and registers that feed them.
set spares [get_cells -quiet [lsort -unique [split [exec cut -d " " -f 1 $::env(SPARES_USED)] \n]]]
puts "ECO paths through [llength $spares] spare cells"
foreach {mode slow fast} {func slow fast capture capture_slow capture_fast} {
  puts "new paths in $mode, setup at the slow corner"
  report_checks -path_delay max -scenes $slow -through $spares -group_path_count 5 -format end
  puts "new paths in $mode, hold at the fast corner"
  report_checks -path_delay min -scenes $fast -through $spares -group_path_count 5 -format end
}

# Report slack by mode
foreach {mode slow fast} {func slow fast shift shift_slow shift_fast capture capture_slow capture_fast} {
  puts "setup in $mode at the slow corner"
  report_checks -path_delay max -scenes $slow -format slack_only
  puts "hold in $mode at the fast corner"
  report_checks -path_delay min -scenes $fast -format slack_only
  puts "hold in $mode at the slow corner"
  report_checks -path_delay min -scenes $slow -format slack_only
}
report_tns -max
report_tns -min

if {[llength $failures]} {
  puts "FAIL eco finish: [join $failures {, }]"
  exit 1
}
puts "eco finish done"
