include tools/test_scripts.mk

TEST_DIR := $(BUILD)/test_scripts
SELFTEST_DIR := $(TEST_DIR)/selftest
HANDOFF_DIR := $(BUILD)/handoff

# layouts under test, placed until the final databases, netlists and parasitics exist
TEST_STAGE ?= 7_place_detail

# the final layout is checked through its hand-off views, the files that the integrator receives
ifeq ($(TEST_STAGE),final)
TEST_DB_slice ?= $(HANDOFF_DIR)/slice/tfa_slice.odb
TEST_DB_top ?= $(HANDOFF_DIR)/top/tfa_top.odb
TEST_NETLIST_slice ?= $(HANDOFF_DIR)/slice/tfa_slice.v
TEST_NETLIST_top ?= $(HANDOFF_DIR)/top/tfa_top.v
TEST_SLICE_VIEW ?= $(HANDOFF_DIR)/slice/lib/tfa_slice_slow.lib
TEST_SPEF_slice ?= $(HANDOFF_DIR)/slice/spef/tfa_slice_CORNER.spef
TEST_SPEF_top ?= $(HANDOFF_DIR)/top/spef/tfa_top_CORNER.spef
TEST_SDC_top ?= $(HANDOFF_DIR)/top/sdc/tfa_top_MODE.sdc
TEST_CLOCKS ?= propagated
endif

TEST_DB_slice ?= $(BUILD)/pnr/slice/$(TEST_STAGE).odb
TEST_DB_top ?= $(BUILD)/pnr/top/$(TEST_STAGE).odb
TEST_NETLIST_slice ?= $(BUILD)/pnr/slice/$(TEST_STAGE).v
TEST_NETLIST_top ?= $(BUILD)/pnr/top/$(TEST_STAGE).v
TEST_SLICE_VIEW ?= $(BUILD)/pnr/slice/views/tfa_slice_slow.lib
# without extracted parasitics each level gets the placement's estimate; CORNER in a
# name stands for slow, typ and fast in turn
TEST_SPEF_slice ?= $(TEST_DIR)/slice/estimated.spef
TEST_SPEF_top ?= $(TEST_DIR)/top/estimated.spef
test_spef = $(foreach corner,slow typ fast,$(subst CORNER,$(corner),$(1)))
# MODE in a name stands for func, shift and capture in turn
TEST_SDC_top ?= sdc/tfa_top_MODE.sdc
# ideal until the databases hold a clock tree
TEST_CLOCKS ?= ideal
TEST_SEED ?= 1
# seconds after which a run counts as failed
TEST_TIMEOUT ?= 1800

# the flow platform's copy of the kit, as the layout uses it
TEST_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
TEST_RC = $(TEST_PLATFORM)/setRC.tcl
test_libs = $(TEST_PLATFORM)/lib/sg13g2_stdcell_$(1).lib \
  $(foreach sram,$(SLICE_SRAM) $(TOP_SRAM),$(TEST_PLATFORM)/lib/$(sram)_$(2).lib)
TEST_LIBS_slow = $(call test_libs,slow_1p08V_125C,slow_1p08V_125C)
TEST_LIBS_typ = $(call test_libs,typ_1p20V_25C,typ_1p20V_25C)
TEST_LIBS_fast = $(call test_libs,fast_1p32V_m40C,fast_1p32V_m55C)

# every input must exist; a missing one fails the check instead of skipping it
test_need = for file in $(1); do [ -r "$$file" ] || { echo "FAIL cannot read $$file"; exit 1; }; done

# the bad input must fail, and for the reason planted in it: name, command, log, reason
test_must_fail = if $(2); then echo "FAIL $(1): the bad input passed, see $(3)"; exit 1; fi; \
  grep -q -e '$(4)' $(3) || { echo "FAIL $(1): the bad input failed for another reason, see $(3)"; exit 1; }; \
  echo "$(1): expected failure, $$(grep -m 1 -e '$(4)' $(3))"

.PHONY: test-scripts test-scripts-selftest test-always
test-always:

