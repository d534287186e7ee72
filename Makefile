# Kairouan-FBC implementation

DESIGN_NAME := kairouan_fbc
BUILD ?= build
NUM_CORES ?= 8
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.PHONY: all synth floorplan global place reports picture routed-picture ci-flow equiv early check-floorplan \
  check-floorplan-negative scan-shift scan-shift-negative scan-shift-final scan-shift-final-negative xprop \
  xprop-negative clock-ctrl-sim head-latency head-latency-negative clear-color underrun extra-benches write-rate \
  bench-negative ci ci-signoff ci-layout signoff own-checks unit power-activity power-breakdown power-breakdown-negative \
  clean FORCE

all: place

# Kit views
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
KIT := $(PDK_ROOT)/sky130A/libs.ref
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SC_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SLOW_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8
MACRO_LEFS := $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/lef/$(sram).lef)

# Run-time copies of the SRAM views
# The kit's 0.04 ns slew limit on the address and mask pins is met by no cell and stops repair,
# so the copies drop it and the constraints set a limit of their own.
VIEWS_DIR := $(BUILD)/views
MACRO_LIBS := $(foreach sram,$(SRAMS),$(VIEWS_DIR)/$(sram).lib)

$(VIEWS_DIR)/%.lib: $(KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< >$@

# Sources
RTL_FILES := rtl/fbc_pkg.sv $(filter-out rtl/fbc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

# Synthesis settings
# Synthesis uses only the flops whose scan twins the constraints name, and no scan flop itself.
DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_* \
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__dfrbp_* \
  sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfrtn_* sky130_fd_sc_hd__edfxbp_*
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v

# Stage folders
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
LOG_DIR := $(BUILD)/logs
MODES := func shift capture

export DESIGN_NAME NUM_CORES PLATFORM_DIR TECH_LEF SC_LEF MACRO_LEFS SLOW_LIB FAST_LIB MACRO_LIBS
export RTL_FILES DONT_USE_CELLS SYNTH_DIR SYNTH_NETLIST

include tools/tools.mk
include model/model.mk
include flow/backend.mk
include flow/power.mk
include flow/views.mk
include tests/formal/mutants.mk

# Content stamps
# A stage is redone when the content of its inputs changes, not their dates.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; } >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@D) changed"; fi
endef

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.md5: $(MACRO_LIBS) FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) $(MACRO_LIBS) tools/synth.tcl,$(DONT_USE_CELLS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.md5
	@mkdir -p $(LOG_DIR)
	SDC_FILE=constraints/func.sdc $(RUN_SYNTHESIS) 2>&1 | tee $(LOG_DIR)/synth.log

# Floorplan, macros, pins, scan swap and power grid
floorplan: $(FLOORPLAN_DIR)/floorplan.odb

FLOORPLAN_SCRIPTS := flow/setup.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pin_positions.txt flow/scan_swap.tcl \
  flow/pdn.tcl

$(FLOORPLAN_DIR)/inputs.md5: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(SDC_FILES) $(FLOORPLAN_SCRIPTS))

$(FLOORPLAN_DIR)/floorplan.odb: $(FLOORPLAN_DIR)/inputs.md5
	@mkdir -p $(LOG_DIR)
	RESULTS_DIR=$(FLOORPLAN_DIR) $(RUN_LAYOUT) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/floorplan.log

# Global placement
global: $(PLACE_DIR)/3_1_global.odb

$(PLACE_DIR)/global.md5: $(FLOORPLAN_DIR)/floorplan.odb FORCE
	$(call stamp,$(FLOORPLAN_DIR)/floorplan.odb $(SDC_FILES) flow/setup.tcl flow/place_global.tcl flow/scan_stitch.tcl)

$(PLACE_DIR)/3_1_global.odb: $(PLACE_DIR)/global.md5
	@mkdir -p $(LOG_DIR)
	RESULTS_DIR=$(PLACE_DIR) FLOORPLAN_DB=$(FLOORPLAN_DIR)/floorplan.odb \
	  $(RUN_LAYOUT) flow/place_global.tcl 2>&1 | tee $(LOG_DIR)/place_global.log

# Repair and detailed placement
place: $(PLACE_DIR)/3_3_detail.odb reports picture

$(PLACE_DIR)/detail.md5: $(PLACE_DIR)/3_1_global.odb FORCE
	$(call stamp,$(PLACE_DIR)/3_1_global.odb $(SDC_FILES) flow/setup.tcl flow/place_detail.tcl flow/clock_gates.tcl flow/spares.tcl)

$(PLACE_DIR)/3_3_detail.odb: $(PLACE_DIR)/detail.md5
	@mkdir -p $(LOG_DIR)
	RESULTS_DIR=$(PLACE_DIR) GLOBAL_DB=$(PLACE_DIR)/3_1_global.odb \
	  $(RUN_LAYOUT) flow/place_detail.tcl 2>&1 | tee $(LOG_DIR)/place_detail.log

# Reports by mode
reports: $(foreach mode,$(MODES),$(PLACE_DIR)/report_$(mode).txt)

$(PLACE_DIR)/report_%.txt: $(PLACE_DIR)/3_3_detail.odb flow/report.tcl $(SDC_FILES)
	RESULTS_DIR=$(PLACE_DIR) REPORT_DB=$< MODE=$* CHECK=0 \
	  $(RUN_LAYOUT) flow/report.tcl 2>&1 | tee $(LOG_DIR)/report_$*.log >$@.new
	mv $@.new $@
	grep -E '^(placed_cells|utilization_pct|FAIL)' $@ || true
	sed -n '/worst slack by group/,/^$$/p' $@

# Picture of the placed block
picture: $(PLACE_DIR)/$(DESIGN_NAME)_placed.png

$(PLACE_DIR)/$(DESIGN_NAME)_placed.png: $(PLACE_DIR)/3_3_detail.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACE_DIR)/3_3_detail.def PICTURE=$@ \
	  openroad -no_splash -exit flow/picture.tcl 2>&1 | tail -1
	test -s $@

