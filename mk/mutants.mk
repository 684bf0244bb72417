LOCKSTEP_DIR := $(BUILD)/mutant_lockstep
# survivors of sign-off's mutation runs, simulated beside the true RTL (verification document, section Surviving mutants)
LOCKSTEP_SURVIVORS := top12 top16 top25 top91 top94 top102 top111 slice29 slice93
LOCKSTEP = python3 scripts/mutant_lockstep.py --threads $(THREADS) --models $(SRAM_MODELS) $(CELL_MODELS)

.PHONY: mutant-lockstep mutant-lockstep-alone mutant-lockstep-selftest

mutant-lockstep:
	mkdir -p $(LOCKSTEP_DIR)
	$(LOCKSTEP) --out $(LOCKSTEP_DIR) $(LOCKSTEP_SURVIVORS) > $(LOCKSTEP_DIR)/survivors.log 2>&1; \
	  status=$$?; cat $(LOCKSTEP_DIR)/survivors.log; exit $$status

# the top's cancel and reverse-record survivors, each placed in the slice alone under the slice bench, must fail it
LOCKSTEP_ALONE := slice_cancel slice_reverse
mutant-lockstep-alone:
	mkdir -p $(LOCKSTEP_DIR)
	$(LOCKSTEP) --out $(LOCKSTEP_DIR)/alone --alone $(LOCKSTEP_ALONE) > $(LOCKSTEP_DIR)/alone.log 2>&1; \
	  status=$$?; cat $(LOCKSTEP_DIR)/alone.log; \
	  [ $$status -eq 1 ] && grep -q '^LOCKSTEP DIFFER $(LOCKSTEP_ALONE)$$' $(LOCKSTEP_DIR)/alone.log \
	    || { echo "FAIL the slice bench passed the slice with one of $(LOCKSTEP_ALONE)"; exit 1; }

mutant-lockstep-selftest:
	mkdir -p $(LOCKSTEP_DIR)
	$(LOCKSTEP) --out $(LOCKSTEP_DIR)/selftest bad_id > $(LOCKSTEP_DIR)/selftest.log 2>&1; \
	  status=$$?; cat $(LOCKSTEP_DIR)/selftest.log; \
	  [ $$status -eq 1 ] && grep -q 'LOCKSTEP MISMATCH .* ahb_hrdata' $(LOCKSTEP_DIR)/selftest.log \
	    || { echo "FAIL the lockstep bench did not see the bad identification word"; exit 1; }