TEST_CHECKS := scan-chains scan-shift xprop hold-share flat-timing link-budget outline
TEST_SELFTESTS := $(addsuffix -selftest,$(TEST_CHECKS)) band-cuts-selftest spare-list-selftest

# every check runs, and the summary names those that failed
test-scripts test-scripts-selftest:
	@failed=""; \
	for target in $(if $(filter test-scripts,$@),$(TEST_CHECKS),$(TEST_SELFTESTS)); do \
	  echo "== $$target"; $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; echo "all passed"

# chain definitions

chain_run = $(call test_router,scripts/scan_chains.tcl,$(4),CHAIN_LEVEL=$(1) CHAIN_DB=$(2) CHAIN_OUT=$(3) \
  CHAIN_SDC=sdc/tfa_$(1)_shift.sdc CHAIN_LIBS="$(TEST_LIBS_slow) $(if $(filter top,$(1)),$(TEST_SLICE_VIEW))" \
  CHAIN_SLICE=$(HANDOFF_DIR)/slice/chains.txt)

.PHONY: scan-chains scan-chains-slice scan-chains-top scan-chains-selftest
# the top's table expands the slice's, so the slice goes first
scan-chains:
	@$(MAKE) --no-print-directory scan-chains-slice
	@$(MAKE) --no-print-directory scan-chains-top

scan-chains-slice:
	@$(call test_need,$(TEST_DB_slice) $(TEST_LIBS_slow))
	@mkdir -p $(HANDOFF_DIR)/slice $(TEST_DIR)/slice
	@rm -f $(HANDOFF_DIR)/slice/chains.txt
	@$(call chain_run,slice,$(TEST_DB_slice),$(HANDOFF_DIR)/slice/chains.txt,$(TEST_DIR)/slice/chains.log)

scan-chains-top:
	@$(call test_need,$(TEST_DB_top) $(TEST_LIBS_slow) $(TEST_SLICE_VIEW) $(HANDOFF_DIR)/slice/chains.txt)
	@mkdir -p $(HANDOFF_DIR)/top $(TEST_DIR)/top
	@rm -f $(HANDOFF_DIR)/top/chains.txt
	@$(call chain_run,top,$(TEST_DB_top),$(HANDOFF_DIR)/top/chains.txt,$(TEST_DIR)/top/chains.log)

# a slice whose first flop of chain 7 takes its scan data from scan_in[3], and one
# with a spare flop taken off its chain
scan-chains-selftest:
	@$(call test_need,$(TEST_DB_slice) $(TEST_LIBS_slow))
	@mkdir -p $(SELFTEST_DIR)
	@$(call test_router,tests/cases/cross_chain.tcl,$(SELFTEST_DIR)/crossed.log,\
	  CASE_DB=$(TEST_DB_slice) CASE_OUT=$(SELFTEST_DIR)/crossed.odb CASE_FROM=3 CASE_TO=7)
	@$(call test_must_fail,scan-chains-selftest,\
	  $(call chain_run,slice,$(SELFTEST_DIR)/crossed.odb,$(SELFTEST_DIR)/crossed.txt,$(SELFTEST_DIR)/chains.log) > /dev/null,\
	  $(SELFTEST_DIR)/chains.log,^FAIL chain 7 from scan_out\[7\] ends at .scan_in\[3\])
	@$(call test_router,tests/cases/spare_off_chain.tcl,$(SELFTEST_DIR)/spare_off_chain.log,\
	  CASE_DB=$(TEST_DB_slice) CASE_OUT=$(SELFTEST_DIR)/spare_off_chain.odb)
	@$(call test_must_fail,scan-chains-selftest,\
	  $(call chain_run,slice,$(SELFTEST_DIR)/spare_off_chain.odb,$(SELFTEST_DIR)/spare_off_chain.txt,\
	  $(SELFTEST_DIR)/spare_chains.log) > /dev/null,$(SELFTEST_DIR)/spare_chains.log,^FAIL 1 registers are in no chain (1 spare))

# shift through every chain of the flat netlist

