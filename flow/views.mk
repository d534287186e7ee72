# Hand-off views

# The views are written from the final database unless VIEWS_DB names another routed one.
# VIEWS_OUT, VIEWS_WORK and VIEWS_LOG keep the views, work files and logs of another database apart.
VIEWS_DB ?= $(FINAL_DIR)/6_final.odb
VIEWS_OUT ?= $(BUILD)/views_out
VIEWS_WORK ?= $(BUILD)/views_work
VIEWS_LOG ?= views

.PHONY: views views-layout views-models views-check views-check-negative views-release clean-views

VIEWS_LEF := $(VIEWS_OUT)/$(DESIGN_NAME).lef
VIEWS_NETLIST := $(VIEWS_OUT)/$(DESIGN_NAME).v
VIEWS_SPEF := $(VIEWS_OUT)/$(DESIGN_NAME)_ss.spef $(VIEWS_OUT)/$(DESIGN_NAME)_ff.spef
VIEWS_SDC := $(foreach mode,$(MODES),$(VIEWS_OUT)/$(DESIGN_NAME)_$(mode).sdc)
SLOW_CORNER := ss_100C_1v60
FAST_CORNER := ff_n40C_1v95
VIEWS_MODELS := $(foreach mode,$(MODES),$(foreach corner,$(SLOW_CORNER) $(FAST_CORNER),$(VIEWS_OUT)/$(DESIGN_NAME)_$(mode)_$(corner).lib))
VIEWS_PORTS := $(VIEWS_WORK)/ports.txt

views: views-check

views-layout: $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_SPEF) $(VIEWS_SDC)

views-models: $(VIEWS_MODELS)

# Abstract, netlist, parasitics and constraints of every mode
$(VIEWS_WORK)/inputs.md5: $(VIEWS_DB) $(ANTENNA_LEFS) $(MACRO_LIBS) FORCE
	$(call stamp,$(VIEWS_DB) $(ANTENNA_LEFS) $(MACRO_LIBS) $(SDC_FILES) flow/setup.tcl flow/views_header.tcl flow/views.tcl)

$(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_PORTS) &: $(VIEWS_WORK)/inputs.md5
	@mkdir -p $(VIEWS_OUT)
	rm -f $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_PORTS)
	$(call layout_stage,$(VIEWS_LOG),VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS_OUT) VIEWS_PORTS=$(VIEWS_PORTS),flow/views.tcl)

# Constraints of each mode for the timing models
# The copies leave out set_driving_cell and set_load, because the model would count the clock port's
# driving cell into every arc. A command continued on the next line could not be left out whole, so it stops the copy.
MODEL_SDC_DIR := $(VIEWS_WORK)/constraints
MODEL_SDC := $(foreach mode,$(MODES),$(MODEL_SDC_DIR)/$(mode).sdc)

