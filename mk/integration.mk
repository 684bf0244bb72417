INTEG_DIR := $(BUILD)/integration
INTEG_DOC := doc/integration
INTEG_LEVELS := slice top
INTEG_CORNERS := slow typ fast

# final databases, views and sign-off runs; LEVEL and CORNER in a name are filled in,
# CORNER with sign-off's name of the corner, since the parasitics are the whole sign-off run's
INTEG_DB ?= $(BUILD)/pnr/LEVEL/12_final.odb
INTEG_DEF ?= $(BUILD)/pnr/LEVEL/final.def
INTEG_LEF ?= $(BUILD)/pnr/LEVEL/views/tfa_LEVEL.lef
INTEG_NETLIST ?= $(BUILD)/pnr/LEVEL/final.v
INTEG_CHAINS ?= $(BUILD)/handoff/LEVEL/chains.txt
INTEG_SIGNOFF_FUNC ?= $(BUILD)/signoff/tfa_LEVEL
INTEG_SIGNOFF_SHIFT ?= $(BUILD)/signoff/tfa_LEVEL-shift
INTEG_SPEF ?= $(INTEG_SIGNOFF_FUNC)/parasitics/CORNER.spef
# the commit whose build the files come from, and its run record if it has one
INTEG_COMMIT ?= $(shell git rev-parse --short HEAD)
INTEG_RUN ?=

integ_file = $(subst CORNER,$(3),$(subst LEVEL,$(2),$(1)))
integ_title = tfa_top, static drop in the shift workload ($(if $(INTEG_RUN),$(INTEG_RUN),commit $(INTEG_COMMIT)))

INTEG_INPUTS = $(foreach level,$(INTEG_LEVELS),$(foreach name,DB DEF LEF NETLIST CHAINS,$(call integ_file,$(INTEG_$(name)),$(level))) \
  $(foreach corner,$(INTEG_CORNERS),$(call integ_file,$(INTEG_SPEF),$(level),$(SIGNOFF_CORNER_$(corner)))) \
  $(foreach run,$(INTEG_SIGNOFF_FUNC) $(INTEG_SIGNOFF_SHIFT),$(call integ_file,$(run),$(level))/report.json \
  $(foreach net,VDD VSS,$(call integ_file,$(run),$(level))/ir/$(net).log)))

# level, corner, mode
integ_insertion = $(call test_router,scripts/integration_insertion.tcl,$(INTEG_DIR)/insertion_$(1)_$(3)_$(2).log,\
  INSERTION_LEVEL=$(1) INSERTION_CORNER=$(2) INSERTION_OUT=$(INTEG_DIR)/insertion_$(1)_$(3)_$(2).tsv \
  INSERTION_LIBS="$(TEST_LIBS_$(2))" INSERTION_SDC=sdc/tfa_$(1)_$(3).sdc \
  INSERTION_NETLIST=$(call integ_file,$(INTEG_NETLIST),$(1)) \
  INSERTION_SPEF=$(call integ_file,$(INTEG_SPEF),$(1),$(SIGNOFF_CORNER_$(2))) \
  INSERTION_SLICE_NETLIST=$(call integ_file,$(INTEG_NETLIST),slice) \
  INSERTION_SLICE_SPEF=$(call integ_file,$(INTEG_SPEF),slice,$(SIGNOFF_CORNER_$(2))))

integ_tables = python3 scripts/integration_tables.py --commit $(INTEG_COMMIT) --run "$(INTEG_RUN)" \
  $(foreach level,$(INTEG_LEVELS),--layout-$(level) $(INTEG_DIR)/layout_$(level).tsv \
  --lef-$(level) $(call integ_file,$(INTEG_LEF),$(level)) --def-$(level) $(call integ_file,$(INTEG_DEF),$(level)) \
  --chains-$(level) $(call integ_file,$(INTEG_CHAINS),$(level)) \
  --insertion-$(level) $(wildcard $(INTEG_DIR)/insertion_$(level)_*.tsv) \
  --signoff-$(level)-func $(call integ_file,$(INTEG_SIGNOFF_FUNC),$(level)) \
  --signoff-$(level)-shift $(call integ_file,$(INTEG_SIGNOFF_SHIFT),$(level)))

.PHONY: integration-tables integration-layout integration-insertion integration-drop-map integration-selftest

integration-layout:
	@$(call test_need,$(INTEG_INPUTS))
	@mkdir -p $(INTEG_DIR)
	@for level in $(INTEG_LEVELS); do rm -f $(INTEG_DIR)/layout_$$level.tsv; done
	@$(foreach level,$(INTEG_LEVELS),$(call test_router,scripts/integration_layout.tcl,$(INTEG_DIR)/layout_$(level).log,\
	  LAYOUT_DB=$(call integ_file,$(INTEG_DB),$(level)) LAYOUT_OUT=$(INTEG_DIR)/layout_$(level).tsv) &&) true

# one corner in each session, the slice alone in func and the whole top in func and shift
integration-insertion: integration-layout
	@rm -f $(INTEG_DIR)/insertion_*.tsv
	@$(foreach corner,$(INTEG_CORNERS),$(call integ_insertion,slice,$(corner),func) && \
	  $(call integ_insertion,top,$(corner),func) && $(call integ_insertion,top,$(corner),shift) &&) true

integration-tables: integration-insertion
	@$(integ_tables) --out $(INTEG_DOC)

integration-drop-map: integration-layout
	@python3 scripts/drop_map.py --layout $(INTEG_DIR)/layout_top.tsv \
	  --ir $(call integ_file,$(INTEG_SIGNOFF_SHIFT),top)/ir --title "$(integ_title)" --out doc/images/top_shift_drop.png

# a top report made from another layout, and a drop report without its VSS nodes
INTEG_SELFTEST := $(INTEG_DIR)/selftest
integration-selftest: integration-insertion
	@rm -rf $(INTEG_SELFTEST)
	@mkdir -p $(INTEG_SELFTEST)/ir
	@python3 tests/cases/stale_report.py $(call integ_file,$(INTEG_SIGNOFF_FUNC),top) $(INTEG_SELFTEST)/tfa_top
	@$(call test_must_fail,integration-selftest stale report,\
	  $(integ_tables) --out $(INTEG_SELFTEST)/doc --signoff-top-func $(INTEG_SELFTEST)/tfa_top > $(INTEG_SELFTEST)/stale.log,\
	  $(INTEG_SELFTEST)/stale.log,^FAIL .*tfa_top/report.json was made from another build/pnr/top/final.def)
	@cp $(call integ_file,$(INTEG_SIGNOFF_SHIFT),top)/ir/VDD.* $(INTEG_SELFTEST)/ir/
	@cp $(call integ_file,$(INTEG_SIGNOFF_SHIFT),top)/ir/VSS.log $(INTEG_SELFTEST)/ir/
	@$(call test_must_fail,integration-selftest missing nodes,\
	  python3 scripts/drop_map.py --layout $(INTEG_DIR)/layout_top.tsv --ir $(INTEG_SELFTEST)/ir --title selftest \
	  --out $(INTEG_SELFTEST)/drop.png > $(INTEG_SELFTEST)/drop.log,\
	  $(INTEG_SELFTEST)/drop.log,^FAIL cannot read .*VSS.voltage.csv)
