# Clock tree, routing, finishing and stream

CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
FINAL_DIR := $(BUILD)/final

.PHONY: cts route eco finish gds clock-check clock-check-negative

# Run-time copies of the SRAM LEFs
# The kit's SRAM LEFs give their inputs no antenna gate area, so the antenna check passes nets into them that
# break the rule in the GDS. The copies give every input 0.06 um2, and the flow reads them from the clock tree on.
ANTENNA_LEFS := $(foreach sram,$(SRAMS),$(VIEWS_DIR)/$(sram).lef)

$(VIEWS_DIR)/%.lef: $(KIT)/sky130_sram_macros/lef/%.lef
	@mkdir -p $(@D)
	sed -e '/DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $< >$@

BACKEND_LAYOUT = MACRO_LEFS="$(ANTENNA_LEFS)" $(RUN_LAYOUT)

# Run a layout stage with its log and the minutes it took
# Arguments: log name, environment, script
define layout_stage
	@mkdir -p $(@D) $(LOG_DIR)
	SECONDS=0; $(2) $(BACKEND_LAYOUT) $(3) 2>&1 | tee $(LOG_DIR)/$(1).log; \
	  echo "$(1) took $$((SECONDS / 60)) min $$((SECONDS % 60)) s" | tee -a $(LOG_DIR)/$(1).log
endef

# Clock tree synthesis and repair
cts: $(CTS_DIR)/4_2_cts.odb

$(CTS_DIR)/inputs.md5: $(PLACE_DIR)/3_3_detail.odb $(ANTENNA_LEFS) FORCE
	$(call stamp,$(PLACE_DIR)/3_3_detail.def $(ANTENNA_LEFS) $(SDC_FILES) flow/setup.tcl flow/cts.tcl)

$(CTS_DIR)/4_2_cts.odb: $(CTS_DIR)/inputs.md5
	$(call layout_stage,cts,RESULTS_DIR=$(CTS_DIR) PLACED_DEF=$(PLACE_DIR)/3_3_detail.def,flow/cts.tcl)

# Global and detailed routing
route: $(ROUTE_DIR)/5_2_detail_route.odb

$(ROUTE_DIR)/global.md5: $(CTS_DIR)/4_2_cts.odb FORCE
	$(call stamp,$(CTS_DIR)/4_2_cts.odb $(SDC_FILES) flow/setup.tcl flow/route_global.tcl)

$(ROUTE_DIR)/5_1_global_route.odb: $(ROUTE_DIR)/global.md5
	$(call layout_stage,route_global,RESULTS_DIR=$(ROUTE_DIR) CTS_DB=$(CTS_DIR)/4_2_cts.odb,flow/route_global.tcl)

$(ROUTE_DIR)/detail.md5: $(ROUTE_DIR)/5_1_global_route.odb FORCE
	$(call stamp,$(ROUTE_DIR)/5_1_global_route.odb $(SDC_FILES) flow/setup.tcl flow/route_detail.tcl)

$(ROUTE_DIR)/5_2_detail_route.odb: $(ROUTE_DIR)/detail.md5
	$(call layout_stage,route_detail,RESULTS_DIR=$(ROUTE_DIR) GLOBAL_ROUTE_DB=$(ROUTE_DIR)/5_1_global_route.odb,flow/route_detail.tcl)

# Repair on extracted wires and route the touched nets again
eco: $(ROUTE_DIR)/5_3_eco.odb

$(ROUTE_DIR)/eco.md5: $(ROUTE_DIR)/5_2_detail_route.odb FORCE
	$(call stamp,$(ROUTE_DIR)/5_2_detail_route.odb $(SDC_FILES) flow/setup.tcl flow/eco.tcl flow/antenna_cross.tcl)

$(ROUTE_DIR)/5_3_eco.odb: $(ROUTE_DIR)/eco.md5
	$(call layout_stage,eco,RESULTS_DIR=$(ROUTE_DIR) ROUTED_DB=$(ROUTE_DIR)/5_2_detail_route.odb,flow/eco.tcl)

# Fill, final checks, database, DEF and netlist
finish: $(FINAL_DIR)/6_final.odb

# Run-time copy of the platform's fill rules
# met5 belongs to the chip grid over this block, so the block fills met1 to met4 alone.
FILL_RULES := $(FINAL_DIR)/fill.json

$(FILL_RULES): $(PLATFORM_DIR)/fill.json
	@mkdir -p $(@D)
	python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); del rules["layers"]["met5"]; json.dump(rules, open(sys.argv[2], "w"), indent=2)' $< $@

$(FINAL_DIR)/inputs.md5: $(ROUTE_DIR)/5_3_eco.odb $(FILL_RULES) FORCE
	$(call stamp,$(ROUTE_DIR)/5_3_eco.odb $(FILL_RULES) $(SDC_FILES) flow/setup.tcl flow/finish.tcl)