# Picture of the routed block
ROUTED_PICTURE := $(FINAL_DIR)/$(DESIGN_NAME)_routed.png

routed-picture: $(ROUTED_PICTURE)

$(ROUTED_PICTURE): $(FINAL_DIR)/6_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DIR)/6_final.def PICTURE=$@ PICTURE_KIND=routed \
	  openroad -no_splash -exit flow/picture.tcl 2>&1 | tail -1
	test -s $@

# Continuous integration flow
# Global placement, then in every mode a check that fails on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply.
ci-flow: $(PLACE_DIR)/3_1_global.odb
	for mode in $(MODES); do \
	  RESULTS_DIR=$(PLACE_DIR) REPORT_DB=$< MODE=$$mode CHECK=1 \
	    $(RUN_LAYOUT) flow/report.tcl >$(LOG_DIR)/ci_$$mode.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -hE '^(placed_cells|utilization_pct|FAIL|report for)' $(foreach mode,$(MODES),$(LOG_DIR)/ci_$(mode).log); \
	exit $$status

# Equivalence of the globally placed netlist with the RTL
EQUIV_NETLIST = $(PLACE_DIR)/3_1_global.v

equiv: $(PLACE_DIR)/3_1_global.odb
	$(RUN_EQUIVALENCE)

# Early sign-off on the globally placed layout
# The sign-off configuration names the SRAM views with antenna gate areas, so they are made here too.
early: $(PLACE_DIR)/3_1_global.odb $(ANTENNA_LEFS)
	signoff run signoff/$(DESIGN_NAME).toml -D build=$(BUILD) --early $(PLACE_DIR)/3_1_global.def

# Floorplan and scan targets
# Global placement leaves cells across the halos, so the check reads the legalized placement.
check-floorplan: $(PLACE_DIR)/3_3_detail.odb
	python3 scripts/check_floorplan.py --def $(PLACE_DIR)/3_3_detail.def --settings flow/setup.tcl \
	  --lef $(TECH_LEF) --lef $(SC_LEF) $(foreach lef,$(MACRO_LEFS),--lef $(lef))

# The spare case must fail with each line of its list.
check-floorplan-negative:
	if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --settings tests/cases/setup_bad.tcl \
	    --lef $(TECH_LEF) --lef $(SC_LEF) $(foreach lef,$(MACRO_LEFS),--lef $(lef)); then \
	  echo "check-floorplan-negative: the bad floorplan passed"; exit 1; \
	else \
	  echo "check-floorplan-negative: the bad floorplan failed as it should"; \
	fi
	@mkdir -p $(LOG_DIR)
	if python3 scripts/check_floorplan.py --def tests/cases/spares_bad.def --settings flow/setup.tcl \
	    --lef $(TECH_LEF) --lef $(SC_LEF) $(foreach lef,$(MACRO_LEFS),--lef $(lef)) >$(LOG_DIR)/check_spares_negative.log; then \
	  echo "check-floorplan-negative: the bad spare clusters passed"; exit 1; \
	fi
	while read -r line; do \
	  grep -qxF "$$line" $(LOG_DIR)/check_spares_negative.log || { echo "check-floorplan-negative: no line '$$line'"; exit 1; }; \
	done <tests/cases/spares_bad.txt
	echo "check-floorplan-negative: the bad spare clusters failed as they should"

