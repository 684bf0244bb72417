# the flow's extraction against sign-off's on the same netlists and hand-off constraints,
# one router session for each level and corner; LEVEL, CORNER and MODE in a name are filled
# in, CORNER with the flow's name in CORR_FLOW_SPEF and with sign-off's in CORR_SIGNOFF_SPEF
CORR_DIR := $(BUILD)/correlation
CORR_LEVELS := slice top
CORR_CORNERS := slow typ fast
CORR_NETLIST ?= $(BUILD)/pnr/LEVEL/final.v
CORR_SDC ?= $(BUILD)/handoff/LEVEL/sdc/tfa_LEVEL_MODE.sdc
CORR_FLOW_SPEF ?= $(BUILD)/pnr/LEVEL/spef/CORNER.spef
CORR_SIGNOFF_SPEF ?= $(BUILD)/signoff/tfa_LEVEL/parasitics/CORNER.spef

corr_file = $(subst CORNER,$(3),$(subst LEVEL,$(2),$(1)))
corr_spef = $(call corr_file,$(CORR_FLOW_SPEF),$(1),$(2))

# level, corner, flow parasitics of the level and of the slice, output stem
corr_run = $(call test_router,scripts/parasitics_correlation.tcl,$(5).log,CORRELATION_LEVEL=$(1) \
  CORRELATION_CORNER=$(2) CORRELATION_OUT=$(5).tsv CORRELATION_LIBS="$(TEST_LIBS_$(2))" \
  CORRELATION_NETLIST=$(call corr_file,$(CORR_NETLIST),$(1)) \
  CORRELATION_SLICE_NETLIST=$(call corr_file,$(CORR_NETLIST),slice) \
  CORRELATION_SDC=$(call corr_file,$(CORR_SDC),$(1)) \
  CORRELATION_FLOW_SPEF=$(3) CORRELATION_FLOW_SLICE_SPEF=$(4) \
  CORRELATION_SIGNOFF_SPEF=$(call corr_file,$(CORR_SIGNOFF_SPEF),$(1),$(SIGNOFF_CORNER_$(2))) \
  CORRELATION_SIGNOFF_SLICE_SPEF=$(call corr_file,$(CORR_SIGNOFF_SPEF),slice,$(SIGNOFF_CORNER_$(2))))

CORR_TABLES := $(foreach level,$(CORR_LEVELS),$(foreach corner,$(CORR_CORNERS),$(CORR_DIR)/$(level)_$(corner).tsv))

.PHONY: parasitics-correlation parasitics-correlation-selftest
parasitics-correlation:
	@mkdir -p $(CORR_DIR)
	@rm -f $(CORR_TABLES)
	@status=0; \
	$(foreach level,$(CORR_LEVELS),$(foreach corner,$(CORR_CORNERS),\
	  $(call corr_run,$(level),$(corner),$(call corr_spef,$(level),$(corner)),$(call corr_spef,slice,$(corner)),$(CORR_DIR)/$(level)_$(corner)) \
	  > /dev/null || status=1; \
	  [ -s $(CORR_DIR)/$(level)_$(corner).tsv ] || \
	  { echo "FAIL $(level) $(corner): no table, see $(CORR_DIR)/$(level)_$(corner).log"; status=1; };)) \
	cat $(CORR_TABLES) 2> /dev/null | awk '!/^#/ || !seen++' | column -t -s '	' > $(CORR_DIR)/table.txt; \
	cat $(CORR_DIR)/table.txt; exit $$status

# the slice's flow parasitics at 1.5 times their capacitance must fail the port paths
parasitics-correlation-selftest:
	@mkdir -p $(SELFTEST_DIR)
	@python3 tests/cases/scale_spef.py 1.5 $(call corr_file,$(CORR_FLOW_SPEF),slice,slow) \
	  $(SELFTEST_DIR)/heavy_slice.spef > /dev/null
	@$(call test_must_fail,parasitics-correlation-selftest,\
	  $(call corr_run,slice,slow,$(SELFTEST_DIR)/heavy_slice.spef,$(SELFTEST_DIR)/heavy_slice.spef,$(SELFTEST_DIR)/correlation) \
	  > /dev/null,$(SELFTEST_DIR)/correlation.tsv,func port paths.*FAIL$$)
