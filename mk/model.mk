# model checking of the record update, outside CI

MODEL_DIR := $(CURDIR)/$(BUILD)/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
# the rules as first written, before the two faults that the record model found were fixed
MODEL_FIRST_RULES := s/^\(  FIX_[A-Z_]*\): true;/\1: false;/

.PHONY: model
model:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	@export MODEL_DIR=$(MODEL_DIR) MODEL_THREADS=$(MODEL_THREADS) MODEL_TIMEOUT=$(MODEL_TIMEOUT); \
	failed=0; \
	scripts/check_model.sh record model/record.m || failed=1; \
	scripts/check_model.sh pipeline model/pipeline.m || failed=1; \
	if scripts/check_model.sh record-first-rules model/record.m '$(MODEL_FIRST_RULES)'; then \
	  echo "record-first-rules passed, but the first rules hold two known faults"; failed=1; \
	else echo "record-first-rules failed as it must"; fi; \
	if [ $$failed -ne 0 ]; then echo "model: FAIL"; exit 1; fi; \
	echo "model: PASS"
