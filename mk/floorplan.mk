FLOORPLAN_LEF_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
FLOORPLAN_LEFS = $(addprefix $(FLOORPLAN_LEF_DIR)/,sg13g2_tech.lef sg13g2_stdcell.lef \
  RM_IHPSG13_1P_512x64_c2_bm_bist.lef RM_IHPSG13_1P_256x64_c2_bm_bist.lef)
FLOORPLAN_LEFS_top = $(FLOORPLAN_LEFS) $(BUILD)/pnr/slice/views/tfa_slice.lef
FLOORPLAN_LEFS_slice = $(FLOORPLAN_LEFS)
FLOORPLAN_SELFTEST := $(BUILD)/pnr/selftest
FLOORPLAN_LOGS := $(BUILD)/pnr/floorplan_check
OPENROAD ?= openroad

# the check reads the router's database: level, database, settings folder, log
floorplan_check = $(call test_router,scripts/check_floorplan.tcl,$(4),CHECK_LEVEL=$(1) CHECK_DB=$(2) \
  CHECK_SETTINGS=$(3) CHECK_LIMITS=signoff/tfa_$(1).limits.toml)

# the check must fail on the bad input, and for the reason planted in it
floorplan_must_fail = if $(1) > $(2).txt 2>&1; then echo "the floorplan check passed $(2)"; exit 1; fi; \
  grep -q '^FAIL $(3):' $(2).txt || { tail -5 $(2).txt; echo "$(2) failed for another reason"; exit 1; }; \
  echo "expected failure: $$(grep '^FAIL $(3):' $(2).txt)"

# a bad copy of the placed slice and the check on it: case script, name, environment
floorplan_case = $(call test_router,tests/cases/$(1).tcl,$(FLOORPLAN_SELFTEST)/$(2)_case.log,\
  CASE_DB=$(BUILD)/pnr/slice/7_place_detail.odb CASE_OUT=$(FLOORPLAN_SELFTEST)/$(2).odb $(3)) > /dev/null
# database, settings folder, name, reason
floorplan_selftest = $(call floorplan_must_fail,$(call floorplan_check,slice,$(1),$(2),$(FLOORPLAN_SELFTEST)/$(3).log),\
  $(FLOORPLAN_SELFTEST)/$(3),$(4))

.PHONY: check-floorplan check-floorplan-slice check-floorplan-top check-floorplan-selftest pnr-images
check-floorplan: check-floorplan-slice check-floorplan-top

check-floorplan-slice: $(BUILD)/pnr/slice/7_place_detail.odb
	@mkdir -p $(FLOORPLAN_LOGS)
	@$(call floorplan_check,slice,$<,flow/settings,$(FLOORPLAN_LOGS)/slice.log)

check-floorplan-top: $(BUILD)/pnr/top/7_place_detail.odb
	@mkdir -p $(FLOORPLAN_LOGS)
	@$(call floorplan_check,top,$<,flow/settings,$(FLOORPLAN_LOGS)/top.log)

check-floorplan-selftest: $(BUILD)/pnr/slice/7_place_detail.odb
	rm -rf $(FLOORPLAN_SELFTEST)
	mkdir -p $(FLOORPLAN_SELFTEST)
	cp -r flow/settings $(FLOORPLAN_SELFTEST)/wrong_layer
	sed -i '/^  slice {/,/^  }/s/set max_routing_layer .*/set max_routing_layer TopMetal1/' \
	  $(FLOORPLAN_SELFTEST)/wrong_layer/route.tcl
	@$(call floorplan_selftest,$<,$(FLOORPLAN_SELFTEST)/wrong_layer,wrong_layer,routing_layers)
	cp -r flow/settings $(FLOORPLAN_SELFTEST)/wrong_outline
	sed -i -E 's/^slice die [0-9.]+ /slice die 999.84 /' $(FLOORPLAN_SELFTEST)/wrong_outline/outline.txt
	@$(call floorplan_selftest,$<,$(FLOORPLAN_SELFTEST)/wrong_outline,wrong_outline,outline)
	@$(call floorplan_case,plain_flop,plain_flop)
	@$(call floorplan_selftest,$(FLOORPLAN_SELFTEST)/plain_flop.odb,flow/settings,plain_flop,scan_flops)
	@$(call floorplan_case,spare_off_chain,spare_off_chain)
	@$(call floorplan_selftest,$(FLOORPLAN_SELFTEST)/spare_off_chain.odb,flow/settings,spare_off_chain,spare_flops)
	@$(call floorplan_case,spare_open_pin,spare_open_input,CASE_CELL=nand CASE_PIN=B)
	@$(call floorplan_selftest,$(FLOORPLAN_SELFTEST)/spare_open_input.odb,flow/settings,spare_open_input,spare_ties)
	@$(call floorplan_case,spare_drop_group,spare_no_group,CASE_GROUP=g05)
	@$(call floorplan_selftest,$(FLOORPLAN_SELFTEST)/spare_no_group.odb,flow/settings,spare_no_group,spare_groups)

pnr-images: $(BUILD)/pnr/slice/7_place_detail.odb $(BUILD)/pnr/top/7_place_detail.odb
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(FLOORPLAN_LEFS_slice)" IMAGE_DEF=$(BUILD)/pnr/slice/7_place_detail.def \
	  IMAGE_FILE=$(BUILD)/pnr/slice_placed.png IMAGE_WIDTH=1400 $(OPENROAD) -no_init -no_splash -exit scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(FLOORPLAN_LEFS_top)" IMAGE_DEF=$(BUILD)/pnr/top/7_place_detail.def \
	  IMAGE_FILE=$(BUILD)/pnr/top_placed.png IMAGE_WIDTH=2400 $(OPENROAD) -no_init -no_splash -exit scripts/layout_image.tcl

# the pictures in the README and the run records, made by this rule from the
# placed top and the routed levels
.PHONY: doc-images
doc-images: $(BUILD)/pnr/top/7_place_detail.odb $(BUILD)/pnr/top/12_final.odb $(BUILD)/pnr/slice/12_final.odb
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(FLOORPLAN_LEFS_top)" IMAGE_DEF=$(BUILD)/pnr/top/7_place_detail.def \
	  IMAGE_FILE=doc/images/top_placed.png IMAGE_WIDTH=1200 $(OPENROAD) -no_init -no_splash -exit scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(PNR_LEFS_top)" IMAGE_DEF=$(BUILD)/pnr/top/final.def \
	  IMAGE_FILE=doc/images/top_routed.png IMAGE_WIDTH=1200 IMAGE_LAYERS="Metal2 Metal3 Metal4 Metal5 TopMetal1" \
	  $(OPENROAD) -no_init -no_splash -exit scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(PNR_LEFS_slice)" IMAGE_DEF=$(BUILD)/pnr/slice/final.def \
	  IMAGE_FILE=doc/images/slice_routed.png IMAGE_WIDTH=700 IMAGE_LAYERS="Metal2 Metal3 Metal4 Metal5 TopMetal1" \
	  $(OPENROAD) -no_init -no_splash -exit scripts/layout_image.tcl
	for image in top_placed top_routed slice_routed; do \
	  convert doc/images/$$image.png -colors 64 PNG8:doc/images/$$image.png; \
	done
