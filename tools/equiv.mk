EQUIV_WALL_S ?= 3600

# the synthesized netlist, or the placed one with its scan flops, chains and repair buffers
EQUIV_NETLIST_synth := $(SYNTH_DIR)/tfa_slice.v
EQUIV_NETLIST_placed := $(BUILD)/pnr/slice/7_place_detail.v

.PHONY: equiv-slice equiv-slice-placed
equiv-slice: EQUIV_KIND := synth
equiv-slice-placed: EQUIV_KIND := placed
equiv-slice: $(EQUIV_NETLIST_synth)
equiv-slice-placed: $(EQUIV_NETLIST_placed) $(EQUIV_NETLIST_synth)
equiv-slice equiv-slice-placed: EQUIV_DIR = $(BUILD)/equiv/tfa_slice_$(EQUIV_KIND)
equiv-slice equiv-slice-placed:
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/net

	@# reference from the rtl, without the scan outputs that the chains will drive
	$(SYNTH) ref --top tfa_slice --lib $(CELL_LIB_SLOW) --lib $(SRAM_DIR)/lib/$(SLICE_SRAM)_slow_1p08V_125C.lib \
	  --remove-port scan_out --findings $(EQUIV_DIR)/ref/findings.txt \
	  -o $(EQUIV_DIR)/ref/tfa_slice.v $(RTL_COMMON) $(RTL_SLICE) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { cat $(EQUIV_DIR)/ref.log; exit 1; }

	@# netlist copy with scan_out turned into an inner wire
	sed -e '1,/);/ s/ scan_out,//' -e 's/^\( *\)output \(\[15:0\] \)scan_out;/\1wire \2scan_out;/' \
	  $(EQUIV_NETLIST_$(EQUIV_KIND)) > $(EQUIV_DIR)/net/tfa_slice.v
	@grep -q '^ *wire \[15:0\] scan_out;' $(EQUIV_DIR)/net/tfa_slice.v \
	  || { echo "scan_out is still a port of $(EQUIV_DIR)/net/tfa_slice.v"; exit 1; }
	cp -r $(SYNTH_DIR)/tfa_slice.stages $(EQUIV_DIR)/stages

	@# an x in the reference may take any value only where the findings name one
	@if grep -q -E '^(x|undriven|full_case|parallel_case)\b' $(EQUIV_DIR)/ref/findings.txt; then \
	  echo "the reference holds unknown values, see $(EQUIV_DIR)/ref/findings.txt"; golden_x=dont_care; \
	else golden_x=free; fi; \
	{ echo "input_paths:"; \
	  echo "  - ['ref/tfa_slice.v', 'ref/tfa_slice.v.boxes']"; \
	  echo "  - ['net/tfa_slice.v', 'ref/tfa_slice.v.boxes']"; \
	  echo "verilog_design1_top: 'tfa_slice'"; \
	  echo "verilog_design2_top: 'tfa_slice'"; \
	  echo "liberty_files: ['$(CELL_LIB_SLOW)', '$(SRAM_DIR)/lib/$(SLICE_SRAM)_slow_1p08V_125C.lib']"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; } > $(EQUIV_DIR)/job.yaml

	@# only exit 0 is a proof; 2 is no answer and fails like a difference
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml
