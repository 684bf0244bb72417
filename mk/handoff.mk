# hand-off views timed in a plain session of OpenSTA, as an integrator reads them

STA ?= sta
HANDOFF_CHECK_DIR := $(BUILD)/test_scripts/handoff
HANDOFF_MODES := func shift capture

# level, mode, constraints, output stem
handoff_timing = env HANDOFF_DESIGN=tfa_$(1) HANDOFF_MODE=$(2) HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/tfa_$(1).v \
  HANDOFF_SDC=$(3) HANDOFF_REPORT=$(4).tsv \
  $(foreach corner,slow typ fast,HANDOFF_LIBS_$(corner)="$(TEST_LIBS_$(corner)) \
  $(if $(filter top,$(1)),$(HANDOFF_DIR)/slice/lib/tfa_slice_$(corner).lib)" \
  HANDOFF_SPEF_$(corner)=$(HANDOFF_DIR)/$(1)/spef/tfa_$(1)_$(corner).spef) \
  timeout $(TEST_TIMEOUT) $(STA) -no_splash -threads $(THREADS) -exit scripts/handoff_timing.tcl > $(4).log 2>&1

# a clean read needs exit 0, the script's own closing line and no warning or error
handoff_verdict = status=$$?; grep -E '^(Warning|Error)' $(1) | head -5; grep '^port ' $(1) | grep ' slow ' | grep ' setup '; \
  [ $$status = 0 ] && grep -q '^port paths of ' $(1) && ! grep -q -E '^(Warning|Error)' $(1)

.PHONY: handoff-check handoff-check-selftest
handoff-check:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; \
	for level in slice top; do \
	  for mode in $(HANDOFF_MODES); do \
	    echo "== tfa_$$level $$mode"; \
	    if [ $$level = slice ]; then \
	      $(call handoff_timing,slice,$$mode,$(HANDOFF_DIR)/slice/sdc/tfa_slice_$$mode.sdc,$(HANDOFF_CHECK_DIR)/slice_$$mode); \
	    else \
	      $(call handoff_timing,top,$$mode,$(HANDOFF_DIR)/top/sdc/tfa_top_$$mode.sdc,$(HANDOFF_CHECK_DIR)/top_$$mode); \
	    fi; \
	    { $(call handoff_verdict,$(HANDOFF_CHECK_DIR)/$${level}_$$mode.log); } \
	      || { echo "FAIL tfa_$$level $$mode, see $(HANDOFF_CHECK_DIR)/$${level}_$$mode.log"; status=1; }; \
	  done; \
	done; exit $$status

# slice constraints that name a port the slice lacks
handoff-check-selftest:
	@mkdir -p $(SELFTEST_DIR)
	@cp $(HANDOFF_DIR)/slice/sdc/tfa_slice_func.sdc $(SELFTEST_DIR)/unmatched.sdc
	@echo 'set_false_path -from [get_ports no_such_port]' >> $(SELFTEST_DIR)/unmatched.sdc
	@$(call test_must_fail,handoff-check-selftest,\
	  { $(call handoff_timing,slice,func,$(SELFTEST_DIR)/unmatched.sdc,$(SELFTEST_DIR)/handoff); \
	  $(call handoff_verdict,$(SELFTEST_DIR)/handoff.log); } > /dev/null,\
	  $(SELFTEST_DIR)/handoff.log,no_such_port. not found)

# a slice sign-off report made from another layout, and a run without its report
.PHONY: handoff-spef-selftest
handoff_spef = python3 scripts/signoff_parasitics.py --design tfa_slice --run $(1) --config signoff/tfa_slice.toml \
  --def $(PNR_DIR)/slice/final.def --gds $(PNR_DIR)/slice/final.gds \
  $(foreach corner,slow typ fast,--corner $(corner)=$(SIGNOFF_CORNER_$(corner))) \
  --out $(SELFTEST_DIR)/spef --record $(SELFTEST_DIR)/spef/signoff_run.txt

handoff-spef-selftest:
	@rm -rf $(SELFTEST_DIR)/stale_slice $(SELFTEST_DIR)/spef
	@mkdir -p $(SELFTEST_DIR)/stale_slice $(SELFTEST_DIR)/no_report
	@python3 tests/cases/stale_report.py $(call SIGNOFF_RUN,slice) $(SELFTEST_DIR)/stale_slice
	@cp -r $(call SIGNOFF_RUN,slice)/parasitics $(SELFTEST_DIR)/stale_slice/
	@$(call test_must_fail,handoff-spef-selftest stale report,\
	  $(call handoff_spef,$(SELFTEST_DIR)/stale_slice) > $(SELFTEST_DIR)/stale_spef.log,\
	  $(SELFTEST_DIR)/stale_spef.log,^FAIL .*report.json was made from another build/pnr/slice/final.def)
	@$(call test_must_fail,handoff-spef-selftest missing run,\
	  $(call handoff_spef,$(SELFTEST_DIR)/no_report) > $(SELFTEST_DIR)/missing_spef.log,\
	  $(SELFTEST_DIR)/missing_spef.log,^FAIL cannot read .*no_report/report.json)
