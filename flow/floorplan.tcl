# Floorplan of kairouan_fbc

source flow/setup.tcl
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $DESIGN_NAME

# Size the outline
# After synthesis and the scan swap the cells take 0.554 mm2 and the eight SRAMs 1.726 mm2.
# Taps every 14 um take 1.1% of the core, so at 45% the core needs (0.554 + 1.726) / 0.439 = 5.19 mm2.
# The margins of 22 sites and 4 rows keep the rows on the die's site grid.
# A 6:1 die of that area then holds a core of 339 rows of 12267 sites, 5642.82 um by 922.08 um,
# and measures 5663.06 um by 943.84 um.
set core_left 10.12
set core_bottom 10.88
set core_width 5642.82
set core_height 922.08
initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_left}] [expr {$core_height + 2 * $core_bottom}]] \
  -core_area [list $core_left $core_bottom [expr {$core_left + $core_width}] [expr {$core_bottom + $core_height}]]
source $PLATFORM_DIR/make_tracks.tcl

source flow/macros.tcl

# Cut the rows and place taps
# Rows are cut around each macro and its halo, and pieces too short for a tap are dropped.
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME \
  -halo_width_x [lindex $MACRO_PLACE_HALO 0] -halo_width_y [lindex $MACRO_PLACE_HALO 1] \
  -row_min_width [expr {2 * $TAP_DISTANCE}]

source flow/scan_swap.tcl
read_constraints func
source flow/pins.tcl
source flow/pdn.tcl

save_stage floorplan

# Compare the starting utilization with its target
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set used 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set core [[ord::get_db_block] getCoreArea]
puts [format "starting utilization %.1f%%, target %d%%" \
  [expr {100.0 * $used / ([$core dx] * double([$core dy]))}] $CORE_UTILIZATION]
