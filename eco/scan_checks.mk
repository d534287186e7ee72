# Release 2.1 own checks of scan, four-state and clock trees

# The checks read the ECO's final folder and the patched copy of the sources. Their work files stay under
# the ECO folder, and their logs in the log folder begin with eco_.
ECO_DB := $(ECO_FINAL_DIR)/6_final.odb
ECO_CHECK_DIR := $(ECO_DIR)/checks

# Find the spare flops that the ECO wired, as those whose clock pin is no longer tied off
# The ECO picks its spares by place, so the checks take the names from the final netlist, and each check that
# uses them requires exactly the two flops of the flag.
ECO_FLOPS = $(shell awk 'BEGIN { RS = ";" } $$1 ~ /^sky130_fd_sc_hd__df/ && $$2 ~ /^spare_/ && \
  $$0 !~ /\.CLK\(spare_[a-z0-9_]*tie_net\)/ { print $$2 }' $(ECO_FINAL_DIR)/6_final.v)

define require_eco_flops
	@test $(words $(ECO_FLOPS)) -eq 2 || \
	  { echo "$@: $(words $(ECO_FLOPS)) wired spare flops in $(ECO_FINAL_DIR)/6_final.v, not 2: $(ECO_FLOPS)"; exit 1; }
	@echo "$@: wired spare flops $(ECO_FLOPS)"
endef

.PHONY: eco-scan-shift eco-scan-shift-negative eco-xprop eco-xprop-rtl eco-xprop-negative eco-clock-check \
  eco-clock-check-negative

# Scan shift through every chain of the routed netlist
# The two new flops join their chains through the spare muxes in front of their D pins.
eco-scan-shift: $(ECO_DB)
	$(call scan_shift_final,$(ECO_FINAL_DIR),$(ECO_CHECK_DIR)/scan)

# A chain cut at its input buffer must fail with exit 1, and so must a scan mux whose select is tied low,
# in the simulation, and a scan mux that drives no flop, in the tracing of the layout
ECO_SCAN_MUX_CASE := tests/cases/scan/mux_select_functional.sed
ECO_SCAN_LAYOUT_CASE := tests/cases/scan/mux_output_open.sed

eco-scan-shift-negative: $(ECO_DB)
	@mkdir -p $(ECO_CHECK_DIR)/scan
	$(call scan_shift_final_fails,$(ECO_FINAL_DIR),$(ECO_CHECK_DIR)/scan/negative)
	status=0; $(call scan_shift_final,$(ECO_FINAL_DIR),$(ECO_CHECK_DIR)/scan/negative_mux) \
	  --case $(ECO_SCAN_MUX_CASE) || status=$$?; \
	test $$status -eq 1; \
	grep -q "^scan_shift: chain [0-9]* length [0-9]*, .* fail$$" $(ECO_CHECK_DIR)/scan/negative_mux/run.log; \
	echo "$@: $(notdir $(ECO_SCAN_MUX_CASE)) failed as it should"
	status=0; $(call scan_shift_final,$(ECO_FINAL_DIR),$(ECO_CHECK_DIR)/scan/negative_layout) \
	  --def-case $(ECO_SCAN_LAYOUT_CASE) 2>&1 | tee $(ECO_CHECK_DIR)/scan/negative_layout.log || status=$$?; \
	test $$status -eq 1; \
	grep -q "^scan_chains: scan mux .* not the D pin of one plain flop" $(ECO_CHECK_DIR)/scan/negative_layout.log; \
	echo "$@: $(notdir $(ECO_SCAN_LAYOUT_CASE)) failed as it should"

# Four-state check of the final netlist and of the patched RTL
# Each run also reads STATUS after every reset, whose display_underrun bit must be known, and requires the
# flag's two flops known at those points, by their spare cell names in the netlist.
ECO_XPROP_SETTINGS = +refresh_interval=$(RELEASE_REFRESH_INTERVAL) +status_known=20
ECO_XPROP_RTL_WATCH := --watch u_dut.u_core_regs.underrun_armed --watch u_dut.u_core_regs.display_underrun
ECO_XPROP_NETLIST_WATCH = $(foreach flop,$(ECO_FLOPS),--watch u_dut.$(flop).Q)

eco-xprop: $(ECO_DB) $(ECO_DESIGN)
	$(require_eco_flops)
	BUILD_DIR=$(abspath $(BUILD)) scripts/xprop_check.sh --netlist $(ECO_FINAL_DIR)/6_final.v --rtl $(ECO_SRC)/rtl \
	  --work $(ECO_CHECK_DIR)/xprop_netlist $(ECO_XPROP_NETLIST_WATCH) $(ECO_XPROP_SETTINGS)

eco-xprop-rtl: $(ECO_DESIGN)
	BUILD_DIR=$(abspath $(BUILD)) scripts/xprop_check.sh --rtl $(ECO_SRC)/rtl --work $(ECO_CHECK_DIR)/xprop_rtl \
	  $(ECO_XPROP_RTL_WATCH) $(ECO_XPROP_SETTINGS)

# The patched RTL with the flag's reset taken out must fail with exit 1
ECO_XPROP_CASE := tests/cases/xprop/fbc_core_regs.display_underrun.sed

eco-xprop-negative: $(ECO_DESIGN)
	status=0; BUILD_DIR=$(abspath $(BUILD)) scripts/xprop_check.sh --rtl $(ECO_SRC)/rtl \
	  --work $(ECO_CHECK_DIR)/xprop_negative --case $(ECO_XPROP_CASE) $(ECO_XPROP_RTL_WATCH) \
	  $(ECO_XPROP_SETTINGS) || status=$$?; \
	test $$status -eq 1; \
	grep -q "^XPROP FAIL: STATUS bits unknown after" $(ECO_CHECK_DIR)/xprop_negative/run.log; \
	grep -q "^XPROP FAIL: watched registers unknown after" $(ECO_CHECK_DIR)/xprop_negative/run.log; \
	echo "$@: $(notdir $(ECO_XPROP_CASE)) failed as it should"

# Clock trees in every mode and corner, with the new flops among the core domain's clock pins
ECO_CLOCK_SINKS = $(foreach flop,$(ECO_FLOPS),core:$(flop)/CLK)

eco-clock-check: $(ECO_DB)
	$(require_eco_flops)
	$(MAKE) -o $(ECO_DB) clock-check CLOCK_CHECK_DB=$(ECO_DB) CLOCK_CHECK_WORK=$(ECO_CHECK_DIR)/clock \
	  CLOCK_CHECK_LOG=eco_clock_check CLOCK_CHECK_SINKS="$(ECO_CLOCK_SINKS)"

# Release 2.0's database, in which the two spare flops are on no tree, must fail the same check with exit 1
eco-clock-check-negative: $(FINAL_DIR)/6_final.odb $(ECO_DB)
	$(require_eco_flops)
	status=0; $(MAKE) -o $(FINAL_DIR)/6_final.odb clock-check CLOCK_CHECK_WORK=$(ECO_CHECK_DIR)/clock_negative \
	  CLOCK_CHECK_LOG=eco_clock_check_negative CLOCK_CHECK_SINKS="$(ECO_CLOCK_SINKS)" >/dev/null 2>&1 || status=$$?; \
	test $$status -ne 0; \
	test $$(grep -c "^FAIL core: spare_.*/CLK is not a clock pin of the tree" $(LOG_DIR)/eco_clock_check_negative.log) -eq 2; \
	echo "$@: release 2.0's database failed as it should"
