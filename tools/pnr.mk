PNR_DIR := $(BUILD)/pnr
PNR_THREADS ?= $(THREADS)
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
PNR_VIEWS_top := $(PNR_SLICE_LEF) $(call PNR_SLICE_LIB,slow)

PNR_STAGES := 1_floorplan 2_pins 3_scan_swap 4_power 5_place_global 6_scan_stitch 7_place_detail 8_route_global
PNR_SCRIPT_1_floorplan = flow/$(1)/floorplan.tcl
PNR_SCRIPT_2_pins = flow/$(1)/pins.tcl
PNR_SCRIPT_3_scan_swap = flow/scan_swap.tcl
PNR_SCRIPT_4_power = flow/$(1)/power.tcl
PNR_SCRIPT_5_place_global = flow/place_global.tcl
PNR_SCRIPT_6_scan_stitch = flow/scan_stitch.tcl
PNR_SCRIPT_7_place_detail = flow/place_detail.tcl
PNR_SCRIPT_8_route_global = flow/route_global.tcl
PNR_SETTINGS_1_floorplan := floorplan place
PNR_SETTINGS_2_pins := pins
PNR_SETTINGS_3_scan_swap := place
PNR_SETTINGS_4_power := floorplan power
PNR_SETTINGS_5_place_global := place route
PNR_SETTINGS_6_scan_stitch := place
PNR_SETTINGS_7_place_detail := place route
PNR_SETTINGS_8_route_global := route

pnr_env = LEVEL=$(1) DESIGN=$(PNR_DESIGN_$(1)) PNR_DIR=$(PNR_DIR)/$(1) REPORTS=$(PNR_DIR)/$(1)/reports \
  THREADS=$(PNR_THREADS) NETLIST=$(PNR_NETLIST_$(1)) SDC=$(PNR_SDC_$(1)) FLOW_HOME=$(FLOW_HOME) \
  $(if $(filter top,$(1)),BLOCK_LEFS="$(PNR_SLICE_LEF)" BLOCK_LIBS_SLOW="$(call PNR_SLICE_LIB,slow)")

# a stage reruns when the content of its inputs or the tool changes, not their dates
pnr_stamp = { $(PNR) -version; sha256sum $(2); } > $(1).new && \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

pnr_run = $(call pnr_env,$(1)) $(PNR) -exit $(2) > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }

.PHONY: pnr-always
pnr-always:

# level, stage, input checkpoint or netlist
define pnr_stage
$(PNR_DIR)/$(1)/$(2).sum: $(call PNR_SCRIPT_$(2),$(1)) $(addprefix flow/settings/,$(addsuffix .tcl,$(PNR_SETTINGS_$(2)))) \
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

$(foreach level,slice top,$(foreach stage,$(PNR_STAGES), \
  $(eval $(call pnr_stage,$(level),$(stage),$(call PNR_INPUT_$(stage),$(level))))))

# timing views of the placed slice, each corner in a session of its own
define pnr_view
$(PNR_DIR)/slice/abstract_$(1).sum: flow/slice/abstract.tcl flow/common.tcl $(PNR_SDC_slice) $(PNR_SDC_SOURCES) \
    $(PNR_DIR)/slice/7_place_detail.odb pnr-always
	@$$(call pnr_stamp,$$@,$$(filter-out pnr-always,$$^))

$(call PNR_SLICE_LIB,$(1)) $(if $(filter slow,$(1)),$(PNR_SLICE_LEF)) &: $(PNR_DIR)/slice/abstract_$(1).sum
	CORNER=$(1) $$(call pnr_run,slice,flow/slice/abstract.tcl,$(PNR_DIR)/slice/abstract_$(1))
endef
$(foreach corner,$(PNR_CORNERS),$(eval $(call pnr_view,$(corner))))

.PHONY: place-slice groute-slice abstract-slice place-top groute-top clean-pnr
place-slice: $(PNR_DIR)/slice/7_place_detail.odb
groute-slice: $(PNR_DIR)/slice/8_route_global.odb
abstract-slice: $(PNR_SLICE_LEF) $(foreach corner,$(PNR_CORNERS),$(call PNR_SLICE_LIB,$(corner)))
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

# the stage check must fail on a constraint that matches nothing and on outputs left without a delay
PNR_CHECK_SELFTEST := $(PNR_DIR)/check_selftest
.PHONY: place-check-selftest
place-check-selftest: $(PNR_DIR)/slice/7_place_detail.odb
	rm -rf $(PNR_CHECK_SELFTEST)
	mkdir -p $(PNR_CHECK_SELFTEST)/unmatched $(PNR_CHECK_SELFTEST)/undelayed
	cp sdc/*.sdc $(PNR_CHECK_SELFTEST)/unmatched/
	echo 'set_false_path -from [get_ports no_such_port]' >> $(PNR_CHECK_SELFTEST)/unmatched/tfa_slice_func.sdc
	cp sdc/*.sdc $(PNR_CHECK_SELFTEST)/undelayed/
	sed -i '/set_output_delay .*link_outputs/d' $(PNR_CHECK_SELFTEST)/undelayed/tfa_slice_func.sdc
	@for case in unmatched undelayed; do \
	  if CHECK_STAGE=7_place_detail $(call pnr_env,slice) SDC=$(PNR_CHECK_SELFTEST)/$$case/tfa_slice_func.sdc \
	      REPORTS=$(PNR_CHECK_SELFTEST)/$$case $(PNR) -exit flow/check_stage.tcl > $(PNR_CHECK_SELFTEST)/$$case.log 2>&1; then \
	    echo "the stage check passed the $$case case"; exit 1; fi; \
	  grep -h '^FAIL' $(PNR_CHECK_SELFTEST)/$$case/7_place_detail_checks.txt | head -3; \
	done
	@grep -q 'constraint matches nothing' $(PNR_CHECK_SELFTEST)/unmatched/7_place_detail_checks.txt
	@grep -q 'timing setup' $(PNR_CHECK_SELFTEST)/undelayed/7_place_detail_checks.txt
	@echo "stage check self-test: both bad inputs failed for their own reason"

# the placed netlist is written with the detailed placement checkpoint
$(PNR_DIR)/slice/7_place_detail.v: $(PNR_DIR)/slice/7_place_detail.odb ;
