# Electrical repair and detailed placement

source flow/setup.tcl
read_libraries
read_db $::env(GLOBAL_DB)
read_constraints func
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
run_hook place

# Repair slew, load and fanout
# scan_en and scan_mode are held by case analysis in this mode, yet they fan out to every scan flop and reset.
estimate_parasitics -placement
repair_design -case_ports
save_stage 3_2_repair

# Legalize
# Tie cells next to some gates break a well rule, so they keep a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
save_stage 3_3_detail
write_verilog -remove_cells [list $TAP_CELL_NAME] $::env(RESULTS_DIR)/3_3_detail.v
