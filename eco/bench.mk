# Release 1.1 bench runs on the patched copy and on release 1.0's RTL

ECO_BENCH_PATCH := eco/refresh_interval_bench.patch
ECO_RELEASE_DIR := $(BUILD)/eco_release
ECO_RELEASE_DESIGN := $(ECO_RELEASE_DIR)/src/design.json
ECO_BENCH_RUNS := "+test=refresh +seed=8 +retention_scale=18" "+test=reset_mem +seed=3" "+test=scan +seed=12"

# The runs work under the ECO folder, apart from release 1.0's bench runs, which may run at the same time.
ECO_BENCH_WORK = $(abspath $(ECO_DIR))

.PHONY: eco-bench eco-bench-negative

# Refresh runs on the patched RTL
# Every run reads REFRESH_INTERVAL back after its first reset. The refresh run also times refreshes at the reset
# values before its first register write, and the reset_mem and scan runs read the register after each later
# memory reset.
eco-bench: $(ECO_DESIGN)
	for run in $(ECO_BENCH_RUNS); do \
	  BUILD_DIR=$(ECO_BENCH_WORK) scripts/bench_case.sh --design $(ECO_DESIGN) $$run; \
	done

# Release 1.0's RTL must fail the refresh run with exit 1, on its reset value and on the refresh spacing
# The copy takes the bench patch alone, through the copy recipe of the patched sources in a folder of its own.
eco-bench-negative:
	$(MAKE) --no-print-directory ECO_DIR=$(ECO_RELEASE_DIR) ECO_PATCHES="$(ECO_BENCH_PATCH)" eco-source
	status=0; BUILD_DIR=$(ECO_BENCH_WORK) scripts/bench_case.sh --design $(ECO_RELEASE_DESIGN) \
	  +test=refresh +seed=8 +retention_scale=18 || status=$$?; \
	test $$status -eq 1; \
	grep -q "REFRESH_INTERVAL reads 1500 after the reset" $(ECO_BENCH_WORK)/bench_case/run.log; \
	grep -q "after the initialization still missing" $(ECO_BENCH_WORK)/bench_case/run.log; \
	echo "$@: release 1.0's RTL failed as it should"
