# Release 2.1 bench runs on the patched copy and on release 2.0's RTL

ECO_BENCH_CONFIG ?= signoff/kairouan_fbc_eco.toml
ECO_BENCH_RUN := --extra fbc_underrun_tb +seed=21

# The runs work under the ECO folder, release 2.0's run in a folder of its own.
ECO_BENCH_WORK = $(abspath $(ECO_DIR))

.PHONY: eco-bench eco-bench-negative

# Underrun bench on the patched RTL
eco-bench: $(ECO_DESIGN)
	BUILD_DIR=$(ECO_BENCH_WORK) scripts/bench_case.sh --design $(ECO_DESIGN) --config $(ECO_BENCH_CONFIG) \
	  $(ECO_BENCH_RUN)

# Release 2.0's RTL must fail the underrun bench with exit 1, because STATUS bit 5 never sets
eco-bench-negative:
	status=0; BUILD_DIR=$(ECO_BENCH_WORK)/release_2_0 scripts/bench_case.sh --config $(ECO_BENCH_CONFIG) \
	  $(ECO_BENCH_RUN) || status=$$?; \
	test $$status -eq 1 && \
	grep -q "^BENCH FAIL: .* display_underrun never read 1 in" $(ECO_BENCH_WORK)/release_2_0/bench_case/run.log && \
	echo "$@: release 2.0's RTL failed as it should"
