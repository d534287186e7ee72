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

# Refuted proof
# Reads the checker's report and passes when the proof found a difference, not when it was undecided, and
# when a register of the given list is among the points that differ.
EQUIV_REFUTED := python3 $(CURDIR)/tools/hooks/equiv_refuted.py

# Simulation
# Own checks call the simulator only through this hook: LIST TOP [arguments].
export SIMULATE := $(CURDIR)/tools/hooks/simulate.sh

# Equivalence of a module and a mutant of it, from a reset
export MUTANT_EQUIVALENCE := $(CURDIR)/tools/hooks/mutant_equivalence.sh

# Equivalence of each gated unit with its release 1.1 RTL
# Release 3.0 changes the function of the merge and clear engine, the memory side and the combining buffer, and
# so of the whole block, which are therefore no longer compared; the benches stand for them. Each unit is proved at the parameters that the block gives it, with the test enable of its clock gates low.
# The SRAM macros are compared at their pins, where the gated port clocks differ by design, since a deselected
# edge does nothing in the macro. So each SRAM wrapper must differ at exactly its two macro clock pins, and every
# unit that holds macros is proved again with those two pins on the free clock. A proof that ends without an
# answer is listed as undecided, and fails the target like a difference unless UNIT_EQUIVALENCE_UNDECIDED
# names it.
export UNIT_EQUIVALENCE := $(CURDIR)/tools/hooks/unit_equivalence.sh
UNIT_EQUIVALENCE_BASE ?= 145e7a1
UNIT_EQUIVALENCE_DIR = $(shell realpath -m $(BUILD))/unit_equivalence
UNIT_EQUIVALENCE_CASE ?= tests/cases/equivalence/fbc_rbuf_drain.wrong_enable.sed
MACRO_CLOCK_PINS := u_unit.u_macro.clk0, u_unit.u_macro.clk1

# Proofs that end without an answer and are listed as misses
# Any undecided proof fails the target unless it is named here.
UNIT_EQUIVALENCE_UNDECIDED ?=

