# Power grid

# Connect the supply pins of cells and macros
add_global_connection -net $POWER_NET -pin_pattern {^VPWR$} -power
add_global_connection -net $POWER_NET -pin_pattern {^VPB$}
add_global_connection -net $POWER_NET -pin_pattern {^vccd1$}
add_global_connection -net $GROUND_NET -pin_pattern {^VGND$} -ground
add_global_connection -net $GROUND_NET -pin_pattern {^VNB$}
add_global_connection -net $GROUND_NET -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $POWER_NET -ground $GROUND_NET

# Draw the block grid
# The met5 straps are the chip grid's own straps over this block and its only supply pins.
# They run east to west at a 60 um pitch, with the first power strap 10 um above the core's south edge.
# The chip can feed them only at the block's west and east edges, so they are 6.4 um wide: at 3.2 um the
# middle of the block dropped 37 mV (2.05%) in the workload, more than the block's share of the drop.
define_pdn_grid -name block -voltage_domains CORE -pins $SUPPLY_PIN_LAYER -starts_with POWER
add_pdn_stripe -grid block -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid block -layer met4 -width 1.6 -pitch 40.0 -offset 10.0
add_pdn_stripe -grid block -layer met5 -width 6.4 -pitch 60.0 -offset 10.0 -extend_to_boundary
add_pdn_connect -grid block -layers {met1 met4}
add_pdn_connect -grid block -layers {met4 met5}

# Reach the SRAM supply rings
# The rings lie inside the macros' met1 to met4 obstruction, so only via4 from the met5 straps reaches them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {sky130_sram_.*} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
