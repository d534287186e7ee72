# Port drive, load, derates and budgets

# Drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_inputs]
set_load 0.015 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/sky130_sram_*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/sky130_sram_*}]

# No cell meets the 0.04 ns limit of the SRAM address and mask pins.
# Hold every net to 1.0 ns instead, which the macros' flat constraint tables accept.
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl

# Pipeline port
set outside [at_mean_arrival $core_port_clock]
set pipe_inputs [get_ports {pipe_wr_valid pipe_wr_addr[*] pipe_wr_data[*] pipe_wr_be[*] pipe_rd_valid pipe_rd_addr[*] pipe_rdata_ready}]
set pipe_outputs [get_ports {pipe_wr_ready pipe_rd_ready pipe_rdata_valid pipe_rdata[*]}]
set_input_delay {*}$outside -max 5.3 $pipe_inputs
set_input_delay {*}$outside -min 0.0 $pipe_inputs
set_output_delay {*}$outside -max 5.3 $pipe_outputs
set_output_delay {*}$outside -min 0.0 $pipe_outputs

# Display port
set disp_inputs [get_ports {disp_ready disp_frame}]
set disp_outputs [get_ports {disp_valid disp_data[*]}]
set_input_delay {*}$outside -max 6.0 $disp_inputs
set_input_delay {*}$outside -min 0.0 $disp_inputs
set_output_delay {*}$outside -max 6.0 $disp_outputs
set_output_delay {*}$outside -min 0.0 $disp_outputs

# Host port
set host_inputs [get_ports {host_wr_valid host_wr_data[*] host_rd_ready}]
set host_outputs [get_ports {host_wr_ready host_rd_valid host_rd_data[*]}]
set_input_delay {*}$outside -max 7.3 $host_inputs
set_input_delay {*}$outside -min 0.0 $host_inputs
set_output_delay {*}$outside -max 7.3 $host_outputs
set_output_delay {*}$outside -min 0.0 $host_outputs

# PHY port
set outside [at_mean_arrival $mem_port_clock]
set dfi_inputs [get_ports {dfi_rddata_valid dfi_rddata[*]}]
set dfi_outputs [get_ports {dfi_cke dfi_cs_n dfi_ras_n dfi_cas_n dfi_we_n dfi_bank[*] dfi_address[*] dfi_wrdata_en dfi_wrdata[*] dfi_wrdata_mask[*] dfi_rddata_en}]
set_input_delay {*}$outside -max 5.0 $dfi_inputs
set_input_delay {*}$outside -min 0.0 $dfi_inputs
set_output_delay {*}$outside -max 5.0 $dfi_outputs
set_output_delay {*}$outside -min 0.0 $dfi_outputs

# Register ring
set outside [at_mean_arrival $ring_port_clock]
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$outside -max 16.0 $ring_inputs
set_input_delay {*}$outside -min 0.0 $ring_inputs
set_output_delay {*}$outside -max 16.0 $ring_outputs
set_output_delay {*}$outside -min 0.0 $ring_outputs

# Test ports
set outside [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_mode scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 25.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 25.0 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# scan_domain changes only while scan_clk is held low, and every path from it ends in a controller's synchronizer.
# It counts from a scan_clk edge, is bounded like a crossing, and has no hold check.
set_input_delay -clock scan_clk 0.0 [get_ports scan_domain]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports scan_domain]
set_false_path -hold -from [get_ports scan_domain]

# The resets assert asynchronously and are released through a synchronizer in each domain.
# Bound them so that every synchronizer sees the same release, and leave hold unchecked on them.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_mem_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_mem_n rst_ring_n}]
