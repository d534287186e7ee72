# Protocol models

RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_BUILD ?= $(or $(BUILD),build)/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

# Sizes run by default, each model under five minutes on four threads
LINK_RESET_SIZE ?= -DADDR_COUNT=1 -DREAD_COUNT=1 -DMARKER_COUNT=0 -DRESET_COUNT=2 -DPOWER_UP_POINTERS=1
LINK_MARKER_SIZE ?= -DADDR_COUNT=1 -DREAD_COUNT=1 -DMARKER_COUNT=1 -DRESET_COUNT=1 -DPOWER_UP_POINTERS=1
WCB_MASK_SIZE ?= -DWRITE_COUNT=3 -DREAD_COUNT=0 -DTAG_COUNT=1
WCB_READ_SIZE ?= -DWRITE_COUNT=3 -DREAD_COUNT=1 -DFULL_BEAT_WRITES=1
WCB_TWO_READ_SIZE ?= -DWRITE_COUNT=2 -DREAD_COUNT=2 -DFULL_BEAT_WRITES=1
WCB_FULL_SIZE ?= -DWRITE_COUNT=4 -DREAD_COUNT=0 -DFULL_BEAT_WRITES=1
WCB_ANY_TWO_READ_SIZE ?= -DWRITE_COUNT=2 -DREAD_COUNT=2
WCB_SHORT_LINE_SIZE ?= -DBEAT_COUNT=2 -DREAD_COUNT=2 -DTAG_COUNT=1
WCB_MARKER_SIZE ?= -DWRITE_COUNT=2 -DREAD_COUNT=1 -DMARKER_COUNT=3 -DBEAT_COUNT=1 -DTAG_COUNT=1
WCB_MARKER_WRITE_SIZE ?= -DWRITE_COUNT=2 -DREAD_COUNT=0 -DMARKER_COUNT=3 -DBEAT_COUNT=1 -DTAG_COUNT=1

# Rule variants, empty for the rules that hold
LINK_DEFINES ?=
WCB_DEFINES ?=

# Generate and compile one verifier: name, source, defines, deadlock mode
define model_build
	@echo "model $(1): generating the verifier"
	@mkdir -p $(MODEL_BUILD)
	@cpp -x c -P -undef -nostdinc -traditional-cpp $(3) $(2) > $(MODEL_BUILD)/$(1).m
	@$(RUMUR) --quiet --colour off --threads $(MODEL_THREADS) --deadlock-detection $(4) \
		--output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

# Check one configuration and fail on any error or timeout
define model_check
	$(call model_build,$(1),$(2),$(3),$(4))
	@echo "model $(1): checking $(3)"
	@start=$$(date +%s); status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	grep -a -A 2 "error trace for the error" $(MODEL_BUILD)/$(1).log | sed -n "3s/^[[:space:]]*/error: /p" || true; \
	grep -a "states, " $(MODEL_BUILD)/$(1).log || true; \
	echo "model $(1): exit $$status after $$(( $$(date +%s) - start )) s, log in $(MODEL_BUILD)/$(1).log"; \
	test $$status -eq 0
endef

# Check that a broken rule gives a counterexample
define model_expect_failure
	$(call model_build,$(1),$(2),$(3),$(4))
	@echo "model $(1): checking $(3), a counterexample is expected"
	@status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	grep -a -A 2 "error trace for the error" $(MODEL_BUILD)/$(1).log | sed -n "3s/^[[:space:]]*/error: /p" || true; \
	if [ $$status -eq 1 ] && grep -a -q "error trace for the error" $(MODEL_BUILD)/$(1).log; then \
		echo "model $(1): failed as expected, trace in $(MODEL_BUILD)/$(1).log"; \
	else \
		echo "model $(1): exit $$status without a counterexample"; \
		exit 1; \
	fi
endef

.PHONY: model model-tools model-link model-wcb model-broken

model: model-link model-wcb

model-tools:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the rumur package"; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: $(MODEL_CC) not found"; exit 1; }

model-link: model-tools
	$(call model_check,link_resets,model/domain_link.m,$(LINK_RESET_SIZE) $(LINK_DEFINES),stuck)
	$(call model_check,link_markers,model/domain_link.m,$(LINK_MARKER_SIZE) $(LINK_DEFINES),stuck)

model-wcb: model-tools
	$(call model_check,wcb_masks,model/wcb_pipeline.m,$(WCB_MASK_SIZE) $(WCB_DEFINES),stuttering)
	$(call model_check,wcb_reads,model/wcb_pipeline.m,$(WCB_READ_SIZE) $(WCB_DEFINES),stuttering)
	$(call model_check,wcb_two_reads,model/wcb_pipeline.m,$(WCB_TWO_READ_SIZE) $(WCB_DEFINES),stuttering)
	$(call model_check,wcb_full,model/wcb_pipeline.m,$(WCB_FULL_SIZE) $(WCB_DEFINES),stuttering)
	$(call model_check,wcb_any_two_reads,model/wcb_pipeline.m,$(WCB_ANY_TWO_READ_SIZE) $(WCB_DEFINES),stuttering)
	$(call model_check,wcb_short_lines,model/wcb_pipeline.m,$(WCB_SHORT_LINE_SIZE) $(WCB_DEFINES),stuttering)
	$(call model_check,wcb_markers,model/wcb_pipeline.m,$(WCB_MARKER_SIZE) $(WCB_DEFINES),stuttering)

model-broken: model-tools
	$(call model_expect_failure,broken_link_levels,model/domain_link.m,$(LINK_RESET_SIZE) -DLINK_RULES=0,stuck)
	$(call model_expect_failure,broken_mask_resend,model/domain_link.m,$(LINK_MARKER_SIZE) -DMASK_RESEND=0,stuck)
	$(call model_expect_failure,broken_read_flush,model/domain_link.m,$(LINK_RESET_SIZE) -DREAD_FLUSH=0,stuck)
	$(call model_expect_failure,broken_mask_stage,model/wcb_pipeline.m,$(WCB_MASK_SIZE) -DMASK_STAGE_WAIT=0,stuttering)
	$(call model_expect_failure,broken_mask_gate,model/wcb_pipeline.m,$(WCB_MASK_SIZE) -DMASK_GATE=0,stuttering)
	$(call model_expect_failure,broken_read_order,model/wcb_pipeline.m,$(WCB_READ_SIZE) -DREAD_BEHIND_WRITE=0,stuttering)
	$(call model_expect_failure,broken_read_seal,model/wcb_pipeline.m,$(WCB_READ_SIZE) -DREAD_SEAL=0,stuttering)
	$(call model_expect_failure,broken_read_first,model/wcb_pipeline.m,$(WCB_READ_SIZE) -DREAD_FIRST=0,stuttering)
	$(call model_expect_failure,broken_one_read,model/wcb_pipeline.m,$(WCB_TWO_READ_SIZE) -DREAD_ONE_AT_A_TIME=0,stuttering)
	$(call model_expect_failure,broken_write_gate,model/wcb_pipeline.m,$(WCB_READ_SIZE) -DWRITE_GATE_FREE=0,stuttering)
	$(call model_expect_failure,broken_victim,model/wcb_pipeline.m,$(WCB_FULL_SIZE) -DVICTIM_WAITS=0,stuttering)
	$(call model_expect_failure,broken_marker_fold,model/wcb_pipeline.m,$(WCB_MARKER_WRITE_SIZE) -DMARKER_HOLD=0,stuttering)
	$(call model_expect_failure,broken_read_clear,model/wcb_pipeline.m,$(WCB_MARKER_SIZE) -DREAD_AFTER_CLEAR=0,stuttering)
