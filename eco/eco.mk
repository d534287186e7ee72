# Release 2.1: display underrun flag, a metal-only ECO on the release 2.0 database

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := $(ECO_SRC)/design.json

.PHONY: eco-source eco-synth

# Patched copy of the sources
# The RTL, the bench and design.json are copied under the build folder and patched there. The copy's
# design.json names the copied files, so that sign-off reads the patched design.
eco-source: $(ECO_DESIGN)

$(ECO_DIR)/source.md5: FORCE
	$(call stamp,design.json $(RTL_FILES) $(wildcard rtl/models/*.v) $(wildcard tb/*.sv) $(ECO_PATCHES),$(ECO_SRC))

$(ECO_DESIGN): $(ECO_DIR)/source.md5
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco-source: applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward <$$patch; \
	done
	python3 -c 'import json, sys; \
	  folder = sys.argv[1]; design = json.load(open(folder + "/design.json")); \
	  design["files"] = [folder + "/" + path for path in design["files"]]; \
	  design["bench"]["files"] = [folder + "/" + path for path in design["bench"]["files"]]; \
	  design["model"] = folder + "/" + design["model"]; \
	  json.dump(design, open(folder + "/design.json", "w"), indent=2)' $(ECO_SRC)

ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# Synthesis of the patched RTL
# Sign-off compares the ECO's final netlist with this one, and the ECO takes its new logic from it.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/inputs.md5: $(ECO_DESIGN) $(MACRO_LIBS) FORCE
	$(call stamp,$(ECO_RTL_FILES) $(SDC_FILES) $(MACRO_LIBS) tools/synth.tcl,$(DONT_USE_CELLS))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.md5
	@mkdir -p $(LOG_DIR)
	RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_NETLIST=$@ SDC_FILE=constraints/func.sdc \
	  $(RUN_SYNTHESIS) 2>&1 | tee $(LOG_DIR)/eco_synth.log
