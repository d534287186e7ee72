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

# Nets that the ECO reads, found by function in release 2.0's routed netlist
ECO_ROUTE_DIR := $(BUILD)/eco/route
ECO_NETS := $(ECO_ROUTE_DIR)/nets.txt

$(ECO_NETS): $(FINAL_DIR)/6_final.odb eco/queries.txt scripts/eco_nets.py
	@mkdir -p $(@D)
	python3 scripts/eco_nets.py --netlist $(FINAL_DIR)/6_final.v --liberty $(SLOW_LIB) --query eco/queries.txt --out $@

# ECO on the routed database
# The stage reads release 2.0's final database, which the unchanged flow builds.
.PHONY: eco-route

eco-route: $(ECO_ROUTE_DIR)/eco.odb

$(ECO_ROUTE_DIR)/inputs.md5: $(FINAL_DIR)/6_final.odb $(ECO_NETS) FORCE
	$(call stamp,$(FINAL_DIR)/6_final.odb $(ECO_NETS) flow/setup.tcl eco/underrun.tcl $(wildcard tools/hooks/eco_route.tcl))

$(ECO_ROUTE_DIR)/eco.odb: $(ECO_ROUTE_DIR)/inputs.md5
	$(call layout_stage,eco_underrun,RESULTS_DIR=$(ECO_ROUTE_DIR) RELEASE_DB=$(FINAL_DIR)/6_final.odb ECO_NETS=$(ECO_NETS),eco/underrun.tcl)

# Checks, netlist and parasitics of the changed database
# No fill cell or metal fill is added, so the release's rows and fill stay as they were.
ECO_FINAL_DIR := $(BUILD)/eco/final
ECO_GDS := $(ECO_FINAL_DIR)/$(DESIGN_NAME).gds
ECO_STREAM_TECH := $(ECO_FINAL_DIR)/stream.lyt

.PHONY: eco-finish eco-gds

eco-finish: $(ECO_FINAL_DIR)/6_final.odb

$(ECO_FINAL_DIR)/inputs.md5: $(ECO_ROUTE_DIR)/eco.odb FORCE
	$(call stamp,$(ECO_ROUTE_DIR)/eco.odb $(SDC_FILES) flow/setup.tcl eco/finish.tcl)

$(ECO_FINAL_DIR)/6_final.odb: $(ECO_FINAL_DIR)/inputs.md5
	$(call layout_stage,eco_finish,RESULTS_DIR=$(ECO_FINAL_DIR) ECO_DB=$(ECO_ROUTE_DIR)/eco.odb \
	  SPARES_USED=$(ECO_ROUTE_DIR)/spares_used.txt,eco/finish.tcl)

# Stream the GDS as the flow does
# The technology file names the SRAM views relative to the DEF's folder, which is one level deeper here.
$(ECO_STREAM_TECH): $(STREAM_TECH)
	@mkdir -p $(@D)
	sed -e 's#<lef-files>\.\./views/#<lef-files>../../views/#g' $< >$@

eco-gds: $(ECO_GDS)

$(ECO_GDS): $(ECO_FINAL_DIR)/6_final.odb $(ECO_STREAM_TECH) $(CELL_GDS)
	SECONDS=0; klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(ECO_FINAL_DIR)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO_STREAM_TECH) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOG_DIR)/eco_gds.log; \
	  echo "eco gds took $$((SECONDS / 60)) min $$((SECONDS % 60)) s" | tee -a $(LOG_DIR)/eco_gds.log

# Masks that the ECO changes
# Both GDS files are compared layer by layer. The layer names come from the stream technology file.
PYTHON_EXE ?= python3
ECO_MASKS := $(ECO_DIR)/masks.txt

.PHONY: eco-masks

eco-masks: $(ECO_MASKS)

$(ECO_DIR)/layer_names.txt: $(STREAM_TECH)
	grep -o "'[^']* : [0-9]*/[0-9]*'" $< | tr -d "'" | sed 's/ : / /' | awk '!seen[$$2]++' >$@

$(ECO_MASKS): $(GDS_FILE) $(ECO_GDS) scripts/gds_xor.py $(ECO_DIR)/layer_names.txt
	$(PYTHON_EXE) scripts/gds_xor.py --before $(GDS_FILE) --after $(ECO_GDS) --names $(ECO_DIR)/layer_names.txt --out $@
	grep -v " 0 0.000$$" $@

# Picture of the ECO
# The rerouted nets alone over release 2.0's cells, drawn from a copy of the final DEF that holds only them.
ECO_PICTURE := $(ECO_FINAL_DIR)/$(DESIGN_NAME)_eco.png
ECO_PICTURE_DEF := $(ECO_FINAL_DIR)/rerouted_nets.def

.PHONY: eco-picture

eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE_DEF): $(ECO_FINAL_DIR)/6_final.odb scripts/def_subset.py
	python3 scripts/def_subset.py --def $(ECO_FINAL_DIR)/6_final.def --nets $(ECO_ROUTE_DIR)/rerouted_nets.txt --out $@

$(ECO_PICTURE): $(ECO_PICTURE_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$@ PICTURE_KIND=routed \
	  openroad -no_splash -exit flow/picture.tcl 2>&1 | tail -1
	test -s $@
