# Idle power of the routed block

source flow/setup.tcl

# Read the typical views
# Idle power is quoted at the typical corner, where the workload's power is judged.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_liberty $::env(TYPICAL_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(IDLE_DB)

# Extract the wires with the kit's nominal rules
# Timing and power see the extraction only once it has been written and read back.
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
write_spef $::env(IDLE_SPEF)
read_spef $::env(IDLE_SPEF)

# Run the functional clocks and hold everything else still
# scan_clk is held low in functional use. No port toggles, so no register toggles either, and what
# remains is the clock network, the clock pins of registers and SRAMs, and leakage.
create_clock -name clk_core -period 13.333 [get_ports clk_core]
create_clock -name clk_mem -period 10.0 [get_ports clk_mem]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_mode scan_en scan_clk}]
set_power_activity -input -activity 0.0 -duty 0.5

# Report the power by group
# The SRAMs stand in the macro group, from their typical view alone.
report_power -digits 5
