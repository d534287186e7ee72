# Release 1.1: functional ECO on the release 1.0 database

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := $(ECO_SRC)/design.json

.PHONY: eco-source eco-synth

# Patched copy of the sources
# The RTL, the bench and design.json are copied under the build folder and patched there. The copy's
# design.json names the copied files, so that sign-off reads the patched design and bench.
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
# Sign-off compares the ECO's final netlist with this one.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/inputs.md5: $(ECO_DESIGN) $(MACRO_LIBS) FORCE
	$(call stamp,$(ECO_RTL_FILES) $(SDC_FILES) $(MACRO_LIBS) tools/synth.tcl,$(DONT_USE_CELLS))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.md5
	@mkdir -p $(LOG_DIR)
	RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_NETLIST=$@ SDC_FILE=constraints/func.sdc \
	  $(RUN_SYNTHESIS) 2>&1 | tee $(LOG_DIR)/eco_synth.log

# ECO on the routed database
# The stage reads release 1.0's final database, which the unchanged flow builds, and takes the new reset
# value from the patched package.
ECO_ROUTE_DIR := $(ECO_DIR)/route
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_GDS := $(ECO_FINAL_DIR)/$(DESIGN_NAME).gds
ECO_INTERVAL = $$(sed -n 's/.*RESET_REFRESH_INTERVAL = 16.d\([0-9]*\);.*/\1/p' $(ECO_SRC)/rtl/fbc_pkg.sv)

.PHONY: eco-route eco-finish eco-gds

eco-route: $(ECO_ROUTE_DIR)/5_3_eco.odb

$(ECO_ROUTE_DIR)/inputs.md5: $(FINAL_DIR)/6_final.odb $(ECO_DESIGN) $(ANTENNA_LEFS) FORCE
	$(call stamp,$(FINAL_DIR)/6_final.odb $(ECO_SRC)/rtl/fbc_pkg.sv $(ANTENNA_LEFS) flow/setup.tcl flow/antenna_cross.tcl eco/refresh_reset.tcl)

$(ECO_ROUTE_DIR)/5_3_eco.odb: $(ECO_ROUTE_DIR)/inputs.md5
	test -n "$(ECO_INTERVAL)"
	$(call layout_stage,eco_refresh,RESULTS_DIR=$(ECO_ROUTE_DIR) RELEASE_DB=$(FINAL_DIR)/6_final.odb ECO_REFRESH_INTERVAL=$(ECO_INTERVAL),eco/refresh_reset.tcl)

# Fill, final checks and hand-off files, by the flow's own finishing script
eco-finish: $(ECO_FINAL_DIR)/6_final.odb

$(ECO_FINAL_DIR)/inputs.md5: $(ECO_ROUTE_DIR)/5_3_eco.odb $(FILL_RULES) FORCE
	$(call stamp,$(ECO_ROUTE_DIR)/5_3_eco.odb $(FILL_RULES) $(SDC_FILES) flow/setup.tcl flow/finish.tcl)

$(ECO_FINAL_DIR)/6_final.odb: $(ECO_FINAL_DIR)/inputs.md5
	$(call layout_stage,eco_finish,RESULTS_DIR=$(ECO_FINAL_DIR) ROUTED_DB=$(ECO_ROUTE_DIR)/5_3_eco.odb FILL_RULES=$(FILL_RULES),flow/finish.tcl)

# Stream the GDS as the flow does
eco-gds: $(ECO_GDS)

$(ECO_GDS): $(ECO_FINAL_DIR)/6_final.odb $(STREAM_TECH) $(CELL_GDS)
	SECONDS=0; klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(ECO_FINAL_DIR)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(STREAM_TECH) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOG_DIR)/eco_gds.log; \
	  echo "eco gds took $$((SECONDS / 60)) min $$((SECONDS % 60)) s" | tee -a $(LOG_DIR)/eco_gds.log

# Equivalence of a final netlist with the patched RTL
# The ECO's netlist must prove equal. Release 1.0's netlist must be refuted, not left undecided. Sign-off's
# own equivalence check, pointed at release 1.0's database, names the registers that differ.
.PHONY: eco-equiv eco-equiv-negative eco-equiv-run

eco-equiv: $(ECO_FINAL_DIR)/6_final.odb $(ECO_SYNTH_NETLIST)
	$(MAKE) eco-equiv-run EQUIV_NETLIST=$(ECO_FINAL_DIR)/6_final.v EQUIV_DIR=$(shell realpath -m $(ECO_DIR))/equiv \
	  RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR)

# The difference is found by a search whose course follows the thread count: with four threads it ended in
# a few minutes, with two it ran out of its budget undecided.
eco-equiv-negative: $(FINAL_DIR)/6_final.odb $(ECO_SYNTH_NETLIST)
	status=0; $(MAKE) eco-equiv-run NUM_CORES=4 EQUIV_NETLIST=$(FINAL_DIR)/6_final.v EQUIV_DIR=$(shell realpath -m $(ECO_DIR))/equiv_release \
	  RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) || status=$$?; \
	test $$status -ne 0 || { echo "eco-equiv-negative: release 1.0's netlist proved equal to the patched RTL"; exit 1; }
	$(EQUIV_SUSPECT) $(ECO_DIR)/equiv_release/report.json tests/cases/eco/refresh_registers.txt

eco-equiv-run:
	$(RUN_EQUIVALENCE)

# Pictures of the changed region before and after the ECO
# The area holds the swapped flops and the wires around them, in microns. Only the nets on the swapped flops
# are drawn, and the flops of both registers stand out.
ECO_PICTURE_AREA := 1745 670 1855 770
ECO_PICTURE_CELLS := u_mem_side.u_regs.refresh_interval* u_mem_side.u_arbiter.interval_left*
ECO_PICTURES := $(ECO_DIR)/region_release_1.0.png $(ECO_DIR)/region_release_1.1.png

.PHONY: eco-pictures

eco-pictures: $(ECO_PICTURES)

$(ECO_DIR)/region_release_1.0.png: $(FINAL_DIR)/6_final.odb $(ECO_ROUTE_DIR)/5_3_eco.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DIR)/6_final.def PICTURE=$@ PICTURE_KIND=routed \
	  PICTURE_AREA="$(ECO_PICTURE_AREA)" PICTURE_WIDTH=900 PICTURE_NETS=$(ECO_ROUTE_DIR)/rerouted_nets.txt \
	  PICTURE_CELLS="$(ECO_PICTURE_CELLS)" openroad -gui -no_splash flow/picture.tcl 2>&1 | tail -1
	test -s $@

$(ECO_DIR)/region_release_1.1.png: $(ECO_FINAL_DIR)/6_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FINAL_DIR)/6_final.def PICTURE=$@ PICTURE_KIND=routed \
	  PICTURE_AREA="$(ECO_PICTURE_AREA)" PICTURE_WIDTH=900 PICTURE_NETS=$(ECO_ROUTE_DIR)/rerouted_nets.txt \
	  PICTURE_CELLS="$(ECO_PICTURE_CELLS)" openroad -gui -no_splash flow/picture.tcl 2>&1 | tail -1
	test -s $@
