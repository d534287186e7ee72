# Idle power of a routed database

.PHONY: idle-activity idle-power idle-power-negative idle-target idle-target-negative

# Database, work folder and parasitics
# IDLE_FINAL_DIR names the folder of another routed database (6_final.odb and 6_final.v), and IDLE_WORK should
# then name a work folder of its own. IDLE_SPEF reads the given parasitics in place of an extraction with the
# kit's nominal rules.
IDLE_FINAL_DIR ?= $(FINAL_DIR)
IDLE_WORK ?= $(BUILD)/idle_power
IDLE_SPEF ?=
IDLE_VCD := $(IDLE_WORK)/idle.vcd
IDLE_THREADS := 4
TYPICAL_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

# Measure a window's activity on a database
# Arguments: database, activity file, work folder, parasitics or nothing
define idle_power
IDLE_DB=$(1) IDLE_VCD=$(2) IDLE_WORK=$(3) IDLE_SPEF=$(4) TYPICAL_LIB=$(TYPICAL_LIB) IDLE_THREADS=$(IDLE_THREADS) \
  $(BACKEND_LAYOUT) scripts/idle_power.tcl
endef

# Simulate the idle window of the routed netlist
idle-activity: $(IDLE_VCD)

$(IDLE_WORK)/inputs.md5: $(IDLE_FINAL_DIR)/6_final.odb FORCE
	$(call stamp,$(IDLE_FINAL_DIR)/6_final.v $(wildcard rtl/models/*.v) tests/power/idle_power_tb.sv \
	  scripts/idle_activity.sh)

$(IDLE_VCD): $(IDLE_WORK)/inputs.md5
	SECONDS=0; scripts/idle_activity.sh --netlist $(IDLE_FINAL_DIR)/6_final.v --work $(IDLE_WORK); \
	  echo "idle activity took $$((SECONDS / 60)) min $$((SECONDS % 60)) s"

# Report the idle power by group at the typical corner
idle-power: $(IDLE_VCD) $(ANTENNA_LEFS) $(MACRO_LIBS)
	SECONDS=0; $(call idle_power,$(IDLE_FINAL_DIR)/6_final.odb,$(IDLE_VCD),$(IDLE_WORK),$(IDLE_SPEF)) 2>&1 | \
	  tee $(IDLE_WORK)/idle_power.log; \
	  echo "idle power took $$((SECONDS / 60)) min $$((SECONDS % 60)) s" | tee -a $(IDLE_WORK)/idle_power.log

# Windows that the measurement must refuse with exit 1
# Each case edits a copy of the activity file, and its text file holds the refusal that the log must show.
IDLE_CASES := $(sort $(wildcard tests/cases/power/*.sed))

idle-power-negative: $(IDLE_VCD) $(ANTENNA_LEFS) $(MACRO_LIBS)
	@mkdir -p $(IDLE_WORK)/negative
	test -n "$(IDLE_CASES)"
	for case in $(IDLE_CASES); do \
	  name=$$(basename $$case .sed); \
	  expected=$${case%.sed}.txt; \
	  log=$(IDLE_WORK)/negative/$$name.log; \
	  sed -f $$case $(IDLE_VCD) >$(IDLE_WORK)/negative/$$name.vcd; \
	  status=0; \
	  $(call idle_power,$(IDLE_FINAL_DIR)/6_final.odb,$(IDLE_WORK)/negative/$$name.vcd,$(IDLE_WORK)/negative,) \
	    >$$log 2>&1 || status=$$?; \
	  test $$status -eq 1 || { echo "idle-power-negative: $$name ended with exit $$status, not 1"; exit 1; }; \
	  grep -qF -f $$expected $$log || { echo "idle-power-negative: $$name gave no line '$$(cat $$expected)'"; exit 1; }; \
	  echo "idle-power-negative: $$name refused as it should: $$(grep '^IDLE POWER FAIL' $$log)"; \
	  rm -f $(IDLE_WORK)/negative/$$name.vcd; \
	done

# Release 2.0's idle target
# Half of release 1.1's idle power, 112.34 mW in run 20, measured the same way without the SRAM allowance.
IDLE_LIMIT_MW ?= 56.17

define idle_target
	figure=$$(sed -n 's/^idle_power_mw //p' $(IDLE_WORK)/idle_power.log); \
	test -n "$$figure" || { echo "idle-target: no idle_power_mw in $(IDLE_WORK)/idle_power.log"; exit 2; }; \
	if awk -v figure=$$figure -v limit=$(1) 'BEGIN {exit !(figure <= limit)}'; then \
	  echo "idle-target: $$figure mW within $(1) mW"; \
	else \
	  echo "idle-target: FAIL $$figure mW over $(1) mW"; exit 1; \
	fi
endef

idle-target: idle-power
	$(call idle_target,$(IDLE_LIMIT_MW))

# A limit below the measured figure must fail the comparison with exit 1
idle-target-negative: idle-power
	$(MAKE) --no-print-directory -o idle-power idle-target IDLE_LIMIT_MW=1.0 >$(IDLE_WORK)/target_negative.log 2>&1 \
	  && { echo "idle-target-negative: a limit of 1.0 mW passed"; exit 1; } || true
	grep -q "^idle-target: FAIL .* over 1.0 mW" $(IDLE_WORK)/target_negative.log
	echo "idle-target-negative: a limit of 1.0 mW failed as it should"
