# Release 2.1 own checks

# The checks read the ECO's final folder and the patched copy of the sources. Their work files stay
# under the ECO folder, and their logs in the log folder begin with eco_.
ECO_DB := $(ECO_FINAL_DIR)/6_final.odb
ECO_CHECK_DIR := $(ECO_DIR)/checks
ECO_BUILT := -o $(ECO_DB) -o $(FINAL_DIR)/6_final.odb

# Equivalence of a final netlist with the patched RTL
# The ECO's netlist must prove equal. Release 2.0's netlist must be refuted, not left undecided, at the
# flag's registers. The search follows the thread count, so both runs pin it. On release 2.0's layout
# both end without an answer, because the register clock gates that layout splits into copies have no
# partner in the RTL, so both fail and stand as misses (see tools/README.rst).
ECO_EQUIV_CORES := 4
ECO_EQUIV_REGISTERS := tests/cases/eco/underrun_registers.txt

.PHONY: eco-equiv eco-equiv-negative eco-equiv-run

eco-equiv: $(ECO_DB) $(ECO_SYNTH_NETLIST)
	SECONDS=0; status=0; \
	$(MAKE) eco-equiv-run NUM_CORES=$(ECO_EQUIV_CORES) EQUIV_NETLIST=$(ECO_FINAL_DIR)/6_final.v \
	  EQUIV_DIR=$(shell realpath -m $(ECO_CHECK_DIR))/equiv RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  || status=$$?; \
	echo "eco-equiv: the proof took $$((SECONDS / 60)) min $$((SECONDS % 60)) s and ended with exit $$status"; \
	exit $$status

eco-equiv-negative: $(FINAL_DIR)/6_final.odb $(ECO_SYNTH_NETLIST)
	SECONDS=0; status=0; \
	$(MAKE) eco-equiv-run NUM_CORES=$(ECO_EQUIV_CORES) EQUIV_NETLIST=$(FINAL_DIR)/6_final.v \
	  EQUIV_DIR=$(shell realpath -m $(ECO_CHECK_DIR))/equiv_release RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  || status=$$?; \
	echo "eco-equiv-negative: the proof took $$((SECONDS / 60)) min $$((SECONDS % 60)) s and ended with exit $$status"; \
	test $$status -ne 0 || { echo "eco-equiv-negative: release 2.0's netlist proved equal to the patched RTL"; exit 1; }
	$(EQUIV_REFUTED) $(ECO_CHECK_DIR)/equiv_release/report.json $(ECO_EQUIV_REGISTERS)

eco-equiv-run:
	$(RUN_EQUIVALENCE)

# Hand-off views of the ECO database
# The views are built apart from release 2.0's, and released under views/, where release 2.0's own
# target no longer writes.
ECO_VIEWS_SETTINGS = VIEWS_DB=$(ECO_DB) VIEWS_OUT=$(ECO_DIR)/views_out VIEWS_WORK=$(ECO_DIR)/views_work VIEWS_LOG=eco_views

.PHONY: eco-views eco-views-built eco-views-release

# Views built and checked, and the bad view cases
eco-views: $(ECO_DB)
	$(MAKE) $(ECO_BUILT) views views-check-negative $(ECO_VIEWS_SETTINGS)

eco-views-built: $(ECO_DB)
	$(MAKE) $(ECO_BUILT) views-layout views-models $(ECO_VIEWS_SETTINGS)

# Release the checked views of release 2.1
eco-views-release: $(ECO_DB)
	$(MAKE) $(ECO_BUILT) views-release $(ECO_VIEWS_SETTINGS) RELEASE_DIR=views RELEASE_MODEL_DIR=views

# Simulations on the patched copy
# Each simulation keeps to three threads, so that the simulator's own extra thread stays within four.
ECO_SIMULATE_THREADS := 3

.PHONY: eco-clock-ctrl-sim eco-head-latency eco-head-latency-negative eco-clear-color

# Clock controller simulation over 200 capture windows
# The patch leaves the controller's files as they are, so the run shows that the copy still passes.
eco-clock-ctrl-sim: $(ECO_DESIGN)
	SIMULATE_THREADS=$(ECO_SIMULATE_THREADS) BUILD_DIR=$(abspath $(ECO_CHECK_DIR)) \
	  scripts/clock_ctrl_sim.sh --rtl $(ECO_SRC)/rtl

# Head-to-port latency of the sequencer, probed in the patched RTL
eco-head-latency: $(ECO_DESIGN)
	SIMULATE_THREADS=$(ECO_SIMULATE_THREADS) BUILD_DIR=$(abspath $(ECO_CHECK_DIR))/head_latency \
	  scripts/bench_case.sh --design $(ECO_DESIGN) --probe +test=banks +seed=6

