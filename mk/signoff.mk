# every level from a clean checkout to GDS, then the sign-off command and the project's own checks
.PHONY: signoff
signoff:
	SIGNOFF_ARGS="$(SIGNOFF_ARGS)" bash scripts/signoff_all.sh

# each level's whole sign-off run, and sign-off's names of the flow's corners
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_RUN = $(SIGNOFF_DIR)/tfa_$(1)
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
