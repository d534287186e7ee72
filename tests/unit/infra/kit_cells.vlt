`verilator_config

// Lint only the project's sources, not the kit's cell models
lint_off -file "*/sky130_fd_sc_hd/verilog/*"