SHIFT_DIR := $(TEST_DIR)/shift
# spare flops in the chains: 28 in each of the four slices and 100 at the top
SHIFT_SPARE_FLOPS ?= 212
shift_files = rtl/tfa_pkg.sv $(1) $(2) tests/tfa_scan_tb.sv
# the tester's windows on scan_in and scan_out come from the top's hand-off shift constraints
SHIFT_SDC ?= $(HANDOFF_DIR)/top/sdc/tfa_top_shift.sdc
SHIFT_WINDOW := $(SHIFT_DIR)/tester_window.txt
# exit 0 and the bench's own verdict line are both needed
shift_verdict = grep '^FAIL' $(1) | head -40; sed -n '/^chain  flops/,/ shifts, /p' $(1) | grep -v '^FAIL'; \
  grep -o 'SHIFT [A-Z]*$$' $(1) | tail -n 1; \
  grep -q '^SHIFT PASS$$' $(1) && ! grep -q '^FAIL' $(1) && [ "$$(cat $(1).rc)" = 0 ]

.PHONY: scan-shift scan-shift-selftest
scan-shift: scan-chains
	@$(call test_need,$(TEST_NETLIST_top) $(TEST_NETLIST_slice) $(CELL_MODELS) $(SRAM_MODELS))
	@mkdir -p $(SHIFT_DIR)
	@echo "shift simulation of $(TEST_NETLIST_top) with four copies of $(TEST_NETLIST_slice)"
	@tclsh scripts/tester_window.tcl $(SHIFT_SDC) > $(SHIFT_WINDOW)
	@echo "tester windows of $(SHIFT_SDC): $$(cat $(SHIFT_WINDOW))"
	@$(call test_simulate,tfa_scan_tb,$(call shift_files,$(TEST_NETLIST_top),$(TEST_NETLIST_slice)),$(SHIFT_DIR)/shift.log,\
	  +chains=$(HANDOFF_DIR)/top/chains.txt +seed=$(TEST_SEED) +spare_flops=$(SHIFT_SPARE_FLOPS) $$(cat $(SHIFT_WINDOW))); \
	  echo $$? > $(SHIFT_DIR)/shift.log.rc
	@$(call shift_verdict,$(SHIFT_DIR)/shift.log)

# the slice's lockup latch of chain 5 replaced by a buffer loses a bit at every slice crossing, a chain
# table without one of its spare flops is a flop short of the netlist, a tester that drives and strobes
# 2 ns before scan_clk_s0 lies outside the windows that the constraints time, and constraints without
# a smallest delay on scan_in give no window
scan-shift-selftest: scan-chains
	@mkdir -p $(SELFTEST_DIR) $(SHIFT_DIR)
	@tclsh scripts/tester_window.tcl $(SHIFT_SDC) > $(SHIFT_WINDOW)
	@python3 tests/cases/netlist_fault.py bypass scan_lockup_5 $(TEST_NETLIST_slice) $(SELFTEST_DIR)/bypassed.v
	@$(call test_must_fail,scan-shift-selftest,{ $(call test_simulate,tfa_scan_tb,\
	  $(call shift_files,$(TEST_NETLIST_top),$(SELFTEST_DIR)/bypassed.v),$(SELFTEST_DIR)/shift.log,\
	  +chains=$(HANDOFF_DIR)/top/chains.txt +spare_flops=$(SHIFT_SPARE_FLOPS) $$(cat $(SHIFT_WINDOW))); \
	  echo $$? > $(SELFTEST_DIR)/shift.log.rc; \
	  $(call shift_verdict,$(SELFTEST_DIR)/shift.log); } > /dev/null,$(SELFTEST_DIR)/shift.log,^FAIL chain 5: )
	@python3 tests/cases/drop_spare_row.py $(HANDOFF_DIR)/top/chains.txt $(SELFTEST_DIR)/short_chains.txt
	@$(call test_must_fail,scan-shift-selftest,{ $(call test_simulate,tfa_scan_tb,\
	  $(call shift_files,$(TEST_NETLIST_top),$(TEST_NETLIST_slice)),$(SELFTEST_DIR)/spare_shift.log,\
	  +chains=$(SELFTEST_DIR)/short_chains.txt +spare_flops=$(SHIFT_SPARE_FLOPS) $$(cat $(SHIFT_WINDOW))); \
	  echo $$? > $(SELFTEST_DIR)/spare_shift.log.rc; $(call shift_verdict,$(SELFTEST_DIR)/spare_shift.log); } > /dev/null,\
	  $(SELFTEST_DIR)/spare_shift.log,^FAIL chain [0-9]*: .* the unload matches a chain of)
	@$(call test_must_fail,scan-shift-selftest,{ $(call test_simulate,tfa_scan_tb,\
	  $(call shift_files,$(TEST_NETLIST_top),$(TEST_NETLIST_slice)),$(SELFTEST_DIR)/early_tester.log,\
	  +chains=$(HANDOFF_DIR)/top/chains.txt +spare_flops=$(SHIFT_SPARE_FLOPS) $$(cat $(SHIFT_WINDOW)) \
	  +drive_after_s0=18 +strobe_after_launch=2); echo $$? > $(SELFTEST_DIR)/early_tester.log.rc; \
	  $(call shift_verdict,$(SELFTEST_DIR)/early_tester.log); } > /dev/null,\
	  $(SELFTEST_DIR)/early_tester.log,^FAIL tester: scan_in changes 18.0 ns after scan_clk_s0)
	@sed '/set_input_delay .*-min .*scan_in/d' $(SHIFT_SDC) > $(SELFTEST_DIR)/no_scan_in_min.sdc
	@$(call test_must_fail,scan-shift-selftest,tclsh scripts/tester_window.tcl $(SELFTEST_DIR)/no_scan_in_min.sdc \
	  > $(SELFTEST_DIR)/no_window.log 2>&1,$(SELFTEST_DIR)/no_window.log,^FAIL .*: no min input delay on scan_in)

