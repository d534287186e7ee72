# Global placement

source flow/setup.tcl
read_libraries
read_db $::env(FLOORPLAN_DB)
read_constraints func
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
run_hook place

global_placement -timing_driven -density $PLACE_DENSITY
source flow/scan_stitch.tcl
save_stage 3_1_global
write_verilog -remove_cells [list $TAP_CELL_NAME] $::env(RESULTS_DIR)/3_1_global.v