$(MODEL_SDC) &: $(SDC_FILES)
	@mkdir -p $(MODEL_SDC_DIR)
	if grep -nE '^\s*(set_driving_cell|set_load)\b.*\\$$' $(SDC_FILES); then \
	  echo "$(MODEL_SDC_DIR): a port drive or load command goes on past its line"; exit 1; \
	fi
	for file in $(SDC_FILES); do \
	  sed -E -e '/^\s*(set_driving_cell|set_load)\b/d' -e 's#source constraints/#source $(abspath $(MODEL_SDC_DIR))/#' \
	    $$file >$(MODEL_SDC_DIR)/$$(basename $$file); \
	done
	if grep -nwE 'set_driving_cell|set_load' $(MODEL_SDC_DIR)/*.sdc; then \
	  echo "$(MODEL_SDC_DIR): port drive or load left in the copy"; exit 1; \
	fi

# Timing models, each corner and mode in a session of its own
MODEL_SCRIPTS := flow/setup.tcl flow/views_header.tcl flow/views_model.tcl

$(VIEWS_OUT)/$(DESIGN_NAME)_%_$(SLOW_CORNER).lib: $(VIEWS_OUT)/$(DESIGN_NAME)_ss.spef $(MODEL_SDC_DIR)/%.sdc $(MODEL_SCRIPTS)
	$(call layout_stage,$(VIEWS_LOG)_$*_ss,VIEWS_DB=$(VIEWS_DB) MODEL_MODE=$* MODEL_CORNER=$(SLOW_CORNER) MODEL_RC=maximum \
	  MODEL_LIBERTY=$(SLOW_LIB) MODEL_SPEF=$< MODEL_SDC=$(MODEL_SDC_DIR)/$*.sdc MODEL_FILE=$@,flow/views_model.tcl)

$(VIEWS_OUT)/$(DESIGN_NAME)_%_$(FAST_CORNER).lib: $(VIEWS_OUT)/$(DESIGN_NAME)_ff.spef $(MODEL_SDC_DIR)/%.sdc $(MODEL_SCRIPTS)
	$(call layout_stage,$(VIEWS_LOG)_$*_ff,VIEWS_DB=$(VIEWS_DB) MODEL_MODE=$* MODEL_CORNER=$(FAST_CORNER) MODEL_RC=minimum \
	  MODEL_LIBERTY=$(FAST_LIB) MODEL_SPEF=$< MODEL_SDC=$(MODEL_SDC_DIR)/$*.sdc MODEL_FILE=$@,flow/views_model.tcl)

# Read every view back against the block's ports, modes and constraints
# The chip grid's met5 straps over the block stand at this pitch, as the integration notes give it.
STRAP_PITCH := 60.0
VIEWS_FILES := $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_MODELS)
VIEWS_CHECK = CHECK_VIEWS=$(1) CHECK_PORTS=$(VIEWS_PORTS) CHECK_MODES="$(MODES)" CHECK_SLOW_CORNER=$(SLOW_CORNER) \
  CHECK_FAST_CORNER=$(FAST_CORNER) CHECK_STRAP_PITCH=$(STRAP_PITCH) $(RUN_LAYOUT) scripts/check_views.tcl

views-check: $(VIEWS_FILES) $(VIEWS_PORTS)
	@mkdir -p $(LOG_DIR)
	$(call VIEWS_CHECK,$(VIEWS_OUT)) 2>&1 | tee $(LOG_DIR)/$(VIEWS_LOG)_check.log

# Release the checked views into the repository
# The abstract, the six timing models and the three constraint files are committed under views/.
RELEASE_DIR ?= views
RELEASE_MODEL_DIR ?= views
RELEASED_VIEWS := $(VIEWS_LEF) $(VIEWS_MODELS) $(VIEWS_SDC)

views-release: views-check
	mkdir -p $(RELEASE_DIR) $(RELEASE_MODEL_DIR)
	rm -f $(RELEASE_DIR)/*.lef $(RELEASE_MODEL_DIR)/*.lib $(RELEASE_DIR)/*.sdc
	cp $(VIEWS_LEF) $(VIEWS_SDC) $(RELEASE_DIR)/
	cp $(VIEWS_MODELS) $(RELEASE_MODEL_DIR)/
	ls -l $(RELEASE_DIR) $(RELEASE_MODEL_DIR)

# Bad views
# Each case is a copy of the views in which the files named by the case's sed scripts are made from the
# good view that the script's first line names. The check must fail on it with exit 1 and print the
# lines that the case's expected.txt lists.
VIEWS_CASES := $(sort $(wildcard tests/cases/views/*/expected.txt))

views-check-negative: $(VIEWS_FILES) $(VIEWS_PORTS)
	@mkdir -p $(LOG_DIR)
	test -n "$(VIEWS_CASES)" || { echo "views-check-negative: no cases in tests/cases/views"; exit 1; }
	for expected in $(VIEWS_CASES); do \
	  case_dir=$$(dirname $$expected); name=$$(basename $$case_dir); folder=$(VIEWS_WORK)/negative/$$name; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  for view in $(abspath $(VIEWS_FILES)); do ln -s $$view $$folder/; done; \
	  for script in $$case_dir/*.sed; do \
	    source=$$(sed -n '1s/^# from //p' $$script); target=$$(basename $$script .sed); \
	    test -n "$$source" || { echo "$$script: no source view on its first line"; exit 1; }; \
	    rm -f $$folder/$$target; sed -f $$script $(VIEWS_OUT)/$$source >$$folder/$$target; \
	    if cmp -s $(VIEWS_OUT)/$$source $$folder/$$target; then echo "$$script: changed nothing"; exit 1; fi; \
	  done; \
	  log=$(LOG_DIR)/$(VIEWS_LOG)_check_negative_$$name.log; \
	  status=0; $(call VIEWS_CHECK,$$folder) >$$log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "views-check-negative: case $$name ended with $$status, not 1"; exit 1; fi; \
	  while read -r line; do \
	    grep -qxF "$$line" $$log || { echo "views-check-negative: case $$name has no line '$$line'"; exit 1; }; \
	  done <$$expected; \
	  echo "views-check-negative: case $$name failed as it should"; \
	done

clean-views:
	rm -rf $(VIEWS_OUT) $(VIEWS_WORK)
