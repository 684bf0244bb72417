.PHONY: ci early-slice early-top

ci:
	bash scripts/ci_steps.sh

# constraints and taps of the placed slice, and of the synthesized top, in every mode and corner
early-slice: $(BUILD)/pnr/slice/7_place_detail.odb
	$(SIGNOFF) run signoff/tfa_slice.toml --early $(BUILD)/pnr/slice/7_place_detail.def --out $(BUILD)/signoff/tfa_slice.early

early-top: $(BUILD)/synth/tfa_top.v
	$(SIGNOFF) run signoff/tfa_top.toml --early $(BUILD)/synth/tfa_top.v --out $(BUILD)/signoff/tfa_top.early
