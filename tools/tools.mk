# Tool commands of the flow

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck
SIMULATOR_TOOL := poppy

# Synthesis
RUN_SYNTHESIS = $(SYNTHESIS_TOOL) tools/synth.tcl

# Layout
# The layout scripts are plain OpenROAD Tcl, and the hooks add what only this tool offers.
RUN_LAYOUT = $(LAYOUT_TOOL) -exit
export TOOL_HOOKS := $(CURDIR)/tools/hooks

# Equivalence of the last placed netlist with the RTL
# The checker refuses a path through a link and inputs in its own folder,
# so it runs in the real build folder with its inputs one folder below.
# scan_out is taken off both sides, since the chains are stitched into it after synthesis.
EQUIV_DIR = $(shell realpath -m $(BUILD))/equiv
EQUIV_BUDGET_S ?= 900
comma := ,
empty :=
space := $(empty) $(empty)

define RUN_EQUIVALENCE
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	$(SYNTHESIS_TOOL) ref --top $(DESIGN_NAME) $(foreach lib,$(SLOW_LIB) $(MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(EQUIV_DIR)/inputs/reference.v $(RTL_FILES)
	perl -0pe 's/,\s*scan_out\)/)/; s/\n\s*scan_out,//; s/\boutput (\[7:0\] )?scan_out;/wire $$1scan_out;/' \
	  $(EQUIV_NETLIST) >$(EQUIV_DIR)/inputs/placed.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
	  "  - ['inputs/placed.v', 'inputs/reference.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN_NAME)'" \
	  "verilog_design2_top: '$(DESIGN_NAME)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(realpath $(SLOW_LIB) $(MACRO_LIBS))))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk_core, clk_mem, clk_ring, scan_clk]" \
	  "constants: {scan_en: 0}" \
	  "control_rule: off" \
	  "hints: ['inputs/stages']" \
	  "budget_wall_s: $(EQUIV_BUDGET_S)" \
	  "threads: $(NUM_CORES)" \
	  "report_json: report.json" \
	  "log_file: equiv.log" >$(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIVALENCE_TOOL) --config job.yaml
endef

# Simulation
# Own checks call the simulator only through this hook: LIST TOP [arguments].
export SIMULATE := $(CURDIR)/tools/hooks/simulate.sh

# Equivalence of a module and a mutant of it, from a reset
export MUTANT_EQUIVALENCE := $(CURDIR)/tools/hooks/mutant_equivalence.sh
