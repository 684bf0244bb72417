SPARE_DIR := $(BUILD)/spares
SPARE_SELFTEST := $(BUILD)/test_scripts/selftest/spares
SPARE_DEF_slice ?= $(PNR_DIR)/slice/final.def
SPARE_DEF_top ?= $(PNR_DIR)/top/final.def
SPARE_CHAINS_slice ?= $(HANDOFF_DIR)/slice/chains.txt
SPARE_CHAINS_top ?= $(HANDOFF_DIR)/top/chains.txt
SPARE_FILE = $(HANDOFF_DIR)/$(1)/tfa_$(1)_spares.tsv
PYTHON_EXE ?= python3

# level, DEF, chain definitions, output
spare_list = python3 scripts/spare_list.py --level $(1) --def $(2) --chains $(3) --out $(4)

.PHONY: spare-list-slice spare-list-top spare-list-selftest spare-images

spare-list-slice spare-list-top: spare-list-%:
	@mkdir -p $(HANDOFF_DIR)/$*
	@rm -f $(call SPARE_FILE,$*)
	@$(call spare_list,$*,$(SPARE_DEF_$*),$(SPARE_CHAINS_$*),$(call SPARE_FILE,$*))

# the slice's chains without their first spare flop, and a chain file that is missing
spare-list-selftest:
	@$(call test_need,$(SPARE_DEF_slice) $(SPARE_CHAINS_slice))
	@rm -rf $(SPARE_SELFTEST)
	@mkdir -p $(SPARE_SELFTEST)
	@sed '0,/ flop spare_slice_/{/ flop spare_slice_/d}' $(SPARE_CHAINS_slice) > $(SPARE_SELFTEST)/dropped.txt
	@$(call test_must_fail,spare-list-selftest dropped flop,\
	  $(call spare_list,slice,$(SPARE_DEF_slice),$(SPARE_SELFTEST)/dropped.txt,$(SPARE_SELFTEST)/dropped.tsv) \
	  > $(SPARE_SELFTEST)/dropped.log 2>&1,$(SPARE_SELFTEST)/dropped.log,^FAIL spare flop spare_slice_.* is in no chain)
	@$(call test_must_fail,spare-list-selftest missing chains,\
	  $(call spare_list,slice,$(SPARE_DEF_slice),$(SPARE_SELFTEST)/missing.txt,$(SPARE_SELFTEST)/missing.tsv) \
	  > $(SPARE_SELFTEST)/missing.log 2>&1,$(SPARE_SELFTEST)/missing.log,^FAIL cannot read .*missing.txt)

# the routed levels with their spares drawn by kind
spare_image = PYTHONDONTWRITEBYTECODE=1 $(PYTHON_EXE) scripts/spare_image.py --level $(1) --def $(SPARE_DEF_$(1)) \
  --lefs "$(filter-out %tech.lef,$(PNR_LEFS_$(1)))" --width $(2) --out $(SPARE_DIR)/$(1)_spares.png

spare-images:
	@$(call test_need,$(SPARE_DEF_slice) $(SPARE_DEF_top) $(PNR_LEFS_slice) $(PNR_LEFS_top))
	@mkdir -p $(SPARE_DIR)
	@$(call spare_image,slice,1000)
	@$(call spare_image,top,2400)
	@for level in slice top; do \
	  convert $(SPARE_DIR)/$${level}_spares.png -colors 64 PNG8:doc/images/$${level}_spares.png || exit 1; \
	done
