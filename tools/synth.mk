SYNTH_DIR := $(BUILD)/synth
SLICE_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
TOP_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist

# a liberty view of the placed slice; without one the top takes tfa_slice as a black box
SLICE_LIB ?=

.PHONY: synth synth-slice synth-top FORCE
synth: synth-slice synth-top
synth-slice: $(SYNTH_DIR)/tfa_slice.v
synth-top: $(SYNTH_DIR)/tfa_top.v

# inputs per level
$(SYNTH_DIR)/tfa_slice.stamp $(SYNTH_DIR)/tfa_slice.v: SYNTH_FILES = $(RTL_COMMON) $(RTL_SLICE)
$(SYNTH_DIR)/tfa_slice.stamp $(SYNTH_DIR)/tfa_slice.v: SYNTH_MACRO_LIBS = $(SRAM_DIR)/lib/$(SLICE_SRAM)_slow_1p08V_125C.lib
$(SYNTH_DIR)/tfa_slice.stamp $(SYNTH_DIR)/tfa_slice.v: SYNTH_MACRO_LEFS = $(SRAM_DIR)/lef/$(SLICE_SRAM).lef
$(SYNTH_DIR)/tfa_slice.stamp $(SYNTH_DIR)/tfa_slice.v: SYNTH_BOXES =
$(SYNTH_DIR)/tfa_slice.stamp $(SYNTH_DIR)/tfa_slice.v: SYNTH_RESETS = rst_n

$(SYNTH_DIR)/tfa_top.stamp $(SYNTH_DIR)/tfa_top.v: SYNTH_FILES = $(RTL_COMMON) $(RTL_TOP) $(if $(SLICE_LIB),,rtl/slice/tfa_slice.sv)
$(SYNTH_DIR)/tfa_top.stamp $(SYNTH_DIR)/tfa_top.v: SYNTH_MACRO_LIBS = $(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(SLICE_LIB)
$(SYNTH_DIR)/tfa_top.stamp $(SYNTH_DIR)/tfa_top.v: SYNTH_MACRO_LEFS = $(SRAM_DIR)/lef/$(TOP_SRAM).lef
$(SYNTH_DIR)/tfa_top.stamp $(SYNTH_DIR)/tfa_top.v: SYNTH_BOXES = $(if $(SLICE_LIB),,tfa_slice)
$(SYNTH_DIR)/tfa_top.stamp $(SYNTH_DIR)/tfa_top.v: SYNTH_RESETS = rst_n ahb_hresetn

SYNTH_WORDS = top $* out $(SYNTH_DIR) threads $(THREADS) \
	cell_lib $(CELL_LIB_SLOW) tech_lef $(TECH_LEF) cell_lef $(CELL_LEF) \
	macro_libs '$(SYNTH_MACRO_LIBS)' macro_lefs '$(SYNTH_MACRO_LEFS)' \
	blackboxes '$(SYNTH_BOXES)' resets '$(SYNTH_RESETS)' sdc sdc/$*_func.sdc files '$(SYNTH_FILES)'

# the stamp changes only when the content of an input, a setting or the tool's version does
$(SYNTH_DIR)/%.stamp: FORCE
	@mkdir -p $(@D)
	@{ $(SYNTH) --version && echo "$(SYNTH_WORDS)" && \
	  sha256sum tools/synth.tcl tools/synth.mk sdc/$*_func.sdc sdc/tfa_environment.sdc /opt/signoff/sdc.tcl \
	    $(SYNTH_FILES) $(CELL_LIB_SLOW) $(TECH_LEF) $(CELL_LEF) $(SYNTH_MACRO_LIBS) $(SYNTH_MACRO_LEFS) ; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/%.v: $(SYNTH_DIR)/%.stamp
	@echo "synthesis of $* into $@"
	@rm -f $@
	@$(SYNTH) --run-record $(SYNTH_DIR)/$*.run.json tools/synth.tcl $(SYNTH_WORDS) > $(SYNTH_DIR)/$*.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(SYNTH_DIR)/$*.log; echo "synthesis of $* failed, see $(SYNTH_DIR)/$*.log"; exit 1; }
	@cat $(SYNTH_DIR)/$*.results.txt

.PRECIOUS: $(SYNTH_DIR)/%.stamp

FORCE:

include tools/equiv.mk