# four-state runs of both levels after reset, in func mode

XPROP_DIR := $(TEST_DIR)/xprop
xprop_verdict = grep '^FAIL' $(1); sed -n '/^output  /,/ cycles checked/p' $(1); grep -o 'XPROP [A-Z]*$$' $(1) | tail -n 1; \
  grep -q '^XPROP PASS$$' $(1) && ! grep -q '^FAIL' $(1) && [ "$$(cat $(1).rc)" = 0 ]
xprop_run = $(call test_simulate,tfa_$(1)_xprop_tb,rtl/tfa_pkg.sv $(2) tests/tfa_$(1)_xprop_tb.sv,$(3),+seed=$(TEST_SEED)); \
  echo $$? > $(3).rc; $(call xprop_verdict,$(3))

.PHONY: xprop xprop-slice xprop-top xprop-selftest
xprop: xprop-slice xprop-top

xprop-slice:
	@$(call test_need,$(TEST_NETLIST_slice) $(CELL_MODELS) $(SRAM_MODELS))
	@mkdir -p $(XPROP_DIR)
	@echo "four-state run of $(TEST_NETLIST_slice)"
	@$(call xprop_run,slice,$(TEST_NETLIST_slice),$(XPROP_DIR)/slice.log)

xprop-top:
	@$(call test_need,$(TEST_NETLIST_top) $(TEST_NETLIST_slice) $(CELL_MODELS) $(SRAM_MODELS))
	@mkdir -p $(XPROP_DIR)
	@echo "four-state run of $(TEST_NETLIST_top) with four copies of $(TEST_NETLIST_slice)"
	@$(call xprop_run,top,$(TEST_NETLIST_top) $(TEST_NETLIST_slice),$(XPROP_DIR)/top.log)

# the flop behind init_done without its reset stays unknown until the records are cleared
xprop-selftest:
	@mkdir -p $(SELFTEST_DIR)
	@python3 tests/cases/netlist_fault.py unreset init_done $(TEST_NETLIST_slice) $(SELFTEST_DIR)/unreset.v
	@$(call test_must_fail,xprop-selftest,{ $(call xprop_run,slice,$(SELFTEST_DIR)/unreset.v,$(SELFTEST_DIR)/xprop.log); } \
	  > /dev/null,$(SELFTEST_DIR)/xprop.log,^FAIL init_done is unknown)

