FLOORPLAN_LEF_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
FLOORPLAN_LEFS = $(addprefix $(FLOORPLAN_LEF_DIR)/,sg13g2_tech.lef sg13g2_stdcell.lef \
  RM_IHPSG13_1P_512x64_c2_bm_bist.lef RM_IHPSG13_1P_256x64_c2_bm_bist.lef)
FLOORPLAN_LEFS_top = $(FLOORPLAN_LEFS) $(BUILD)/pnr/slice/views/tfa_slice.lef
FLOORPLAN_LEFS_slice = $(FLOORPLAN_LEFS)
FLOORPLAN_SELFTEST := $(BUILD)/pnr/selftest
OPENROAD ?= openroad

# level, DEF, settings folder
floorplan_check = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_LEFS="$(FLOORPLAN_LEFS_$(1))" CHECK_SETTINGS=$(3) \
  CHECK_LIMITS=signoff/tfa_$(1).limits.toml $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# the check must fail on the bad input, and for the reason planted in it
floorplan_must_fail = if $(1) > $(2).txt 2>&1; then echo "the floorplan check passed $(2)"; exit 1; fi; \
  grep -q '^FAIL $(3):' $(2).txt || { tail -5 $(2).txt; echo "$(2) failed for another reason"; exit 1; }; \
  echo "expected failure: $$(grep '^FAIL $(3):' $(2).txt)"

.PHONY: check-floorplan check-floorplan-slice check-floorplan-top check-floorplan-selftest pnr-images
check-floorplan: check-floorplan-slice check-floorplan-top

check-floorplan-slice: $(BUILD)/pnr/slice/7_place_detail.odb
	$(call floorplan_check,slice,$(BUILD)/pnr/slice/7_place_detail.def,flow/settings)

check-floorplan-top: $(BUILD)/pnr/top/7_place_detail.odb
	$(call floorplan_check,top,$(BUILD)/pnr/top/7_place_detail.def,flow/settings)

check-floorplan-selftest: $(BUILD)/pnr/slice/7_place_detail.odb
	rm -rf $(FLOORPLAN_SELFTEST)
	mkdir -p $(FLOORPLAN_SELFTEST)
	cp -r flow/settings $(FLOORPLAN_SELFTEST)/wrong_layer
	sed -i '/^  slice {/,/^  }/s/set max_routing_layer .*/set max_routing_layer TopMetal1/' \
	  $(FLOORPLAN_SELFTEST)/wrong_layer/route.tcl
	@$(call floorplan_must_fail,$(call floorplan_check,slice,$(BUILD)/pnr/slice/7_place_detail.def,$(FLOORPLAN_SELFTEST)/wrong_layer),$(FLOORPLAN_SELFTEST)/wrong_layer,routing_layers)
	cp -r flow/settings $(FLOORPLAN_SELFTEST)/wrong_outline
	sed -i -E 's/^slice die [0-9.]+ /slice die 999.84 /' $(FLOORPLAN_SELFTEST)/wrong_outline/outline.txt
	@$(call floorplan_must_fail,$(call floorplan_check,slice,$(BUILD)/pnr/slice/7_place_detail.def,$(FLOORPLAN_SELFTEST)/wrong_outline),$(FLOORPLAN_SELFTEST)/wrong_outline,outline)
	BAD_LEFS="$(FLOORPLAN_LEFS_slice)" BAD_DEF=$(BUILD)/pnr/slice/7_place_detail.def BAD_OUT=$(FLOORPLAN_SELFTEST)/plain_flop.def \
	  $(OPENROAD) -no_init -no_splash -exit scripts/unswap_one_flop.tcl > $(FLOORPLAN_SELFTEST)/plain_flop.log 2>&1
	@$(call floorplan_must_fail,$(call floorplan_check,slice,$(FLOORPLAN_SELFTEST)/plain_flop.def,flow/settings),$(FLOORPLAN_SELFTEST)/plain_flop,scan_flops)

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
