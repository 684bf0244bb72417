# release 1.2: the frozen sources with the patches in eco/, in a copy under the build folder
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := Makefile $(wildcard tools/*) $(wildcard mk/*.mk) $(wildcard rtl/*.sv rtl/*/*.sv) \
  $(wildcard tb/*/*.sv tb/*/*.svh) $(wildcard model/*) $(wildcard designs/*.json) $(wildcard sdc/*.sdc) \
  $(wildcard scripts/*)

# the copy is made again when the content of a source or a patch changes
$(ECO_DIR)/src.sum: $(ECO_COPIED) $(ECO_PATCHES) pnr-always
	@mkdir -p $(@D)
	@sha256sum $(filter-out pnr-always,$^) > $@.new; \
	  if cmp -s $@.new $@ && [ -d $(ECO_SRC) ]; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/.applied: $(ECO_DIR)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar cf - $(ECO_COPIED) | tar xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	  echo "apply $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco-src sim-slice-eco sim-top-eco sim-slice-eco-frozen-rtl
eco-src: $(ECO_SRC)/.applied

# the benches' twelve runs each with the test patch; the tests of a comma list share one simulation, and
# zero_window holds the case groups of the zero-window rule
ECO_SLICE_RUNS ?= workload shift collide cfg_saturated depth random.1 random.2 bidir,far_ooo stall ranges passes \
  zero_window
ECO_TOP_RUNS ?= $(filter-out ahb_reset handshake_core handshake_ahb,$(SIM_TOP_RUNS)) ahb_reset,read_bound handshake_core,handshake_ahb \
  answer_reset

# the patched benches on the patched RTL, built and run inside the copy
sim-slice-eco: eco-src
	$(MAKE) -C $(ECO_SRC) sim-slice BUILD=$(abspath $(ECO_DIR))/build SIM_SLICE_RUNS="$(ECO_SLICE_RUNS)"

sim-top-eco: eco-src
	$(MAKE) -C $(ECO_SRC) sim-top BUILD=$(abspath $(ECO_DIR))/build SIM_TOP_RUNS="$(ECO_TOP_RUNS)"

# the patched slice bench on release 1.1's RTL, whose new runs must fail
sim-slice-eco-frozen-rtl: eco-src
	$(MAKE) -C $(ECO_SRC) sim-slice BUILD=$(abspath $(ECO_DIR))/frozen_rtl SIM_SLICE_RUNS="$(ECO_SLICE_RUNS)" \
	  RTL_SLICE="$(addprefix $(CURDIR)/,$(RTL_SLICE))" RTL_COMMON="$(addprefix $(CURDIR)/,$(RTL_COMMON))"

# synthesis of the patched slice, inside the copy; sign-off proves the ECO'd layout against it
ECO_BUILD := $(abspath $(ECO_DIR))/build
.PHONY: eco-synth-slice
eco-synth-slice: eco-src
	$(MAKE) -C $(ECO_SRC) BUILD=$(ECO_BUILD) $(ECO_BUILD)/synth/tfa_slice.v

# the slice ECO on release 1.1's final database: the patch's cells in free sites,
# only the nets that it touches routed, then the frozen final stage and views
ECO_PNR_slice := $(PNR_DIR)/slice_eco
ECO_PNR_top := $(PNR_DIR)/top_eco
ECO_SLICE_VIEWS := $(ECO_PNR_slice)/views/tfa_slice.lef $(foreach corner,$(PNR_CORNERS),$(ECO_PNR_slice)/views/tfa_slice_$(corner).lib)
ECO_SETTINGS := flow/common.tcl $(addprefix flow/settings/,place.tcl route.tcl cts.tcl eco.tcl) $(PNR_SDC_SOURCES)
eco_env = LEVEL=$(1) DESIGN=$(PNR_DESIGN_$(1)) PNR_DIR=$(ECO_PNR_$(1)) REPORTS=$(ECO_PNR_$(1))/reports \
  THREADS=$(PNR_THREADS) NETLIST=$(PNR_NETLIST_$(1)) SDC=$(PNR_SDC_$(1)) FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD) \
  $(if $(filter top,$(1)),BLOCK_LEFS="$(ECO_PNR_slice)/views/tfa_slice.lef" \
  BLOCK_LIBS_SLOW="$(ECO_PNR_slice)/views/tfa_slice_slow.lib" BLOCK_LIBS_TYP="$(ECO_PNR_slice)/views/tfa_slice_typ.lib" \
  BLOCK_LIBS_FAST="$(ECO_PNR_slice)/views/tfa_slice_fast.lib" SLICE_INSERTION=$(ECO_PNR_slice)/reports/12_final_insertion.txt)
eco_run = $(call eco_env,$(1)) $(PNR) -exit $(2) > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }

# the start is release 1.1's database as it stands; a copy keeps it apart from the ECO's stages
$(ECO_PNR_slice)/eco_start.odb: $(PNR_DIR)/slice/12_final.odb
	@mkdir -p $(@D)
	cp $< $@

$(ECO_PNR_slice)/eco_probe_placed.sum: flow/slice/eco_probe_place.tcl $(ECO_SETTINGS) $(ECO_PNR_slice)/eco_start.odb pnr-always
	@$(call pnr_stamp,$@,$(filter-out pnr-always,$^))
$(ECO_PNR_slice)/eco_probe_placed.odb: $(ECO_PNR_slice)/eco_probe_placed.sum
	$(call eco_run,slice,flow/slice/eco_probe_place.tcl,$(ECO_PNR_slice)/eco_probe_placed)

$(ECO_PNR_slice)/11_eco.sum: flow/slice/eco_probe_route.tcl $(ECO_SETTINGS) $(ECO_PNR_slice)/eco_probe_placed.odb pnr-always
	@$(call pnr_stamp,$@,$(filter-out pnr-always,$^))
$(ECO_PNR_slice)/11_eco.odb: $(ECO_PNR_slice)/11_eco.sum
	$(call eco_run,slice,flow/slice/eco_probe_route.tcl,$(ECO_PNR_slice)/11_eco)

$(ECO_PNR_slice)/12_final.sum: flow/final.tcl flow/extract.tcl $(ECO_SETTINGS) $(ECO_PNR_slice)/11_eco.odb pnr-always
	@$(call pnr_stamp,$@,$(filter-out pnr-always,$^))
$(ECO_PNR_slice)/12_final.odb: $(ECO_PNR_slice)/12_final.sum
	$(call eco_run,slice,flow/final.tcl,$(ECO_PNR_slice)/12_final)
$(ECO_PNR_slice)/final.def $(ECO_PNR_slice)/final.v $(foreach corner,$(PNR_CORNERS),$(ECO_PNR_slice)/spef/$(corner).spef): \
  $(ECO_PNR_slice)/12_final.odb ;

# the top keeps release 1.1's routed database; its final stage runs again with
# the ECO'd slice's views, which times it and checks its clock balance against
# them, and its views, hand-off constraints and GDS are made again
$(ECO_PNR_top)/11_eco.odb: $(PNR_DIR)/top/12_final.odb
	@mkdir -p $(@D)
	cp $< $@

$(ECO_PNR_top)/12_final.sum: flow/final.tcl flow/extract.tcl flow/top/clock_balance.tcl $(ECO_SETTINGS) \
    $(ECO_PNR_top)/11_eco.odb $(ECO_SLICE_VIEWS) $(ECO_PNR_slice)/reports/12_final_insertion.txt pnr-always
	@$(call pnr_stamp,$@,$(filter-out pnr-always,$^))
$(ECO_PNR_top)/12_final.odb: $(ECO_PNR_top)/12_final.sum
	$(call eco_run,top,flow/final.tcl,$(ECO_PNR_top)/12_final)
$(ECO_PNR_top)/final.def $(ECO_PNR_top)/final.v $(foreach corner,$(PNR_CORNERS),$(ECO_PNR_top)/spef/$(corner).spef): \
  $(ECO_PNR_top)/12_final.odb ;
$(ECO_PNR_slice)/reports/12_final_insertion.txt: $(ECO_PNR_slice)/12_final.odb ;


define eco_view
$(ECO_PNR_$(1))/abstract_$(2).sum: flow/abstract.tcl flow/common.tcl flow/settings/place.tcl $(PNR_SDC_$(1)) \
    $(PNR_SDC_SOURCES) $(ECO_PNR_$(1))/12_final.odb $(if $(filter top,$(1)),$(ECO_SLICE_VIEWS)) pnr-always
	@$$(call pnr_stamp,$$@,$$(filter-out pnr-always,$$^))
$(ECO_PNR_$(1))/views/tfa_$(1)_$(2).lib $(if $(filter slow,$(2)),$(ECO_PNR_$(1))/views/tfa_$(1).lef) &: \
    $(ECO_PNR_$(1))/abstract_$(2).sum
	CORNER=$(2) $$(call eco_run,$(1),flow/abstract.tcl,$(ECO_PNR_$(1))/abstract_$(2))
endef
$(foreach level,slice top,$(foreach corner,$(PNR_CORNERS),$(eval $(call eco_view,$(level),$(corner)))))

# hand-off constraints of each mode
define eco_handoff_sdc
$(ECO_PNR_$(1))/handoff_$(2).sum: flow/handoff_sdc.tcl flow/common.tcl $(PNR_SDC_SOURCES) $(ECO_PNR_$(1))/12_final.odb \
    $(foreach corner,$(PNR_CORNERS),$(ECO_PNR_$(1))/spef/$(corner).spef) $(if $(filter top,$(1)),$(ECO_SLICE_VIEWS)) pnr-always
	@$$(call pnr_stamp,$$@,$$(filter-out pnr-always,$$^))
$(ECO_PNR_$(1))/handoff/tfa_$(1)_$(2).sdc: $(ECO_PNR_$(1))/handoff_$(2).sum
	@mkdir -p $$(@D)
	MODE=$(2) HANDOFF_SDC=$$@ HANDOFF_COMMIT=$$(PNR_COMMIT) \
	  $$(call eco_run,$(1),flow/handoff_sdc.tcl,$(ECO_PNR_$(1))/handoff_$(2))
endef
$(foreach level,slice top,$(foreach mode,$(PNR_MODES),$(eval $(call eco_handoff_sdc,$(level),$(mode)))))

# GDS of each level, the top's with the ECO'd slice inside
ECO_LEFS_slice := $(PNR_LEFS_slice)
ECO_LEFS_top := $(filter-out $(PNR_SLICE_LEF),$(PNR_LEFS_top)) $(ECO_PNR_slice)/views/tfa_slice.lef
ECO_GDS_CELLS_slice := $(PNR_GDS_CELLS_slice)
ECO_GDS_CELLS_top := $(filter-out $(PNR_DIR)/slice/final.gds,$(PNR_GDS_CELLS_top)) $(ECO_PNR_slice)/final.gds

define eco_gds
$(ECO_PNR_$(1))/final_gds.sum: flow/gds_merge.py $(ECO_PNR_$(1))/12_final.odb $(ECO_GDS_CELLS_$(1)) pnr-always
	@$$(call pnr_stamp,$$@,$$(filter-out pnr-always,$$^) $(ECO_LEFS_$(1)))
$(ECO_PNR_$(1))/final.gds: $(ECO_PNR_$(1))/final_gds.sum
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd design=$(PNR_DESIGN_$(1)) -rd def_file=$(ECO_PNR_$(1))/final.def \
	  -rd out_file=$$@ -rd tech_file=$(PNR_PLATFORM)/sg13g2.lyt -rd map_file=$(PNR_PLATFORM)/sg13g2.map \
	  -rd lef_files="$(ECO_LEFS_$(1))" -rd gds_files="$(ECO_GDS_CELLS_$(1))" \
	  > $(ECO_PNR_$(1))/final_gds.log 2>&1 && test -s $$@ || { rm -f $$@; tail -20 $(ECO_PNR_$(1))/final_gds.log; exit 1; }
endef
$(foreach level,slice top,$(eval $(call eco_gds,$(level))))

# the start of the top's frozen check: release 1.1's final top database, read into
# OpenROAD from its final DEF, because sign-off's OpenROAD reads an older database
# schema than the router writes (0.129 against 0.139)
ECO_TOP_START := $(PNR_DIR)/top/frozen_start.odb
$(ECO_TOP_START:.odb=.sum): scripts/frozen_start.tcl $(PNR_DIR)/top/final.def pnr-always
	@sha256sum $(filter-out pnr-always,$^) $(PNR_LEFS_top) > $@.new; \
	  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_TOP_START): $(ECO_TOP_START:.odb=.sum)
	START_LEFS="$(PNR_LEFS_top)" START_DEF=$(PNR_DIR)/top/final.def START_ODB=$@ \
	  $(OPENROAD) -no_init -no_splash -exit scripts/frozen_start.tcl > $(@:.odb=.log) 2>&1 \
	  && test -s $@ || { rm -f $@; tail -20 $(@:.odb=.log); exit 1; }

.PHONY: eco-slice eco-top
eco-slice: eco-synth-slice $(ECO_PNR_slice)/final.gds $(ECO_SLICE_VIEWS) \
  $(foreach mode,$(PNR_MODES),$(ECO_PNR_slice)/handoff/tfa_slice_$(mode).sdc)
eco-top: eco-slice $(ECO_TOP_START) $(ECO_PNR_top)/final.gds $(ECO_PNR_top)/views/tfa_top.lef \
  $(foreach corner,$(PNR_CORNERS),$(ECO_PNR_top)/views/tfa_top_$(corner).lib) \
  $(foreach mode,$(PNR_MODES),$(ECO_PNR_top)/handoff/tfa_top_$(mode).sdc)

# release 1.2's hand-off: each level's views from its ECO build, its parasitics
# from the ECO configuration's whole sign-off run, the chain definitions and a
# manifest that names that run first
define eco_handoff
.PHONY: handoff-eco-$(1)
handoff-eco-$(1): $(if $(filter top,$(1)),handoff-eco-slice) $(ECO_PNR_$(1))/final.gds $(ECO_PNR_$(1))/final.def \
    $(ECO_PNR_$(1))/final.v $(ECO_PNR_$(1))/views/tfa_$(1).lef \
    $(foreach corner,$(PNR_CORNERS),$(ECO_PNR_$(1))/views/tfa_$(1)_$(corner).lib) \
    $(foreach mode,$(PNR_MODES),$(ECO_PNR_$(1))/handoff/tfa_$(1)_$(mode).sdc)
	rm -rf $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1)/lib $(HANDOFF_DIR)/$(1)/spef $(HANDOFF_DIR)/$(1)/sdc
	python3 scripts/signoff_parasitics.py --design tfa_$(1) --run $(BUILD)/signoff/tfa_$(1)_eco \
	  --config signoff/tfa_$(1)_eco.toml --def $(ECO_PNR_$(1))/final.def --gds $(ECO_PNR_$(1))/final.gds \
	  $$(foreach corner,$(PNR_CORNERS),--corner $$(corner)=$$(SIGNOFF_CORNER_$$(corner))) \
	  --out $(HANDOFF_DIR)/$(1)/spef --record $(HANDOFF_DIR)/$(1)/signoff_run.txt || { rm -rf $(HANDOFF_DIR)/$(1); exit 1; }
	cp $(ECO_PNR_$(1))/final.gds $(HANDOFF_DIR)/$(1)/tfa_$(1).gds
	cp $(ECO_PNR_$(1))/12_final.odb $(HANDOFF_DIR)/$(1)/tfa_$(1).odb
	cp $(ECO_PNR_$(1))/final.def $(HANDOFF_DIR)/$(1)/tfa_$(1).def
	cp $(ECO_PNR_$(1))/final.v $(HANDOFF_DIR)/$(1)/tfa_$(1).v
	cp $(ECO_PNR_$(1))/views/tfa_$(1).lef $(HANDOFF_DIR)/$(1)/tfa_$(1).lef
	cp $(foreach corner,$(PNR_CORNERS),$(ECO_PNR_$(1))/views/tfa_$(1)_$(corner).lib) $(HANDOFF_DIR)/$(1)/lib/
	cp $(foreach mode,$(PNR_MODES),$(ECO_PNR_$(1))/handoff/tfa_$(1)_$(mode).sdc) $(HANDOFF_DIR)/$(1)/sdc/
	$(MAKE) --no-print-directory TEST_STAGE=final scan-chains-$(1)
	cd $(HANDOFF_DIR)/$(1) && { sed 's/^/# /' signoff_run.txt; \
	  find . -type f ! -name MANIFEST.sha256 | sort | xargs sha256sum; } > MANIFEST.sha256
endef
$(foreach level,slice top,$(eval $(call eco_handoff,$(level))))

.PHONY: handoff-eco
handoff-eco: handoff-eco-slice handoff-eco-top

# make handoff gives release 1.2's views; make handoff-1.1 gives release 1.1's
.PHONY: handoff
handoff: handoff-eco

# the top's layout is release 1.1's, byte for byte: the DEF and netlist that the
# ECO configuration reads against those of the frozen build, for the integration
# manual's table of unchanged views
ECO_TOP_KEPT := final.def final.v
eco_top_compare = status=0; for file in $(ECO_TOP_KEPT); do \
	  if cmp -s $(1)/$$file $(2)/$$file; then echo "kept $$file sha256 $$(sha256sum < $(2)/$$file | cut -c1-64)"; \
	  else echo "FAIL $$file of $(2) differs from $(1)"; status=1; fi; done; exit $$status

.PHONY: eco-top-kept eco-top-kept-selftest
eco-top-kept: $(ECO_PNR_top)/12_final.odb
	@$(call test_need,$(foreach file,$(ECO_TOP_KEPT),$(PNR_DIR)/top/$(file) $(ECO_PNR_top)/$(file)))
	@$(call eco_top_compare,$(PNR_DIR)/top,$(ECO_PNR_top))

# a DEF with one component placed elsewhere must fail the comparison
eco-top-kept-selftest: $(ECO_PNR_top)/12_final.odb
	@rm -rf $(SELFTEST_DIR)/top_kept
	@mkdir -p $(SELFTEST_DIR)/top_kept
	@cp $(ECO_PNR_top)/final.v $(SELFTEST_DIR)/top_kept/
	@awk 'moved == 0 && /^ *- .* PLACED \( [0-9]+ [0-9]+ \)/ { sub(/PLACED \( [0-9]+/, "&0"); moved = 1 } { print }' \
	  $(ECO_PNR_top)/final.def > $(SELFTEST_DIR)/top_kept/final.def
	@$(call test_must_fail,eco-top-kept-selftest,\
	  ( $(call eco_top_compare,$(PNR_DIR)/top,$(SELFTEST_DIR)/top_kept) ) > $(SELFTEST_DIR)/top_kept.log 2>&1,\
	  $(SELFTEST_DIR)/top_kept.log,^FAIL final.def)

# the slice's port arcs in its three Liberty views, release 1.1 against the ECO
ECO_ARCS := $(ECO_DIR)/port_arcs.tsv
eco_arcs = python3 scripts/port_arcs.py $(foreach corner,$(PNR_CORNERS),--corner $(corner)=$(1)/tfa_slice_$(corner).lib,$(2)/tfa_slice_$(corner).lib)

.PHONY: eco-port-arcs eco-port-arcs-selftest
eco-port-arcs: $(foreach corner,$(PNR_CORNERS),$(call PNR_SLICE_LIB,$(corner))) $(ECO_SLICE_VIEWS)
	$(call eco_arcs,$(PNR_DIR)/slice/views,$(ECO_PNR_slice)/views) --out $(ECO_ARCS)

# a view cut off in the middle of a table must fail as unread
eco-port-arcs-selftest: $(ECO_SLICE_VIEWS)
	@rm -rf $(SELFTEST_DIR)/arcs
	@mkdir -p $(SELFTEST_DIR)/arcs
	@for corner in $(PNR_CORNERS); do \
	  head -n 4000 $(ECO_PNR_slice)/views/tfa_slice_$$corner.lib > $(SELFTEST_DIR)/arcs/tfa_slice_$$corner.lib; done
	@$(call test_must_fail,eco-port-arcs-selftest,\
	  $(call eco_arcs,$(ECO_PNR_slice)/views,$(SELFTEST_DIR)/arcs) --out $(SELFTEST_DIR)/arcs.tsv > $(SELFTEST_DIR)/arcs.log,\
	  $(SELFTEST_DIR)/arcs.log,^FAIL group .* is not closed)

# picture of the ECO'd slice: its cells in grey, the patch's cells in red and
# the wires of the nets that the ECO routed in blue
.PHONY: eco-image
eco-image: doc/images/slice_eco.png
doc/images/slice_eco.png: $(ECO_PNR_slice)/12_final.odb scripts/eco_image.py
	$(PYTHON_EXE) scripts/eco_image.py $(ECO_PNR_slice)/final.def "$(filter-out %tech.lef,$(PNR_LEFS_slice))" \
	  $(ECO_PNR_slice)/reports/eco_probe_nets.txt eco_probe $(ECO_DIR)/slice_eco.png 1000
	convert $(ECO_DIR)/slice_eco.png -colors 64 $@

# the integration manual's tables and drop map, from release 1.2's databases and ECO sign-off runs
.PHONY: integration-tables-eco
integration-tables-eco:
	$(MAKE) --no-print-directory integration-tables integration-drop-map \
	  INTEG_DB='$(PNR_DIR)/LEVEL_eco/12_final.odb' INTEG_DEF='$(PNR_DIR)/LEVEL_eco/final.def' \
	  INTEG_LEF='$(PNR_DIR)/LEVEL_eco/views/tfa_LEVEL.lef' INTEG_NETLIST='$(PNR_DIR)/LEVEL_eco/final.v' \
	  INTEG_SIGNOFF_FUNC='$(SIGNOFF_DIR)/tfa_LEVEL_eco' INTEG_SIGNOFF_SHIFT='$(SIGNOFF_DIR)/tfa_LEVEL_eco-shift' \
	  INTEG_RUN="$(INTEG_RUN)"