# hold buffer share

.PHONY: hold-share hold-share-selftest
hold-share:
	@$(call test_need,$(TEST_DB_slice) $(TEST_DB_top))
	@mkdir -p $(TEST_DIR)/slice $(TEST_DIR)/top
	@status=0; \
	for level in slice top; do \
	  database=$(TEST_DB_slice); [ $$level = top ] && database=$(TEST_DB_top); \
	  $(call test_router,scripts/hold_share.tcl,$(TEST_DIR)/$$level/hold_share.log,HOLD_DB=$$database) || status=1; \
	done; exit $$status

# a slice padded for 2 ns of hold margin, and one whose spare buffer is named as a hold buffer
hold-share-selftest:
	@$(call test_need,$(TEST_DB_slice) $(TEST_LIBS_slow))
	@mkdir -p $(SELFTEST_DIR)
	@$(call test_router,tests/cases/overpad_hold.tcl,$(SELFTEST_DIR)/overpadded.log,CASE_LIBS="$(TEST_LIBS_slow)" \
	  CASE_DB=$(TEST_DB_slice) CASE_SDC=sdc/tfa_slice_func.sdc CASE_RC=$(TEST_RC) CASE_OUT=$(SELFTEST_DIR)/overpadded.odb) \
	  > /dev/null
	@$(call test_must_fail,hold-share-selftest,\
	  $(call test_router,scripts/hold_share.tcl,$(SELFTEST_DIR)/hold_share.log,HOLD_DB=$(SELFTEST_DIR)/overpadded.odb) \
	  > /dev/null,$(SELFTEST_DIR)/hold_share.log,^FAIL hold buffers exceed)
	@$(call test_router,tests/cases/spare_as_hold.tcl,$(SELFTEST_DIR)/spare_as_hold.log,\
	  CASE_DB=$(TEST_DB_slice) CASE_OUT=$(SELFTEST_DIR)/spare_as_hold.odb) > /dev/null
	@$(call test_must_fail,hold-share-selftest,\
	  $(call test_router,scripts/hold_share.tcl,$(SELFTEST_DIR)/spare_hold_share.log,HOLD_DB=$(SELFTEST_DIR)/spare_as_hold.odb) \
	  > /dev/null,$(SELFTEST_DIR)/spare_hold_share.log,^FAIL 1 hold buffers are tied off and drive nothing)

# flat timing across the hierarchy

FLAT_DIR := $(TEST_DIR)/flat
FLAT_MODES := func shift capture

$(TEST_DIR)/%/estimated.spef: test-always
	@$(call test_need,$(TEST_DB_$*) $(TEST_LIBS_slow) $(if $(filter top,$*),$(TEST_SLICE_VIEW)))
	@mkdir -p $(@D)
	@$(call test_router,scripts/estimate_spef.tcl,$(@D)/estimated_spef.log,\
	  SPEF_LIBS="$(TEST_LIBS_slow) $(if $(filter top,$*),$(TEST_SLICE_VIEW))" SPEF_DB=$(TEST_DB_$*) SPEF_RC=$(TEST_RC) \
	  SPEF_OUT=$@) > /dev/null
	@echo "parasitics of $(TEST_DB_$*) estimated from the placement into $@"

flat_run = $(call test_router,scripts/flat_timing.tcl,$(3).log,FLAT_MODE=$(1) FLAT_SDC=$(subst MODE,$(1),$(TEST_SDC_top)) \
  FLAT_CLOCKS=$(TEST_CLOCKS) FLAT_LIBS_slow="$(TEST_LIBS_slow)" FLAT_LIBS_typ="$(TEST_LIBS_typ)" \
  FLAT_LIBS_fast="$(TEST_LIBS_fast)" FLAT_TOP_NETLIST=$(TEST_NETLIST_top) FLAT_SLICE_NETLIST=$(TEST_NETLIST_slice) \
  $(foreach corner,slow typ fast,FLAT_SPEF_top_$(corner)=$(subst CORNER,$(corner),$(TEST_SPEF_top)) \
  FLAT_SPEF_slice_$(corner)=$(subst CORNER,$(corner),$(2))) FLAT_REPORT=$(3).txt)