# Everything that continuous integration runs
# The bench, its mutants and, since the RTL freeze, its coverage run beside the layout steps, since
# neither needs the other.
ci:
	$(MAKE) -j 2 ci-signoff ci-layout

ci-signoff:
	signoff run signoff/$(DESIGN_NAME).toml -D build=$(BUILD) --only lock,design,bench,mutants,coverage \
	  --out $(BUILD)/signoff_ci

ci-layout:
	$(MAKE) ci-flow
	$(MAKE) -j 2 equiv early
	$(MAKE) check-floorplan check-floorplan-negative
	$(MAKE) -j 1 scan-shift scan-shift-negative xprop clock-ctrl-sim head-latency head-latency-negative bench-negative

# Sign-off
# Builds the block through its GDS and views, runs every check of the sign-off command, and then the own checks
# on the same database, whatever the verdict. The two run one after the other, so that their memory peaks never
# meet. The target fails if either fails; a verdict of OPEN, with every miss listed in signoff/pending, is not a
# failure. SIGNOFF_FLAGS passes --record or --release.
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
BUILT_STAGES := -o $(FINAL_DIR)/6_final.odb -o $(PLACE_DIR)/3_3_detail.odb -o $(PLACE_DIR)/3_1_global.odb

signoff: $(GDS_FILE) $(ANTENNA_LEFS) $(RELEASED_VIEWS)
	@mkdir -p $(LOG_DIR)
	SECONDS=0; status=0; \
	scripts/memory_peak.sh $(LOG_DIR)/memory_peak.txt & sampler=$$!; \
	signoff run signoff/$(DESIGN_NAME).toml -D build=$(BUILD) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_DIR) 2>&1 | tee $(LOG_DIR)/signoff.log || status=1; \
	echo "signoff: the sign-off command took $$((SECONDS / 60)) min $$((SECONDS % 60)) s"; \
	own_status=0; $(MAKE) own-checks OWN_CHECKS_FLAGS="$(BUILT_STAGES)" >$(LOG_DIR)/own_checks.log 2>&1 || own_status=1; \
	tail -n 40 $(LOG_DIR)/own_checks.log; \
	if [ $$own_status -ne 0 ]; then echo "signoff: own checks failed, see $(LOG_DIR)/own_checks.log"; status=1; fi; \
	echo "signoff: sign-off and own checks took $$((SECONDS / 60)) min $$((SECONDS % 60)) s after the builds"; \
	kill $$sampler; wait $$sampler || true; \
	echo "signoff: peak memory in use $$(cat $(LOG_DIR)/memory_peak.txt)"; \
	exit $$status

# Every own check of the release
# Each check runs in a make of its own, with the built stages that the sign-off target passes in
# OWN_CHECKS_FLAGS taken as made, so that none of them is remade. Its log goes to the log folder as
# own_CHECK.log, and the target fails at the end if any check failed.
OWN_CHECKS_FLAGS ?=
OWN_CHECKS := check-floorplan check-floorplan-negative clock-check clock-check-negative scan-shift \
  scan-shift-negative scan-shift-final scan-shift-final-negative xprop xprop-negative clock-ctrl-sim head-latency \
  head-latency-negative bench-negative equiv views views-check-negative idle-target idle-target-negative \
  idle-power-negative unit-equivalence unit-equivalence-negative write-rate unit

own-checks:
	@mkdir -p $(LOG_DIR)
	SECONDS=0; failed=""; \
	for check in $(OWN_CHECKS); do \
	  start=$$SECONDS; status=0; \
	  $(MAKE) --no-print-directory $(OWN_CHECKS_FLAGS) $$check >$(LOG_DIR)/own_$$check.log 2>&1 || status=$$?; \
	  tail -n 3 $(LOG_DIR)/own_$$check.log; \
	  if [ $$status -eq 0 ]; then verdict=passed; else verdict=FAILED; failed="$$failed $$check"; fi; \
	  echo "own-checks: $$check $$verdict in $$((SECONDS - start)) s"; \
	done; \
	echo "own-checks: all checks took $$((SECONDS / 60)) min $$((SECONDS % 60)) s"; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