define unit_equivalence_sources
	rm -rf $(1)
	mkdir -p $(1)/golden $(1)/candidate/models $(1)/free_macro_clocks
	git archive $(UNIT_EQUIVALENCE_BASE) rtl | tar -x -C $(1)/golden --strip-components=1
	cp rtl/*.sv $(1)/candidate/
	cp rtl/models/*.v $(1)/candidate/models/
	cp -r $(1)/candidate/. $(1)/free_macro_clocks/
	sed -i -e 's/\.clk0(p0_clk)/.clk0(clk)/' -e 's/\.clk1(p1_clk)/.clk1(clk)/' $(1)/free_macro_clocks/fbc_sram_*.sv
	! grep -q '\.clk[01](p[01]_clk)' $(1)/free_macro_clocks/fbc_sram_*.sv
endef

# NAME TOP CANDIDATE OPTIONS
define prove_unit
	THREADS=$(NUM_CORES) $(UNIT_EQUIVALENCE) $(UNIT_EQUIVALENCE_DIR)/$(1) $(1) $(2) $(UNIT_EQUIVALENCE_DIR)/golden \
	  $(UNIT_EQUIVALENCE_DIR)/$(3) $(4) || true
endef

.PHONY: unit-equivalence unit-equivalence-negative

unit-equivalence: $(MACRO_LIBS)
	$(call unit_equivalence_sources,$(UNIT_EQUIVALENCE_DIR))
	$(call prove_unit,fbc_sram_32x256,fbc_sram_32x256,candidate,--clock clk --expect-difference "$(MACRO_CLOCK_PINS)")
	$(call prove_unit,fbc_sram_32x512,fbc_sram_32x512,candidate,--clock clk --expect-difference "$(MACRO_CLOCK_PINS)")
	$(call prove_unit,fbc_sram_8x1024,fbc_sram_8x1024,candidate,--clock clk --expect-difference "$(MACRO_CLOCK_PINS)")
	$(call prove_unit,fbc_sram_32x256.free,fbc_sram_32x256,free_macro_clocks,--clock clk)
	$(call prove_unit,fbc_sram_32x512.free,fbc_sram_32x512,free_macro_clocks,--clock clk)
	$(call prove_unit,fbc_sram_8x1024.free,fbc_sram_8x1024,free_macro_clocks,--clock clk)
	$(call prove_unit,fbc_rbuf_drain.64,fbc_rbuf_drain,candidate,--param WIDTH=64 --clock clk)
	$(call prove_unit,fbc_rbuf_drain.32,fbc_rbuf_drain,candidate,--param WIDTH=32 --clock clk)
	$(call prove_unit,fbc_rbuf_pipe.free,fbc_rbuf_pipe,free_macro_clocks,--clock clk)
	$(call prove_unit,fbc_rbuf_disp.free,fbc_rbuf_disp,free_macro_clocks,--clock clk)
	$(call prove_unit,fbc_rbuf_host.free,fbc_rbuf_host,free_macro_clocks,--clock clk)
	$(call prove_unit,fbc_read_bufs.free,fbc_read_bufs,free_macro_clocks,--clock clk)
	$(call prove_unit,fbc_cdc_fifo.pipe_queue,fbc_cdc_fifo,candidate,--param WIDTH=23 --param DEPTH=8 \
	  --clock wr_clk --clock rd_clk)
	$(call prove_unit,fbc_cdc_fifo.write_data,fbc_cdc_fifo,candidate,--param WIDTH=72 --param DEPTH=16 \
	  --clock wr_clk --clock rd_clk)
	$(call prove_unit,fbc_cdc_fifo.host_queue,fbc_cdc_fifo,candidate,--param WIDTH=95 --param DEPTH=8 \
	  --clock wr_clk --clock rd_clk)
	$(call prove_unit,fbc_cdc_fifo.display_queue,fbc_cdc_fifo,candidate,--param WIDTH=21 --param DEPTH=4 \
	  --clock wr_clk --clock rd_clk)
	$(call prove_unit,fbc_cdc_fifo.read_return,fbc_cdc_fifo,candidate,--param WIDTH=66 --param DEPTH=32 \
	  --clock wr_clk --clock rd_clk)
	$(call prove_unit,fbc_microcode,fbc_microcode,candidate,--clock clk)
	@echo "unit equivalence: results against $(UNIT_EQUIVALENCE_BASE), seconds each"
	@column -t -s "$$(printf '\t')" $(UNIT_EQUIVALENCE_DIR)/results.tsv | cut -c1-160
	@awk -F '\t' -v listed=" $(UNIT_EQUIVALENCE_UNDECIDED) " '$$2 == "undecided" && index(listed, " " $$1 " ") \
	    {print "unit equivalence: " $$1 " UNDECIDED, a listed miss: the bench stands for it"}' $(UNIT_EQUIVALENCE_DIR)/results.tsv
	@test $$(awk -F '\t' -v listed=" $(UNIT_EQUIVALENCE_UNDECIDED) " '$$2 != "equivalent" && $$2 != "differs as expected" && \
	    !($$2 == "undecided" && index(listed, " " $$1 " ")) {print}' $(UNIT_EQUIVALENCE_DIR)/results.tsv | wc -l) -eq 0 || \
	  { echo "unit equivalence: FAIL, not every unit was proved equal"; exit 1; }
	@echo "unit equivalence: PASS, every unit proved equal but those listed as undecided, the SRAM wrappers but for" \
	  "their gated macro clocks; listed as undecided: $(or $(UNIT_EQUIVALENCE_UNDECIDED),none)"

# A drain whose hold words load at the head index in place of the tail must be proved different
unit-equivalence-negative: $(MACRO_LIBS)
	$(call unit_equivalence_sources,$(UNIT_EQUIVALENCE_DIR)_negative)
	sed -f $(UNIT_EQUIVALENCE_CASE) rtl/fbc_rbuf_drain.sv >$(UNIT_EQUIVALENCE_DIR)_negative/candidate/fbc_rbuf_drain.sv
	! cmp -s rtl/fbc_rbuf_drain.sv $(UNIT_EQUIVALENCE_DIR)_negative/candidate/fbc_rbuf_drain.sv
	status=0; THREADS=$(NUM_CORES) $(UNIT_EQUIVALENCE) $(UNIT_EQUIVALENCE_DIR)_negative/fbc_rbuf_drain.64 \
	  fbc_rbuf_drain.64 fbc_rbuf_drain $(UNIT_EQUIVALENCE_DIR)_negative/golden $(UNIT_EQUIVALENCE_DIR)_negative/candidate \
	  --param WIDTH=64 --clock clk || status=$$?; \
	test $$status -eq 1 && echo "unit-equivalence-negative: $(notdir $(UNIT_EQUIVALENCE_CASE)) was proved different as it should"