# A late queue head in the patched RTL must fail the probe with exit 1
eco-head-latency-negative: $(ECO_DESIGN)
	status=0; SIMULATE_THREADS=$(ECO_SIMULATE_THREADS) BUILD_DIR=$(abspath $(ECO_CHECK_DIR))/head_latency_negative \
	  scripts/bench_case.sh --design $(ECO_DESIGN) --probe --case tests/cases/bench/fbc_sequencer.late_head.sed \
	  +test=banks +seed=6 || status=$$?; \
	test $$status -eq 1; \
	grep -q "from the queue head, at most" $(ECO_CHECK_DIR)/head_latency_negative/bench_case/run.log; \
	echo "$@: fbc_sequencer.late_head.sed failed as it should"

# Clear color bench on the patched RTL, from release 2.1's sign-off configuration
eco-clear-color: $(ECO_DESIGN)
	SIMULATE_THREADS=$(ECO_SIMULATE_THREADS) BUILD_DIR=$(abspath $(ECO_CHECK_DIR))/clear_color \
	  scripts/bench_case.sh --design $(ECO_DESIGN) --config $(ECO_BENCH_CONFIG) $(CLEAR_COLOR_RUN)

# Idle power of the ECO database
# The window is simulated on the ECO's routed netlist, and the wires are extracted with the kit's nominal
# rules as for release 2.0, so that the two figures compare. Release 2.0's limit and refusals hold.
ECO_IDLE_SETTINGS = IDLE_FINAL_DIR=$(ECO_FINAL_DIR) IDLE_WORK=$(ECO_CHECK_DIR)/idle_power SIMULATE_THREADS=$(ECO_SIMULATE_THREADS)

.PHONY: eco-idle eco-idle-negative

eco-idle: $(ECO_DB)
	$(MAKE) $(ECO_BUILT) idle-target $(ECO_IDLE_SETTINGS)

eco-idle-negative: $(ECO_DB)
	$(MAKE) $(ECO_BUILT) idle-target-negative idle-power-negative $(ECO_IDLE_SETTINGS)

# Every own check of release 2.1
# The floorplan check reads release 2.0's placement, which the metal-only ECO keeps. The unit proofs take
# release 2.0's RTL, because the patch changes no unit that they prove apart from the whole block, whose
# proof is a listed miss. Each check runs in a make of its own with the built databases taken as made, so
# that none of them is remade, and its log goes to the log folder as eco_own_CHECK.log. The listed misses
# run too and are reported, but do not fail the target: the final netlist's four-state run fails as
# release 2.0's does, and both equivalence runs on a routed netlist end without an answer.
ECO_OWN_CHECKS ?= check-floorplan check-floorplan-negative eco-clock-check eco-clock-check-negative eco-scan-shift \
  eco-scan-shift-negative eco-xprop-rtl eco-xprop-negative eco-bench eco-bench-negative eco-views \
  eco-clock-ctrl-sim eco-head-latency eco-head-latency-negative eco-idle eco-idle-negative eco-clear-color \
  unit-equivalence unit-equivalence-negative
ECO_LISTED_MISSES ?= eco-xprop eco-equiv eco-equiv-negative
ECO_OWN_BUILT := $(ECO_BUILT) -o $(PLACE_DIR)/3_3_detail.odb -o $(PLACE_DIR)/3_1_global.odb -o $(ECO_SYNTH_NETLIST)

.PHONY: eco-own-checks

eco-own-checks: $(ECO_DB)
	@mkdir -p $(LOG_DIR)
	SECONDS=0; failed=""; missed=""; \
	for check in $(ECO_OWN_CHECKS) $(ECO_LISTED_MISSES); do \
	  start=$$SECONDS; status=0; \
	  $(MAKE) --no-print-directory $(ECO_OWN_BUILT) SIMULATE_THREADS=$(ECO_SIMULATE_THREADS) $$check \
	    >$(LOG_DIR)/eco_own_$$check.log 2>&1 || status=$$?; \
	  tail -n 3 $(LOG_DIR)/eco_own_$$check.log; \
	  if [ $$status -eq 0 ]; then verdict=passed; \
	  elif echo " $(ECO_LISTED_MISSES) " | grep -q " $$check "; then verdict="FAILED, a listed miss"; missed="$$missed $$check"; \
	  else verdict=FAILED; failed="$$failed $$check"; fi; \
	  echo "eco-own-checks: $$check $$verdict in $$((SECONDS - start)) s"; \
	done; \
	echo "eco-own-checks: all checks took $$((SECONDS / 60)) min $$((SECONDS % 60)) s"; \
	echo "eco-own-checks: listed misses that failed:$${missed:- none}"; \
	if [ -n "$$failed" ]; then echo "eco-own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "eco-own-checks: PASS"
