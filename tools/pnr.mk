PNR_DIR := $(BUILD)/pnr
PNR_THREADS ?= $(THREADS)
# the final extraction, as sign-off runs it
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow

PNR_NETLIST_slice ?= $(BUILD)/synth/tfa_slice.v
PNR_NETLIST_top ?= $(BUILD)/synth/tfa_top.v
PNR_SDC_slice ?= sdc/tfa_slice_func.sdc
PNR_SDC_top ?= sdc/tfa_top_func.sdc
# the mode files source shared ones beside them
PNR_SDC_SOURCES := $(wildcard sdc/*.sdc)
PNR_DESIGN_slice := tfa_slice
PNR_DESIGN_top := tfa_top

PNR_CORNERS := slow typ fast
PNR_SLICE_LEF := $(PNR_DIR)/slice/views/tfa_slice.lef
PNR_SLICE_LIB = $(PNR_DIR)/slice/views/tfa_slice_$(1).lib
PNR_SLICE_INSERTION := $(PNR_DIR)/slice/reports/12_final_insertion.txt
$(PNR_SLICE_INSERTION): $(PNR_DIR)/slice/12_final.odb ;
PNR_VIEWS_top := $(PNR_SLICE_LEF) $(foreach corner,$(PNR_CORNERS),$(call PNR_SLICE_LIB,$(corner))) $(PNR_SLICE_INSERTION)

PNR_STAGES := 1_floorplan 2_pins 3_scan_swap 4_power 5_place_global 6_scan_stitch 7_place_detail 8_route_global \
  9_cts 10_route 11_eco 12_final
PNR_SCRIPT_1_floorplan = flow/$(1)/floorplan.tcl
PNR_SCRIPT_2_pins = flow/$(1)/pins.tcl
PNR_SCRIPT_3_scan_swap = flow/scan_swap.tcl
PNR_SCRIPT_4_power = flow/$(1)/power.tcl
PNR_SCRIPT_5_place_global = flow/place_global.tcl
PNR_SCRIPT_6_scan_stitch = flow/scan_stitch.tcl
PNR_SCRIPT_7_place_detail = flow/place_detail.tcl
PNR_SCRIPT_8_route_global = flow/route_global.tcl
PNR_SCRIPT_9_cts = flow/$(1)/cts.tcl
PNR_SCRIPT_10_route = flow/route.tcl
PNR_SCRIPT_11_eco = flow/eco.tcl
PNR_SCRIPT_12_final = flow/final.tcl
PNR_SETTINGS_1_floorplan := floorplan place
PNR_SETTINGS_2_pins := pins
PNR_SETTINGS_3_scan_swap := place
PNR_SETTINGS_4_power := floorplan power
PNR_SETTINGS_5_place_global := floorplan place route
PNR_SETTINGS_6_scan_stitch := place
PNR_SETTINGS_7_place_detail := place route
PNR_SETTINGS_8_route_global := route
PNR_SETTINGS_9_cts := place route cts
PNR_SETTINGS_10_route := floorplan place route cts
PNR_SETTINGS_11_eco := place route cts
PNR_SETTINGS_12_final := route cts

# files that a stage script sources besides common.tcl and its settings
PNR_SOURCES_1_floorplan_slice := flow/settings/outline.txt
PNR_SOURCES_1_floorplan_top := flow/settings/outline.txt
PNR_SOURCES_5_place_global_slice := flow/scan_tree.tcl flow/spares.tcl
PNR_SOURCES_5_place_global_top := flow/scan_tree.tcl flow/spares.tcl
PNR_SOURCES_9_cts_top := flow/top/clock_balance.tcl
PNR_SOURCES_11_eco_slice := flow/extract.tcl
PNR_SOURCES_11_eco_top := flow/extract.tcl
PNR_SOURCES_12_final_slice := flow/extract.tcl
PNR_SOURCES_12_final_top := flow/top/clock_balance.tcl flow/extract.tcl

pnr_env = LEVEL=$(1) DESIGN=$(PNR_DESIGN_$(1)) PNR_DIR=$(PNR_DIR)/$(1) REPORTS=$(PNR_DIR)/$(1)/reports \
  THREADS=$(PNR_THREADS) NETLIST=$(PNR_NETLIST_$(1)) SDC=$(PNR_SDC_$(1)) FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) \
  $(if $(filter top,$(1)),BLOCK_LEFS="$(PNR_SLICE_LEF)" BLOCK_LIBS_SLOW="$(call PNR_SLICE_LIB,slow)" \
  BLOCK_LIBS_TYP="$(call PNR_SLICE_LIB,typ)" BLOCK_LIBS_FAST="$(call PNR_SLICE_LIB,fast)" \
  SLICE_INSERTION=$(PNR_SLICE_INSERTION))

# a stage reruns when the content of its inputs or the tool changes, not their dates
pnr_stamp = { $(PNR) -version; sha256sum $(2); } > $(1).new && \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

pnr_run = $(call pnr_env,$(1)) $(PNR) -exit $(2) > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }

.PHONY: pnr-always
pnr-always:

# level, stage, input checkpoint or netlist
define pnr_stage
$(PNR_DIR)/$(1)/$(2).sum: $(call PNR_SCRIPT_$(2),$(1)) $(PNR_SOURCES_$(2)_$(1)) \
    $(addprefix flow/settings/,$(addsuffix .tcl,$(PNR_SETTINGS_$(2)))) \
    flow/common.tcl $(PNR_SDC_$(1)) $(PNR_SDC_SOURCES) $(3) $(PNR_VIEWS_$(1)) pnr-always
	@mkdir -p $$(@D)
	@$$(call pnr_stamp,$$@,$$(filter-out pnr-always,$$^))

$(PNR_DIR)/$(1)/$(2).odb: $(PNR_DIR)/$(1)/$(2).sum
	$$(call pnr_run,$(1),$(call PNR_SCRIPT_$(2),$(1)),$(PNR_DIR)/$(1)/$(2))
endef

PNR_INPUT_1_floorplan = $(PNR_NETLIST_$(1))
PNR_INPUT_2_pins = $(PNR_DIR)/$(1)/1_floorplan.odb
PNR_INPUT_3_scan_swap = $(PNR_DIR)/$(1)/2_pins.odb
PNR_INPUT_4_power = $(PNR_DIR)/$(1)/3_scan_swap.odb
PNR_INPUT_5_place_global = $(PNR_DIR)/$(1)/4_power.odb
PNR_INPUT_6_scan_stitch = $(PNR_DIR)/$(1)/5_place_global.odb
PNR_INPUT_7_place_detail = $(PNR_DIR)/$(1)/6_scan_stitch.odb
PNR_INPUT_8_route_global = $(PNR_DIR)/$(1)/7_place_detail.odb
PNR_INPUT_9_cts = $(PNR_DIR)/$(1)/7_place_detail.odb
PNR_INPUT_10_route = $(PNR_DIR)/$(1)/9_cts.odb
PNR_INPUT_11_eco = $(PNR_DIR)/$(1)/10_route.odb
PNR_INPUT_12_final = $(PNR_DIR)/$(1)/11_eco.odb

$(foreach level,slice top,$(foreach stage,$(PNR_STAGES), \
  $(eval $(call pnr_stage,$(level),$(stage),$(call PNR_INPUT_$(stage),$(level))))))

# timing views of the routed level, each corner in a session of its own
PNR_VIEW_LEF = $(PNR_DIR)/$(1)/views/$(PNR_DESIGN_$(1)).lef
PNR_VIEW_LIB = $(PNR_DIR)/$(1)/views/$(PNR_DESIGN_$(1))_$(2).lib

define pnr_view
$(PNR_DIR)/$(1)/abstract_$(2).sum: flow/abstract.tcl flow/common.tcl flow/settings/place.tcl $(PNR_SDC_$(1)) \
    $(PNR_SDC_SOURCES) \
    $(PNR_DIR)/$(1)/12_final.odb pnr-always
	@$$(call pnr_stamp,$$@,$$(filter-out pnr-always,$$^))

$(call PNR_VIEW_LIB,$(1),$(2)) $(if $(filter slow,$(2)),$(call PNR_VIEW_LEF,$(1))) &: $(PNR_DIR)/$(1)/abstract_$(2).sum
	CORNER=$(2) $$(call pnr_run,$(1),flow/abstract.tcl,$(PNR_DIR)/$(1)/abstract_$(2))
endef
$(foreach level,slice top,$(foreach corner,$(PNR_CORNERS),$(eval $(call pnr_view,$(level),$(corner)))))

# the layout merged with the cells' own, by KLayout with the flow platform's layer map
KLAYOUT ?= klayout
PNR_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
PNR_LEFS_slice := $(addprefix $(PNR_PLATFORM)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef)
PNR_LEFS_top := $(addprefix $(PNR_PLATFORM)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef RM_IHPSG13_1P_256x64_c2_bm_bist.lef) \
  $(PNR_SLICE_LEF)
PNR_GDS_CELLS_slice = $(addprefix $(PNR_PLATFORM)/gds/,sg13g2_stdcell.gds RM_IHPSG13_1P_512x64_c2_bm_bist.gds)
PNR_GDS_CELLS_top = $(addprefix $(PNR_PLATFORM)/gds/,sg13g2_stdcell.gds RM_IHPSG13_1P_256x64_c2_bm_bist.gds) \
  $(PNR_DIR)/slice/final.gds

define pnr_gds
$(PNR_DIR)/$(1)/final_gds.sum: flow/gds_merge.py $(PNR_DIR)/$(1)/12_final.odb $(PNR_GDS_CELLS_$(1)) pnr-always
	@$$(call pnr_stamp,$$@,$$(filter-out pnr-always,$$^) $(PNR_LEFS_$(1)))

$(PNR_DIR)/$(1)/final.gds: $(PNR_DIR)/$(1)/final_gds.sum
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd design=$(PNR_DESIGN_$(1)) -rd def_file=$(PNR_DIR)/$(1)/final.def \
	  -rd out_file=$$@ -rd tech_file=$(PNR_PLATFORM)/sg13g2.lyt -rd map_file=$(PNR_PLATFORM)/sg13g2.map \
	  -rd lef_files="$(PNR_LEFS_$(1))" -rd gds_files="$(PNR_GDS_CELLS_$(1))" \
	  > $(PNR_DIR)/$(1)/final_gds.log 2>&1 && test -s $$@ || { rm -f $$@; tail -20 $(PNR_DIR)/$(1)/final_gds.log; exit 1; }
endef
$(foreach level,slice top,$(eval $(call pnr_gds,$(level))))

# pictures of the routed levels, from their DEF
define pnr_image
$(PNR_DIR)/$(1)_routed.png: $(PNR_DIR)/$(1)/12_final.odb scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(PNR_LEFS_$(1))" IMAGE_DEF=$(PNR_DIR)/$(1)/final.def \
	  IMAGE_FILE=$$@ IMAGE_WIDTH=$(2) IMAGE_LAYERS="Metal2 Metal3 Metal4 Metal5 TopMetal1" \
	  $(OPENROAD) -no_init -no_splash -exit scripts/layout_image.tcl > $(PNR_DIR)/$(1)_routed_image.log 2>&1
endef
$(eval $(call pnr_image,slice,1400))
$(eval $(call pnr_image,top,2400))

# the final netlist, definition and parasitics are written with the final checkpoint
$(foreach level,slice top,$(eval $(PNR_DIR)/$(level)/final.v $(PNR_DIR)/$(level)/final.def \
  $(foreach corner,$(PNR_CORNERS),$(PNR_DIR)/$(level)/spef/$(corner).spef): $(PNR_DIR)/$(level)/12_final.odb ;))

# hand-off constraints with their clock references written out, from the final
# database with every corner's parasitics, one router session a mode
PNR_MODES := func shift capture
PNR_HANDOFF_SDC = $(PNR_DIR)/$(1)/handoff/$(PNR_DESIGN_$(1))_$(2).sdc
# the run table that sign-off's --record rewrites is no source of the views
PNR_COMMIT = $(shell git rev-parse --short=12 HEAD 2>/dev/null || echo unknown)$(shell \
  git status --porcelain --untracked-files=no -- . ':(exclude)runs/signoff.csv' 2>/dev/null | grep -q . && echo +changes)

define pnr_handoff_sdc
$(PNR_DIR)/$(1)/handoff_$(2).sum: flow/handoff_sdc.tcl flow/common.tcl $(PNR_SDC_SOURCES) $(PNR_DIR)/$(1)/12_final.odb \
    $(foreach corner,$(PNR_CORNERS),$(PNR_DIR)/$(1)/spef/$(corner).spef) $(PNR_VIEWS_$(1)) pnr-always
	@$$(call pnr_stamp,$$@,$$(filter-out pnr-always,$$^))

$(call PNR_HANDOFF_SDC,$(1),$(2)): $(PNR_DIR)/$(1)/handoff_$(2).sum
	@mkdir -p $$(@D)
	MODE=$(2) HANDOFF_SDC=$$@ HANDOFF_COMMIT=$$(PNR_COMMIT) \
	  $$(call pnr_run,$(1),flow/handoff_sdc.tcl,$(PNR_DIR)/$(1)/handoff_$(2))
endef
$(foreach level,slice top,$(foreach mode,$(PNR_MODES),$(eval $(call pnr_handoff_sdc,$(level),$(mode)))))

# hand-off views of each level, its parasitics from its own whole sign-off run, the
# chain definitions written from the copied database, and a manifest of every file
# that names the sign-off run first; the top's chains expand the slice's
HANDOFF_DIR := $(BUILD)/handoff

define pnr_handoff
.PHONY: handoff-$(1)
handoff-$(1): $(if $(filter top,$(1)),handoff-slice) $(PNR_DIR)/$(1)/final.gds $(PNR_DIR)/$(1)/final.def \
    $(PNR_DIR)/$(1)/final.v $(call PNR_VIEW_LEF,$(1)) $(foreach corner,$(PNR_CORNERS),$(call PNR_VIEW_LIB,$(1),$(corner))) \
    $(foreach mode,$(PNR_MODES),$(call PNR_HANDOFF_SDC,$(1),$(mode)))
	rm -rf $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1)/lib $(HANDOFF_DIR)/$(1)/spef $(HANDOFF_DIR)/$(1)/sdc
	python3 scripts/signoff_parasitics.py --design $(PNR_DESIGN_$(1)) --run $$(call SIGNOFF_RUN,$(1)) \
	  --config signoff/$(PNR_DESIGN_$(1)).toml --def $(PNR_DIR)/$(1)/final.def --gds $(PNR_DIR)/$(1)/final.gds \
	  $$(foreach corner,$(PNR_CORNERS),--corner $$(corner)=$$(SIGNOFF_CORNER_$$(corner))) \
	  --out $(HANDOFF_DIR)/$(1)/spef --record $(HANDOFF_DIR)/$(1)/signoff_run.txt || { rm -rf $(HANDOFF_DIR)/$(1); exit 1; }
	cp $(PNR_DIR)/$(1)/final.gds $(HANDOFF_DIR)/$(1)/$(PNR_DESIGN_$(1)).gds
	cp $(PNR_DIR)/$(1)/12_final.odb $(HANDOFF_DIR)/$(1)/$(PNR_DESIGN_$(1)).odb
	cp $(PNR_DIR)/$(1)/final.def $(HANDOFF_DIR)/$(1)/$(PNR_DESIGN_$(1)).def
	cp $(PNR_DIR)/$(1)/final.v $(HANDOFF_DIR)/$(1)/$(PNR_DESIGN_$(1)).v
	cp $(call PNR_VIEW_LEF,$(1)) $(HANDOFF_DIR)/$(1)/$(PNR_DESIGN_$(1)).lef
	cp $(foreach corner,$(PNR_CORNERS),$(call PNR_VIEW_LIB,$(1),$(corner))) $(HANDOFF_DIR)/$(1)/lib/
	cp $(foreach mode,$(PNR_MODES),$(call PNR_HANDOFF_SDC,$(1),$(mode))) $(HANDOFF_DIR)/$(1)/sdc/
	$(MAKE) --no-print-directory TEST_STAGE=final scan-chains-$(1)
	$(MAKE) --no-print-directory spare-list-$(1)
	cd $(HANDOFF_DIR)/$(1) && { sed 's/^/# /' signoff_run.txt; \
	  find . -type f ! -name MANIFEST.sha256 | sort | xargs sha256sum; } > MANIFEST.sha256
endef
$(foreach level,slice top,$(eval $(call pnr_handoff,$(level))))

.PHONY: route-slice route-top gds-slice gds-top handoff
route-slice: $(PNR_DIR)/slice/12_final.odb
gds-slice: $(PNR_DIR)/slice/final.gds $(PNR_DIR)/slice_routed.png
route-top: abstract-slice $(PNR_DIR)/top/12_final.odb
gds-top: gds-slice $(PNR_DIR)/top/final.gds $(PNR_DIR)/top_routed.png
handoff: handoff-slice handoff-top

.PHONY: place-slice groute-slice abstract-slice place-top groute-top abstract-top clean-pnr
place-slice: $(PNR_DIR)/slice/7_place_detail.odb
groute-slice: $(PNR_DIR)/slice/8_route_global.odb
abstract-slice: $(PNR_SLICE_LEF) $(foreach corner,$(PNR_CORNERS),$(call PNR_SLICE_LIB,$(corner)))
abstract-top: $(call PNR_VIEW_LEF,top) $(foreach corner,$(PNR_CORNERS),$(call PNR_VIEW_LIB,top,$(corner)))
place-top: abstract-slice $(PNR_DIR)/top/7_place_detail.odb
groute-top: abstract-slice $(PNR_DIR)/top/8_route_global.odb

clean-pnr:
	rm -rf $(PNR_DIR)/slice $(PNR_DIR)/top

# constraints, endpoints, macros and supplies of a placed level; fails on any miss
define pnr_check
$(PNR_DIR)/$(1)/reports/7_place_detail_checks.txt: $(PNR_DIR)/$(1)/7_place_detail.odb flow/check_stage.tcl
	CHECK_STAGE=7_place_detail $$(call pnr_run,$(1),flow/check_stage.tcl,$(PNR_DIR)/$(1)/check_7_place_detail)
endef
$(foreach level,slice top,$(eval $(call pnr_check,$(level))))

.PHONY: place-check-slice place-check-top
place-check-slice: $(PNR_DIR)/slice/reports/7_place_detail_checks.txt
place-check-top: $(PNR_DIR)/top/reports/7_place_detail_checks.txt

# the stage check must fail on a constraint that matches nothing, on outputs left without a delay and
# on a spare flop whose clock pin is open
PNR_CHECK_SELFTEST := $(PNR_DIR)/check_selftest
.PHONY: place-check-selftest
place-check-selftest: $(PNR_DIR)/slice/7_place_detail.odb
	rm -rf $(PNR_CHECK_SELFTEST)
	mkdir -p $(PNR_CHECK_SELFTEST)/unmatched $(PNR_CHECK_SELFTEST)/undelayed $(PNR_CHECK_SELFTEST)/unclocked
	cp sdc/*.sdc $(PNR_CHECK_SELFTEST)/unmatched/
	echo 'set_false_path -from [get_ports no_such_port]' >> $(PNR_CHECK_SELFTEST)/unmatched/tfa_slice_func.sdc
	cp sdc/*.sdc $(PNR_CHECK_SELFTEST)/undelayed/
	sed -i '/set_output_delay .*link_outputs/d' $(PNR_CHECK_SELFTEST)/undelayed/tfa_slice_func.sdc
	cp sdc/*.sdc $(PNR_CHECK_SELFTEST)/unclocked/
	CASE_DB=$(PNR_DIR)/slice/7_place_detail.odb CASE_OUT=$(PNR_CHECK_SELFTEST)/unclocked/7_place_detail.odb \
	  CASE_CELL=flop CASE_PIN=CLK $(PNR) -exit tests/cases/spare_open_pin.tcl > $(PNR_CHECK_SELFTEST)/unclocked_case.log 2>&1 \
	  || { tail -5 $(PNR_CHECK_SELFTEST)/unclocked_case.log; exit 1; }
	@for case in unmatched undelayed unclocked; do \
	  stage_dir=$(PNR_DIR)/slice; [ $$case = unclocked ] && stage_dir=$(PNR_CHECK_SELFTEST)/unclocked; \
	  if CHECK_STAGE=7_place_detail $(call pnr_env,slice) PNR_DIR=$$stage_dir SDC=$(PNR_CHECK_SELFTEST)/$$case/tfa_slice_func.sdc \
	      REPORTS=$(PNR_CHECK_SELFTEST)/$$case $(PNR) -exit flow/check_stage.tcl > $(PNR_CHECK_SELFTEST)/$$case.log 2>&1; then \
	    echo "the stage check passed the $$case case"; exit 1; fi; \
	  grep -h '^FAIL' $(PNR_CHECK_SELFTEST)/$$case/7_place_detail_checks.txt | head -3; \
	done
	@grep -q 'constraint matches nothing' $(PNR_CHECK_SELFTEST)/unmatched/7_place_detail_checks.txt
	@grep -q 'timing setup' $(PNR_CHECK_SELFTEST)/undelayed/7_place_detail_checks.txt
	@grep -q 'spare flop .* has no clock at CLK' $(PNR_CHECK_SELFTEST)/unclocked/7_place_detail_checks.txt
	@echo "stage check self-test: all three bad inputs failed for their own reason"

# the placed netlist is written with the detailed placement checkpoint
$(PNR_DIR)/slice/7_place_detail.v: $(PNR_DIR)/slice/7_place_detail.odb ;