$(FINAL_DIR)/6_final.odb: $(FINAL_DIR)/inputs.md5
	$(call layout_stage,finish,RESULTS_DIR=$(FINAL_DIR) ROUTED_DB=$(ROUTE_DIR)/5_3_eco.odb FILL_RULES=$(FILL_RULES),flow/finish.tcl)

# Stream the GDS
# The platform's layer map is copied with three changes: the LEFs of the kit by full path, and the SRAM LEFs
# of the build folder by a path from the DEF's folder, from which the stream counts it, so that a build folder
# copied from another checkout streams its own views; the metal fill of met1 to met5 on the kit's fill layers, where the stock map puts it
# on wrong ones; and every pin also on its metal's drawing datatype, so that the wires that meet a pin at the
# block's edge also meet it in the GDS.
STREAM_TECH := $(FINAL_DIR)/stream.lyt
CELL_GDS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/gds/$(sram).gds)
GDS_FILE := $(FINAL_DIR)/$(DESIGN_NAME).gds

$(STREAM_TECH): $(PLATFORM_DIR)/sky130hd.lyt $(ANTENNA_LEFS) FORCE
	@mkdir -p $(@D)
	sed -e 's#<lef-files>.*</lef-files>#$(foreach lef,$(TECH_LEF) $(SC_LEF),<lef-files>$(abspath $(lef))</lef-files>)$(foreach lef,$(ANTENNA_LEFS),<lef-files>$(shell realpath -m -s --relative-to=$(FINAL_DIR) $(lef))</lef-files>)#' \
	  -e "s#layer_map('#layer_map('met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';'#" \
	  -e "s#'\(li1\|met[1-5]\)\.pin : \([0-9]*\)/16'#&;'+\1.pin : \2/20'#g" $< >$@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stream technology file written"; fi

gds: $(GDS_FILE)

$(GDS_FILE): $(FINAL_DIR)/6_final.odb $(STREAM_TECH) $(CELL_GDS)
	SECONDS=0; klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(FINAL_DIR)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(STREAM_TECH) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOG_DIR)/gds.log; \
	  echo "gds took $$((SECONDS / 60)) min $$((SECONDS % 60)) s" | tee -a $(LOG_DIR)/gds.log

# Clock tree skew and insertion delay
# The check reads the final database unless CLOCK_CHECK_DB names another one with a tree. It writes its
# extracted wires into CLOCK_CHECK_WORK and its log under the name CLOCK_CHECK_LOG. CLOCK_CHECK_SINKS can
# name clock pins, as domain:instance/pin, that must be among a domain's sinks.
CLOCK_CHECK_DB ?= $(FINAL_DIR)/6_final.odb
CLOCK_CHECK_WORK ?= $(BUILD)/clock_check
CLOCK_CHECK_LOG ?= clock_check
CLOCK_CHECK_SINKS ?=

clock-check: $(CLOCK_CHECK_DB) $(ANTENNA_LEFS)
	@mkdir -p $(LOG_DIR)
	SECONDS=0; CHECK_DB=$(CLOCK_CHECK_DB) CHECK_WORK=$(CLOCK_CHECK_WORK) CHECK_SINKS="$(CLOCK_CHECK_SINKS)" \
	  $(BACKEND_LAYOUT) scripts/clock_tree_check.tcl 2>&1 | \
	  tee $(LOG_DIR)/$(CLOCK_CHECK_LOG).log; \
	  echo "$(CLOCK_CHECK_LOG) took $$((SECONDS / 60)) min $$((SECONDS % 60)) s" | tee -a $(LOG_DIR)/$(CLOCK_CHECK_LOG).log

# The placed database has no tree, so the check must fail on it, for the reasons in the case file.
clock-check-negative: $(PLACE_DIR)/3_3_detail.odb $(ANTENNA_LEFS) tests/cases/clock_tree_unbuilt.txt
	@mkdir -p $(LOG_DIR)
	if CHECK_DB=$< CHECK_WORK=$(CLOCK_CHECK_WORK)/negative $(BACKEND_LAYOUT) scripts/clock_tree_check.tcl \
	    >$(LOG_DIR)/clock_check_negative.log 2>&1; then \
	  echo "clock-check-negative: the placed database without a tree passed"; exit 1; \
	fi
	while read -r line; do \
	  grep -qxF "$$line" $(LOG_DIR)/clock_check_negative.log || { echo "clock-check-negative: no line '$$line'"; exit 1; }; \
	done <tests/cases/clock_tree_unbuilt.txt
	echo "clock-check-negative: the placed database without a tree failed as it should"