.PHONY: flat-timing flat-timing-selftest
flat-timing: $(filter $(TEST_DIR)/%/estimated.spef,$(TEST_SPEF_slice) $(TEST_SPEF_top))
	@$(call test_need,$(TEST_NETLIST_top) $(TEST_NETLIST_slice) $(call test_spef,$(TEST_SPEF_top) $(TEST_SPEF_slice)) \
	  $(foreach mode,$(FLAT_MODES),$(subst MODE,$(mode),$(TEST_SDC_top))))
	@mkdir -p $(FLAT_DIR)
	@echo "flat timing of $(TEST_NETLIST_top) and $(TEST_NETLIST_slice) with $(TEST_SPEF_top), $(TEST_SPEF_slice)"
	@echo "and $(TEST_SDC_top), $(TEST_CLOCKS) clocks"
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  rm -f $(FLAT_DIR)/$$mode.txt; \
	  $(call flat_run,$$mode,$(TEST_SPEF_slice),$(FLAT_DIR)/$$mode) > /dev/null || status=1; \
	  if [ -r $(FLAT_DIR)/$$mode.txt ]; then grep -v '^#' $(FLAT_DIR)/$$mode.txt; \
	  else echo "FAIL $$mode: no report, see $(FLAT_DIR)/$$mode.log"; status=1; fi; \
	done; exit $$status

# slice parasitics at twenty times their capacitance
flat-timing-selftest: $(filter $(TEST_DIR)/%/estimated.spef,$(TEST_SPEF_slice) $(TEST_SPEF_top))
	@mkdir -p $(SELFTEST_DIR)
	@python3 tests/cases/scale_spef.py 20 $(subst CORNER,slow,$(TEST_SPEF_slice)) $(SELFTEST_DIR)/heavy.spef
	@$(call test_must_fail,flat-timing-selftest,\
	  $(call flat_run,func,$(SELFTEST_DIR)/heavy.spef,$(SELFTEST_DIR)/flat_func) > /dev/null,\
	  $(SELFTEST_DIR)/flat_func.txt,^FAIL setup func slow)

# the top's share of each slice link

LINK_DIR := $(TEST_DIR)/link
link_run = env LINK_LIBS="$(TEST_LIBS_slow) $(TEST_SLICE_VIEW)" LINK_NETLIST=$(TEST_NETLIST_top) \
  LINK_SPEF=$(1) LINK_SDC=$(subst MODE,func,$(TEST_SDC_top)) LINK_REPORT=$(2).txt \
  timeout $(TEST_TIMEOUT) $(STA) -no_splash -exit scripts/link_budget.tcl > $(2).log 2>&1

.PHONY: link-budget link-budget-selftest
link-budget: $(filter $(TEST_DIR)/%/estimated.spef,$(TEST_SPEF_top))
	@$(call test_need,$(TEST_NETLIST_top) $(TEST_SLICE_VIEW) $(subst CORNER,slow,$(TEST_SPEF_top)) \
	  $(subst MODE,func,$(TEST_SDC_top)))
	@mkdir -p $(LINK_DIR)
	@echo "top's share of the slice links in $(TEST_NETLIST_top) with $(subst CORNER,slow,$(TEST_SPEF_top))"
	@rm -f $(LINK_DIR)/func.txt
	@$(call link_run,$(subst CORNER,slow,$(TEST_SPEF_top)),$(LINK_DIR)/func); status=$$?; \
	  if [ -r $(LINK_DIR)/func.txt ]; then grep -v '^#' $(LINK_DIR)/func.txt; \
	  else echo "FAIL no report, see $(LINK_DIR)/func.log"; status=1; fi; exit $$status

