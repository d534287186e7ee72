# Floorplan of kairouan_fbc

source flow/setup.tcl
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $DESIGN_NAME

# Size the outline
# After synthesis and the scan swap the cells take 0.606 mm2 and the eight SRAMs 1.726 mm2.
# Taps every 14 um take 1.1% of the core, so at 45% the core needs (0.606 + 1.726) / 0.439 = 5.312 mm2.
# The margins of 22 sites (10.12 um) and 4 rows (10.88 um) keep the rows on the die's site grid, so a 6:1 die
# has a core height h with (6 h + 110.32) h = 5.312 mm2, which gives 933.0 um and 343 rows of 2.72 um.
# The width is then 5.312 mm2 / 932.96 um rounded up to 12379 sites of 0.46 um, 5694.34 um, and the die
# measures 5714.58 um by 954.72 um, 5.456 mm2. The marker queue's fix then brought the cells to 0.607 mm2,
# which asks for two sites more, and the outline was kept, since they start at 45.0% in it. The end of this
# script prints the same steps for the cells that it has read, so that a new netlist's outline can be
# copied from there.
set core_left 10.12
set core_bottom 10.88
set core_width 5694.34
set core_height 932.96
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
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] eq $TAP_CELL_NAME} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $micron / $micron}]
puts [format "starting utilization %.1f%%, target %d%%" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] $CORE_UTILIZATION]

# Derive the 6:1 outline that these cells ask for
# The steps of the comment at the top, with the cells measured here and the taps' 1.1%.
set row_height 2.72
set site_width 0.46
set needed [expr {($cell_area + $macro_area) / ($CORE_UTILIZATION / 100.0 - 0.011)}]
set margin [expr {6 * 2 * $core_bottom - 2 * $core_left}]
set height [expr {(-$margin + sqrt($margin * $margin + 24 * $needed)) / 12}]
set rows [expr {round($height / $row_height)}]
set sites [expr {int(ceil($needed / ($rows * $row_height) / $site_width))}]
set die_width [expr {$sites * $site_width + 2 * $core_left}]
set die_height [expr {$rows * $row_height + 2 * $core_bottom}]
puts [format "cells %.3f mm2, taps %.3f mm2, macros %.3f mm2: a core of %.3f mm2 at %d%%" \
  [expr {$cell_area / 1e6}] [expr {$tap_area / 1e6}] [expr {$macro_area / 1e6}] [expr {$needed / 1e6}] $CORE_UTILIZATION]
puts [format "derived outline: %d rows of %d sites, core %.2f by %.2f um, die %.2f by %.2f um, %.0f um2, %.3f:1" \
  $rows $sites [expr {$sites * $site_width}] [expr {$rows * $row_height}] $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
puts [format "outline in use: core %.2f by %.2f um, die %.2f by %.2f um" \
  $core_width $core_height [expr {$core_width + 2 * $core_left}] [expr {$core_height + 2 * $core_bottom}]]
