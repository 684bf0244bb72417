# release 1.2: the frozen sources with the patches in eco/, in a copy under the build folder
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := Makefile $(wildcard tools/*) $(wildcard mk/*.mk) $(wildcard rtl/*.sv rtl/*/*.sv) \
  $(wildcard tb/*/*.sv tb/*/*.svh) $(wildcard model/*) $(wildcard designs/*.json)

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

# runs added by the test patch
ECO_SLICE_RUNS ?= $(SIM_SLICE_RUNS)
ECO_TOP_RUNS ?= $(SIM_TOP_RUNS)

# the patched benches on the patched RTL, built and run inside the copy
sim-slice-eco: eco-src
	$(MAKE) -C $(ECO_SRC) sim-slice BUILD=$(abspath $(ECO_DIR))/build SIM_SLICE_RUNS="$(ECO_SLICE_RUNS)"

sim-top-eco: eco-src
	$(MAKE) -C $(ECO_SRC) sim-top BUILD=$(abspath $(ECO_DIR))/build SIM_TOP_RUNS="$(ECO_TOP_RUNS)"

# the patched slice bench on release 1.1's RTL, whose new runs must fail
sim-slice-eco-frozen-rtl: eco-src
	$(MAKE) -C $(ECO_SRC) sim-slice BUILD=$(abspath $(ECO_DIR))/frozen_rtl SIM_SLICE_RUNS="$(ECO_SLICE_RUNS)" \
	  RTL_SLICE="$(addprefix $(CURDIR)/,$(RTL_SLICE))" RTL_COMMON="$(addprefix $(CURDIR)/,$(RTL_COMMON))"
