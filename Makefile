BUILD := build

include tools/tools.mk
-include tools/synth.mk
-include tools/pnr.mk
-include tools/sim.mk
-include mk/*.mk

RTL_COMMON := rtl/tfa_pkg.sv $(sort $(wildcard rtl/common/*.sv))
RTL_SLICE := $(sort $(wildcard rtl/slice/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))

.PHONY: help
help:
	@echo "targets: sim model synth place signoff check"
