# Proofs on the surviving mutants

.PHONY: mutant-proofs

mutant-proofs:
	BUILD_DIR=$(abspath $(BUILD)) scripts/mutant_proofs.sh
