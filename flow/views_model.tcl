# Timing model of one corner

source flow/setup.tcl

# Read the views of one corner
# With both corners loaded, a fast model can take the slow corner's clock-to-output times and hide hold
# misses at the top, so each corner's model is written in a session that knows only that corner.
proc read_corner_libraries {liberty} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_liberty $liberty
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_thread_count $::env(NUM_CORES)
}

read_corner_libraries $::env(MODEL_LIBERTY)
read_db $::env(VIEWS_DB)
read_spef $::env(MODEL_SPEF)

# Read the functional constraints without port drive and load
# A driving cell on the clock port would be counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# Report the corner's slack as the model sees it
report_checks -path_delay max -format slack_only
report_checks -path_delay min -format slack_only

# Write the model
set library [file rootname [file tail $::env(MODEL_FILE)]]
write_timing_model -library_name $library -cell_name $DESIGN_NAME $::env(MODEL_FILE)
puts "timing model $library written"