clean: clean-views
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(VIEWS_DIR) $(LOG_DIR) $(BUILD)/equiv $(CTS_DIR) $(ROUTE_DIR) $(FINAL_DIR)

# Scan shift simulation through every chain of the stitched netlist
scan-shift: $(PLACE_DIR)/3_1_global.odb
	BUILD_DIR=$(abspath $(BUILD)) PLACE_DIR=$(abspath $(PLACE_DIR)) scripts/scan_shift_sim.sh

# A cut chain and a register clock gate held shut must each fail the shift simulation, with exit 1 and not 2
scan-shift-negative: $(PLACE_DIR)/3_1_global.odb
	status=0; BUILD_DIR=$(abspath $(BUILD)) PLACE_DIR=$(abspath $(PLACE_DIR)) \
	  scripts/scan_shift_sim.sh --case tests/cases/scan/chain_cut.sed || status=$$?; \
	test $$status -eq 1 && echo "scan-shift-negative: the cut chain failed as it should"
	status=0; BUILD_DIR=$(abspath $(BUILD)) PLACE_DIR=$(abspath $(PLACE_DIR)) \
	  scripts/scan_shift_sim.sh --case tests/cases/scan/gate_closed.sed || status=$$?; \
	test $$status -eq 1 && echo "scan-shift-negative: the closed clock gate failed as it should"

# Scan shift simulation through every chain of the routed netlist
# The chains are traced in the routed DEF, through the buffers that repair put on them after stitching.
define scan_shift_final
BUILD_DIR=$(abspath $(BUILD)) scripts/scan_shift_sim.sh --netlist $(1)/6_final.v --def $(1)/6_final.def --work $(2)
endef

scan-shift-final: $(FINAL_DIR)/6_final.odb
	$(call scan_shift_final,$(FINAL_DIR),$(BUILD)/scan_final)

# A chain cut at its input buffer must fail the routed netlist's shift simulation, with exit 1 and not 2
SCAN_FINAL_CASE := tests/cases/scan/input_buffer_cut.sed

define scan_shift_final_fails
	status=0; $(call scan_shift_final,$(1),$(2)) --case $(SCAN_FINAL_CASE) || status=$$?; \
	test $$status -eq 1 && echo "$@: the chain cut at its input buffer failed as it should"
endef

scan-shift-final-negative: $(FINAL_DIR)/6_final.odb
	$(call scan_shift_final_fails,$(FINAL_DIR),$(BUILD)/scan_final/negative)

# Four-state check that no control output is unknown after each reset
# Each run also reads REFRESH_INTERVAL back after every reset, which must give the release's reset value.
# It also reads STATUS after every reset, whose display_underrun bit must be known, and requires the flag's two
# registers known at those points.
RELEASE_REFRESH_INTERVAL := 750
XPROP_SETTINGS := --watch u_dut.u_core_regs.underrun_armed --watch u_dut.u_core_regs.display_underrun \
  +refresh_interval=$(RELEASE_REFRESH_INTERVAL) +status_known=20

xprop:
	BUILD_DIR=$(abspath $(BUILD)) scripts/xprop_check.sh $(XPROP_SETTINGS)

# A write skid flag without reset must fail the four-state check with exit 1, and so must a write stage flag
# without reset, which leaves only clock gate enables unknown, and the underrun flag without its reset
xprop-negative:
	status=0; BUILD_DIR=$(abspath $(BUILD)) scripts/xprop_check.sh --work $(BUILD)/xprop/negative \
	  --case tests/cases/xprop/fbc_pipe_in.sed $(XPROP_SETTINGS) || status=$$?; \
	test $$status -eq 1; \
	grep -q "^XPROP FAIL: .* with an unknown control output" $(BUILD)/xprop/negative/run.log; \
	echo "xprop-negative: fbc_pipe_in.sed failed as it should"
	status=0; BUILD_DIR=$(abspath $(BUILD)) scripts/xprop_check.sh --work $(BUILD)/xprop/negative_gate \
	  --case tests/cases/xprop/fbc_wcb.store_valid.sed $(XPROP_SETTINGS) || status=$$?; \
	test $$status -eq 1; \
	grep -q "^XPROP FAIL: .* clock gates with an unknown enable" $(BUILD)/xprop/negative_gate/run.log; \
	echo "xprop-negative: fbc_wcb.store_valid.sed failed as it should"
	status=0; BUILD_DIR=$(abspath $(BUILD)) scripts/xprop_check.sh --work $(BUILD)/xprop/negative_underrun \
	  --case tests/cases/xprop/fbc_core_regs.display_underrun.sed $(XPROP_SETTINGS) || status=$$?; \
	test $$status -eq 1; \
	grep -q "^XPROP FAIL: STATUS bits unknown after" $(BUILD)/xprop/negative_underrun/run.log; \
	grep -q "^XPROP FAIL: watched registers unknown after" $(BUILD)/xprop/negative_underrun/run.log; \
	echo "xprop-negative: fbc_core_regs.display_underrun.sed failed as it should"

