# Release 1.1 own checks

# The checks read the ECO's final folder, which holds the same files as the release's own. Their work
# files stay under the ECO folder, and the logs in the log folder begin with eco_, apart from release 1.0's.
ECO_FINAL ?= $(ECO_DIR)/final
ECO_DB := $(ECO_FINAL)/6_final.odb
ECO_CHECK_DIR := $(ECO_DIR)/checks
ECO_REFRESH_INTERVAL = $(ECO_INTERVAL)

.PHONY: eco-own-checks eco-scan-shift eco-scan-shift-negative eco-xprop eco-xprop-rtl eco-xprop-negative \
  eco-clock-check eco-views eco-views-built eco-views-release

# Every check of the ECO database
# A check that runs a second make gets the database as made, so that call never tries to remake it, nor
# release 1.0's, whose stamps release 1.0's own checks may be reading at the same time.
eco-own-checks: $(ECO_DB)
	SECONDS=0; status=0; \
	for check in eco-scan-shift eco-scan-shift-negative eco-xprop eco-xprop-rtl eco-xprop-negative \
	    eco-clock-check eco-equiv eco-equiv-negative eco-bench eco-bench-negative eco-views; do \
	  start=$$SECONDS; \
	  $(MAKE) -o $(ECO_DB) -o $(FINAL_DIR)/6_final.odb $$check || { status=1; echo "eco-own-checks: $$check failed"; }; \
	  echo "eco-own-checks: $$check took $$((SECONDS - start)) s"; \
	done; \
	echo "eco-own-checks: all checks took $$((SECONDS / 60)) min $$((SECONDS % 60)) s"; \
	exit $$status

# Scan shift through every chain of the routed netlist, and a cut chain that must fail
eco-scan-shift: $(ECO_DB)
	$(call scan_shift_final,$(ECO_FINAL),$(ECO_CHECK_DIR)/scan)

eco-scan-shift-negative: $(ECO_DB)
	$(call scan_shift_final_fails,$(ECO_FINAL),$(ECO_CHECK_DIR)/scan/negative)

# Four-state check of the final netlist and of the patched RTL with the new reset value
eco-xprop: $(ECO_DB) $(ECO_DESIGN)
	BUILD_DIR=$(abspath $(BUILD)) scripts/xprop_check.sh --netlist $(ECO_FINAL)/6_final.v \
	  --rtl $(ECO_SRC)/rtl --work $(ECO_CHECK_DIR)/xprop_netlist +refresh_interval=$(ECO_REFRESH_INTERVAL)

eco-xprop-rtl: $(ECO_DESIGN)
	BUILD_DIR=$(abspath $(BUILD)) scripts/xprop_check.sh --rtl $(ECO_SRC)/rtl --work $(ECO_CHECK_DIR)/xprop_rtl \
	  +refresh_interval=$(ECO_REFRESH_INTERVAL)

# The patched RTL read against release 1.0's reset value must fail with exit 1
eco-xprop-negative: $(ECO_DESIGN)
	status=0; BUILD_DIR=$(abspath $(BUILD)) scripts/xprop_check.sh --rtl $(ECO_SRC)/rtl \
	  --work $(ECO_CHECK_DIR)/xprop_negative +refresh_interval=$(RELEASE_REFRESH_INTERVAL) || status=$$?; \
	test $$status -eq 1; \
	grep -q "^XPROP FAIL: REFRESH_INTERVAL wrong after" $(ECO_CHECK_DIR)/xprop_negative/run.log; \
	echo "$@: the patched RTL against $(RELEASE_REFRESH_INTERVAL) failed as it should"

# Clock trees in every mode and corner
eco-clock-check: $(ECO_DB)
	$(MAKE) -o $(ECO_DB) clock-check CLOCK_CHECK_DB=$(ECO_DB) CLOCK_CHECK_WORK=$(ECO_CHECK_DIR)/clock \
	  CLOCK_CHECK_LOG=eco_clock_check

# Hand-off views built and checked, and the bad view cases
eco-views: $(ECO_DB)
	$(MAKE) -o $(ECO_DB) views views-check-negative VIEWS_DB=$(ECO_DB) VIEWS_OUT=$(ECO_DIR)/views_out \
	  VIEWS_WORK=$(ECO_DIR)/views_work VIEWS_LOG=eco_views

# Views of the ECO database, built for sign-off's comparison with views/
ECO_VIEWS_SETTINGS = VIEWS_DB=$(ECO_DB) VIEWS_OUT=$(ECO_DIR)/views_out VIEWS_WORK=$(ECO_DIR)/views_work VIEWS_LOG=eco_views

eco-views-built: $(ECO_DB)
	$(MAKE) -o $(ECO_DB) views-layout views-models $(ECO_VIEWS_SETTINGS)

# Release the ECO's checked views under views/, the models included
eco-views-release: $(ECO_DB)
	$(MAKE) -o $(ECO_DB) views-release $(ECO_VIEWS_SETTINGS) RELEASE_MODEL_DIR=views
