# ----------------------------------------------------------------
# proofs.mk
# Equivalence proofs of surviving mutants
# ----------------------------------------------------------------

.PHONY: proofs proofs-fault

PROOFS_DIR ?= $(BUILD)/proofs

# Each proof is cut off after five minutes, and four run at a time.
proofs:
	scripts/run_proofs.sh -b $(PROOFS_DIR) -j 4

# A mutant that the testbench catches: the runner must report it
# FAILED and exit 1.
proofs-fault:
	@status=0; scripts/run_proofs.sh -b $(PROOFS_DIR)/fault -j 1 regs_tl_entry || status=$$?; \
	 if [ $$status -eq 1 ]; then echo "proofs-fault: failed as expected"; \
	 else echo "proofs-fault: exit $$status, expected 1"; exit 1; fi