# Unit benches of the infrastructure, the pipeline port, the combining buffer and the slice turns
unit:
	BUILD_DIR=$(abspath $(BUILD)) tests/unit/infra/run_benches.sh

# Clock controller simulation over 200 capture windows
clock-ctrl-sim:
	BUILD_DIR=$(abspath $(BUILD)) scripts/clock_ctrl_sim.sh

# Head-to-port latency of the sequencer, probed in the RTL
head-latency:
	BUILD_DIR=$(abspath $(BUILD)) scripts/bench_case.sh --probe +test=banks +seed=6

# Bench runs on edited RTL that must fail with exit 1 and the message given
define bench_case_fails
	status=0; BUILD_DIR=$(abspath $(BUILD)) scripts/bench_case.sh $(1) || status=$$?; \
	test $$status -eq 1; \
	grep -q "$(2)" $(BUILD)/bench_case/run.log; \
	echo "$@: $(notdir $(filter %.sed,$(1))) failed as it should"
endef

head-latency-negative:
	$(call bench_case_fails,--probe --case tests/cases/bench/fbc_sequencer.late_head.sed +test=banks +seed=6,from the queue head$(comma) at most)

# Clear color bench on the RTL, as sign-off runs it beside the locked bench
CLEAR_COLOR_RUN := --extra fbc_clear_color_tb +seed=13

clear-color:
	BUILD_DIR=$(abspath $(BUILD)) scripts/bench_case.sh $(CLEAR_COLOR_RUN)

# Display underrun bench on the RTL
UNDERRUN_RUN := --extra fbc_underrun_tb +seed=21

underrun:
	BUILD_DIR=$(abspath $(BUILD)) scripts/bench_case.sh $(UNDERRUN_RUN)

# Extra benches of the flush, the clear status, the ring below the refresh bound, the slice turns and the slice
# shares beside the display
FLUSH_RUN := --extra fbc_flush_tb +seed=5
CLEAR_STATUS_RUN := --extra fbc_clear_status_tb +seed=7
REFRESH_RING_RUN := --extra fbc_refresh_ring_tb +seed=3
SLICE_TURN_RUN := --extra fbc_slice_turn_tb +seed=5
SLICE_SHARE_RUN := --extra fbc_slice_share_tb +seed=9

extra-benches:
	BUILD_DIR=$(abspath $(BUILD))/flush scripts/bench_case.sh $(FLUSH_RUN)
	BUILD_DIR=$(abspath $(BUILD))/clear_status scripts/bench_case.sh $(CLEAR_STATUS_RUN)
	BUILD_DIR=$(abspath $(BUILD))/refresh_ring scripts/bench_case.sh $(REFRESH_RING_RUN)
	BUILD_DIR=$(abspath $(BUILD))/slice_turn scripts/bench_case.sh $(SLICE_TURN_RUN)
	BUILD_DIR=$(abspath $(BUILD))/slice_share scripts/bench_case.sh $(SLICE_SHARE_RUN)

# Sustained pipeline write rate on the RTL, which fails below 81.98% of offered cycles
WRITE_RATE_RUN := --extra fbc_write_rate_tb +seed=1

write-rate:
	BUILD_DIR=$(abspath $(BUILD))/write_rate scripts/bench_case.sh $(WRITE_RATE_RUN)

