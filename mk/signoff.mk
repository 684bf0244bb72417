# every level from a clean checkout to GDS, then the sign-off command and the project's own checks
.PHONY: signoff
signoff:
	SIGNOFF_ARGS="$(SIGNOFF_ARGS)" bash scripts/signoff_all.sh
