# MUTANT PROOFS
# Each survivor's case folder holds its mutated copy and the unit that the proof runs on.
PROOF_CASES ?= pool_group6 dbuf_xmax16 table_write
PROOF_BAD_CASE ?= pool_group1
PROOF_DIR := $(BUILD)/proofs

.PHONY: prove-survivors prove-survivors-case

# The lane survivors that stay undecided here are tried on miters by the open model checker, which runs too.
prove-survivors:
	@mkdir -p $(PROOF_DIR); [ -n "$(strip $(PROOF_CASES))" ] || { echo "prove-survivors: no cases are listed"; exit 1; }; failed=0; \
	$(MAKE) --no-print-directory prove-lane-survivors || failed=$$((failed + 1)); \
	for name in $(PROOF_CASES); do \
	  SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) tools/mutant_proofs.sh tests/cases/mutants/$$name $(PROOF_DIR)/$$name \
	    > $(PROOF_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  grep '^proof ' $(PROOF_DIR)/$$name.log || tail -5 $(PROOF_DIR)/$$name.log; \
	  [ $$status -eq 0 ] || { echo "prove-survivors: $$name ends with exit $$status"; failed=$$((failed + 1)); }; \
	done; \
	echo "prove-survivors: $$failed of $(words $(PROOF_CASES)) proofs and the lane miters failed"; \
	[ $$failed -eq 0 ]

# The case changes an output, so its claim has to end not equal (exit 1) after a passing synthesis check.
prove-survivors-case:
	@$(MAKE) --no-print-directory prove-lane-survivors-case
	@mkdir -p $(PROOF_DIR); SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) tools/mutant_proofs.sh tests/cases/mutants/$(PROOF_BAD_CASE) \
	  $(PROOF_DIR)/$(PROOF_BAD_CASE) > $(PROOF_DIR)/$(PROOF_BAD_CASE).log 2>&1; \
	status=$$?; \
	grep '^proof ' $(PROOF_DIR)/$(PROOF_BAD_CASE).log || tail -5 $(PROOF_DIR)/$(PROOF_BAD_CASE).log; \
	if [ $$status -eq 1 ] && grep -q "^proof $(PROOF_BAD_CASE) synthesis: exit 0" $(PROOF_DIR)/$(PROOF_BAD_CASE).log; then \
	  echo "prove-survivors-case: $(PROOF_BAD_CASE) is told apart from the original, as it must be"; \
	else \
	  echo "prove-survivors-case: $(PROOF_BAD_CASE) ends with exit $$status, not a difference"; exit 1; \
	fi