bench-negative: clear-color underrun extra-benches
	$(call bench_case_fails,--case tests/cases/bench/fbc_ring.short_frame.sed +test=ring +seed=11,run of 1 bytes)
	$(call bench_case_fails,--case tests/cases/bench/fbc_ring.long_frame.sed +test=ring +seed=11,byte 6 forwarded)
	$(call bench_case_fails,--case tests/cases/bench/fbc_arbiter.short_interval.sed +test=refresh +seed=8 +retention_scale=36,at the lowest interval)
	$(call bench_case_fails,--case tests/cases/bench/fbc_mem_regs.clear_color_43.sed $(CLEAR_COLOR_RUN),clear 1: 72 of 72 words differ from the reference image)
	$(call bench_case_fails,--case tests/cases/bench/fbc_core_regs.underrun_never_set.sed $(UNDERRUN_RUN),display_underrun never read 1 in)
	$(call bench_case_fails,--case tests/cases/bench/fbc_wcb.flush_read_order.sed $(FLUSH_RUN),BENCH FAIL: case 1a)
	$(call bench_case_fails,--case tests/cases/bench/fbc_wcb.flush_held_write.sed $(FLUSH_RUN),BENCH FAIL: case 1b)
	$(call bench_case_fails,--case tests/cases/bench/kairouan_fbc.clear_status.sed $(CLEAR_STATUS_RUN),STATUS.clear read 0 from the read frame)
	$(call bench_case_fails,--case tests/cases/bench/fbc_ring.ring_lock.sed $(REFRESH_RING_RUN),ring locked at REFRESH_INTERVAL 0)
	$(call bench_case_fails,--case tests/cases/bench/fbc_merge_clear.head_write_idle.sed $(SLICE_SHARE_RUN),case a: partial-line pipeline rate)
	$(call bench_case_fails,--case tests/cases/bench/fbc_arbiter.short_slice.sed $(SLICE_SHARE_RUN),display on: pipeline stream stalled)
	$(call bench_case_fails,--case tests/cases/bench/fbc_arbiter.change_own_slice.sed $(WRITE_RATE_RUN),is below the required 81.98%)
	$(call bench_case_fails,--case tests/cases/bench/fbc_arbiter.refresh_behind_wait.sed $(WRITE_RATE_RUN),is below the required 81.98%)

# Power breakdown of the routed block
# The workload runs on the RTL with the bank and SRAM monitor bound into the bench, at two simulator
# threads. The breakdown reads sign-off's power table and activity and the routed netlist, which
# POWER_SIGNOFF_DIR and POWER_FINAL_DIR can take from another build, such as release 1.1's.
POWER_DIR := $(BUILD)/power
POWER_SIGNOFF_DIR ?= $(SIGNOFF_DIR)
POWER_FINAL_DIR ?= $(FINAL_DIR)
POWER_LIBS := $(TYPICAL_LIB) $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib)
POWER_SETTINGS := --limits signoff/$(DESIGN_NAME).limits.toml --split u_mem_side --split u_read_bufs

power-activity:
	SIMULATE_THREADS=2 BUILD_DIR=$(abspath $(POWER_DIR)) scripts/bench_case.sh \
	  --monitor tests/power/fbc_power_monitor.sv +test=workload +seed=1
	grep '^POWER' $(POWER_DIR)/bench_case/run.log >$(POWER_DIR)/loads.txt
	grep -v '^POWER WORD' $(POWER_DIR)/loads.txt

power-breakdown: power-activity
	python3 scripts/power_breakdown.py --instances $(POWER_SIGNOFF_DIR)/power/instances.tsv \
	  --activity $(POWER_SIGNOFF_DIR)/activity/activity.tcl --netlist $(POWER_FINAL_DIR)/6_final.v \
	  $(foreach lib,$(POWER_LIBS),--liberty $(lib)) --loads $(POWER_DIR)/loads.txt $(POWER_SETTINGS) \
	  | tee $(POWER_DIR)/breakdown.txt

# A power table with a short line, and one without the total column, must fail with exit 1
power-breakdown-negative:
	@mkdir -p $(POWER_DIR)
	for bad in instances_unparsed.tsv:"fields where the header has" instances_no_total.tsv:"missing column total_w"; do \
	  status=0; python3 scripts/power_breakdown.py --instances tests/cases/power/$${bad%%:*} \
	    2>$(POWER_DIR)/negative.log || status=$$?; \
	  cat $(POWER_DIR)/negative.log; \
	  test $$status -eq 1; \
	  grep -q "$${bad#*:}" $(POWER_DIR)/negative.log; \
	  echo "$@: $${bad%%:*} failed as it should"; \
	done
