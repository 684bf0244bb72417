# model checking of the record update, outside CI

MODEL_DIR := $(abspath $(BUILD))/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CHECK ?= scripts/check_model.sh
# the rules as first written, before the two faults that the record model found were fixed
MODEL_FIRST_RULES := s/^\(  FIX_[A-Z_]*\): true;/\1: false;/
# a zero window that holds every data pass, not only a one-byte probe
MODEL_HOLD_ALL := s/^\(  PROBE_LENGTH\): 1;/\1: MAX_LEN;/

.PHONY: model
model:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	@test -x $(MODEL_CHECK) || { echo "model: FAIL, $(MODEL_CHECK) not found"; exit 1; }
	@export MODEL_DIR=$(MODEL_DIR) MODEL_THREADS=$(MODEL_THREADS) MODEL_TIMEOUT=$(MODEL_TIMEOUT); \
	failed=0; \
	$(MODEL_CHECK) record model/record.m || failed=1; \
	$(MODEL_CHECK) pipeline model/pipeline.m || failed=1; \
	if $(MODEL_CHECK) record-first-rules model/record.m '$(MODEL_FIRST_RULES)'; then \
	  echo "record-first-rules passed, but the first rules hold two known faults"; failed=1; \
	else echo "record-first-rules failed as it must"; fi; \
	if grep -q '^  PROBE_LENGTH: 1;' model/record.m; then \
	  result=$$($(MODEL_CHECK) record-hold-all model/record.m '$(MODEL_HOLD_ALL)'); \
	  echo "$$result"; \
	  case "$$result" in \
	    *FAIL*"OUT_OF_ORDER flagged although the byte at the edge was seen"*) \
	      echo "record-hold-all failed as it must";; \
	    *) echo "record-hold-all did not fail on the false OUT_OF_ORDER that it holds"; failed=1;; \
	  esac; \
	else echo "record-hold-all not run, the record model has no zero-window hold"; fi; \
	if [ $$failed -ne 0 ]; then echo "model: FAIL"; exit 1; fi; \
	echo "model: PASS"