# the top's parasitics at twenty times their capacitance
link-budget-selftest: $(filter $(TEST_DIR)/%/estimated.spef,$(TEST_SPEF_top))
	@mkdir -p $(SELFTEST_DIR)
	@python3 tests/cases/scale_spef.py 20 $(subst CORNER,slow,$(TEST_SPEF_top)) $(SELFTEST_DIR)/heavy_top.spef
	@$(call test_must_fail,link-budget-selftest,$(call link_run,$(SELFTEST_DIR)/heavy_top.spef,$(SELFTEST_DIR)/link),\
	  $(SELFTEST_DIR)/link.txt,^FAIL u_slice2/evt_valid out)

# outline at the utilization targets

.PHONY: outline outline-selftest
outline_run = $(call test_router,scripts/outline.tcl,$(4),OUTLINE_LEVEL=$(1) OUTLINE_DB=$(2) OUTLINE_OUT=$(3) \
  OUTLINE_SLICE=$(TEST_DIR)/outline_slice.txt OUTLINE_SETTINGS=flow/settings/floorplan.tcl)

outline:
	@$(call test_need,$(TEST_DB_slice) $(TEST_DB_top))
	@mkdir -p $(TEST_DIR)
	@$(call outline_run,slice,$(TEST_DB_slice),$(TEST_DIR)/outline_slice.txt,$(TEST_DIR)/outline_slice.log)
	@$(call outline_run,top,$(TEST_DB_top),$(TEST_DIR)/outline_top.txt,$(TEST_DIR)/outline_top.log)
	@{ echo "# outline at the utilization targets, by scripts/outline.tcl from $(TEST_DB_slice) and $(TEST_DB_top)"; \
	  grep -v '^#' $(TEST_DIR)/outline_slice.txt; grep -v -e '^#' -e '^level' $(TEST_DIR)/outline_top.txt; } \
	  > $(TEST_DIR)/outline.txt
	@grep -v '^#' $(TEST_DIR)/outline.txt

# the slice database given as the top's
outline-selftest: outline
	@mkdir -p $(SELFTEST_DIR)
	@$(call test_must_fail,outline-selftest,\
	  $(call outline_run,top,$(TEST_DB_slice),$(SELFTEST_DIR)/outline_top.txt,$(SELFTEST_DIR)/outline.log) > /dev/null,\
	  $(SELFTEST_DIR)/outline.log,^FAIL expected four slices)

# wiring across the top's north and south bands against their tracks, on the
# placed top and after its global route

BAND_DIR := $(TEST_DIR)/band_cuts
BAND_DB_placed ?= $(BUILD)/pnr/top/7_place_detail.odb
BAND_DB_routed ?= $(BUILD)/pnr/top/8_route_global.odb
band_run = $(call test_router,scripts/band_cuts.tcl,$(3),BAND_DB=$(1) BAND_OUT=$(2) BAND_SETTINGS=flow/settings/route.tcl)

.PHONY: band-cuts band-cuts-selftest
band-cuts:
	@$(call test_need,$(BAND_DB_placed) $(BAND_DB_routed))
	@mkdir -p $(BAND_DIR)
	@$(call band_run,$(BAND_DB_placed),$(BAND_DIR)/placed.txt,$(BAND_DIR)/placed.log)
	@$(call band_run,$(BAND_DB_routed),$(BAND_DIR)/routed.txt,$(BAND_DIR)/routed.log)

# the placed top without its bands
band-cuts-selftest:
	@$(call test_need,$(BAND_DB_placed))
	@mkdir -p $(SELFTEST_DIR)
	@$(call test_router,tests/cases/drop_region.tcl,$(SELFTEST_DIR)/no_bands.log,\
	  CASE_DB=$(BAND_DB_placed) CASE_REGIONS="north_band south_band" CASE_OUT=$(SELFTEST_DIR)/no_bands.odb) > /dev/null
	@$(call test_must_fail,band-cuts-selftest,\
	  $(call band_run,$(SELFTEST_DIR)/no_bands.odb,$(SELFTEST_DIR)/band_cuts.txt,$(SELFTEST_DIR)/band_cuts.log) > /dev/null,\
	  $(SELFTEST_DIR)/band_cuts.log,^FAIL no band region)
