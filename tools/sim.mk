SIM_SLICE_DIR := $(BUILD)/sim_slice
SIM_PERIOD_NS := 8.695
SIM_THREADS := 4
SIM_TIMESCALE := 1ns/1ps

# run name, then an optional seed after the dot
SIM_SLICE_RUNS := workload shift collide cfg_saturated depth random.1 random.2 bidir,far_ooo stall ranges passes \
	zero_window

SIM_MODEL_FILES = rtl/tfa_pkg.sv tb/model/tfa_model_pkg.sv
SIM_SLICE_FILES = $(SRAM_MODELS) $(CELL_MODELS) $(RTL_COMMON) $(RTL_SLICE) \
	tb/model/tfa_model_pkg.sv tb/slice/tfa_slice_tb_pkg.sv tb/slice/tfa_slice_tb.sv

# plusargs of one run in the shell variable run, with the clock period last as the sign-off bench runner gives it
sim_plusargs = name=$${run%%.*}; seed=$${run\#*.}; args="+test=$$name"; \
	  if [ "$$seed" != "$$run" ]; then args="$$args +seed=$$seed"; fi; \
	  args="$$args +period_ns=$(SIM_PERIOD_NS)"
sim_elapsed = awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'

# a run passes on exit 0 with BENCH PASS as its last line of its own
define sim_verdict
	@pass=0; fail=0; \
	for run in $(SIM_SLICE_RUNS); do \
	  log=$(1)/$$run.log; \
	  last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -n 1); \
	  if grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log && [ "$$last" = "BENCH PASS" ] \
	     && [ "$$(cat $$log.rc)" = 0 ]; then \
	    pass=$$((pass + 1)); echo "pass  $$run  $$(cat $$log.time) s"; \
	  else \
	    fail=$$((fail + 1)); echo "FAIL  $$run  ($$log)"; \
	  fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]
endef

.PHONY: sim sim-model sim-slice sim-slice-verilator

sim: sim-model sim-slice

sim-model:
	mkdir -p $(SIM_SLICE_DIR)/model
	$(SIM) sim --timescale $(SIM_TIMESCALE) $(SIM_MODEL_FILES) tb/model/tfa_model_selftest.sv \
	  --top tfa_model_selftest > $(SIM_SLICE_DIR)/model/selftest.log 2>&1; \
	  rc=$$?; cat $(SIM_SLICE_DIR)/model/selftest.log; \
	  [ $$rc -eq 0 ] && grep -q '^MODEL SELF-TEST PASS$$' $(SIM_SLICE_DIR)/model/selftest.log

sim-slice:
	mkdir -p $(SIM_SLICE_DIR)/poppy
	@for run in $(SIM_SLICE_RUNS); do \
	  log=$(SIM_SLICE_DIR)/poppy/$$run.log; \
	  $(sim_plusargs); \
	  start=$$(date +%s.%N); \
	  $(SIM) sim --timescale $(SIM_TIMESCALE) -DFUNCTIONAL --build-threads $(SIM_THREADS) --threads 1 \
	    --top tfa_slice_tb $(SIM_SLICE_FILES) $$args > $$log 2>&1; \
	  echo $$? > $$log.rc; \
	  $(sim_elapsed) > $$log.time; \
	done
	$(call sim_verdict,$(SIM_SLICE_DIR)/poppy)

sim-slice-verilator:
	mkdir -p $(SIM_SLICE_DIR)/verilator
	verilator --binary --timing -Wno-fatal --timescale $(SIM_TIMESCALE) -DFUNCTIONAL -j $(SIM_THREADS) \
	  --top-module tfa_slice_tb -Mdir $(SIM_SLICE_DIR)/verilator/obj $(SIM_SLICE_FILES) \
	  > $(SIM_SLICE_DIR)/verilator/build.log 2>&1 || { tail -n 30 $(SIM_SLICE_DIR)/verilator/build.log; exit 1; }
	@for run in $(SIM_SLICE_RUNS); do \
	  log=$(SIM_SLICE_DIR)/verilator/$$run.log; \
	  $(sim_plusargs); \
	  start=$$(date +%s.%N); \
	  $(SIM_SLICE_DIR)/verilator/obj/Vtfa_slice_tb $$args > $$log 2>&1; \
	  echo $$? > $$log.rc; \
	  $(sim_elapsed) > $$log.time; \
	done
	$(call sim_verdict,$(SIM_SLICE_DIR)/verilator)

# top bench

SIM_TOP_DIR := $(BUILD)/sim_top
SIM_TOP_RUNS := workload shift core_reset backpressure saturation,workload_one_slice registers random.1 random.2 ranges \
	ahb_reset,read_bound handshake_core,handshake_ahb answer_reset
SIM_TOP_FILES = $(SRAM_MODELS) $(CELL_MODELS) $(RTL_COMMON) $(RTL_SLICE) $(RTL_TOP) \
	tb/model/tfa_model_pkg.sv tb/top/tfa_top_bench_pkg.sv tb/top/tfa_top_tb.sv

define sim_top_verdict
	@pass=0; fail=0; \
	for run in $(SIM_TOP_RUNS); do \
	  log=$(1)/$$run.log; \
	  last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -n 1); \
	  if grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log && [ "$$last" = "BENCH PASS" ] \
	     && [ "$$(cat $$log.rc)" = 0 ]; then \
	    pass=$$((pass + 1)); echo "pass  $$run  $$(cat $$log.time) s"; \
	  else \
	    fail=$$((fail + 1)); echo "FAIL  $$run  ($$log)"; \
	  fi; \
	done; \
	grep -h '^FIGURE' $(1)/*.log || true; \
	echo "$$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]
endef

.PHONY: sim-top sim-top-verilator

sim-top:
	mkdir -p $(SIM_TOP_DIR)/poppy
	@for run in $(SIM_TOP_RUNS); do \
	  log=$(SIM_TOP_DIR)/poppy/$$run.log; \
	  $(sim_plusargs); \
	  start=$$(date +%s.%N); \
	  $(SIM) sim --timescale $(SIM_TIMESCALE) -DFUNCTIONAL --build-threads $(SIM_THREADS) --threads 1 -Itb/top \
	    --top tfa_top_tb $(SIM_TOP_FILES) $$args > $$log 2>&1; \
	  echo $$? > $$log.rc; \
	  $(sim_elapsed) > $$log.time; \
	done
	$(call sim_top_verdict,$(SIM_TOP_DIR)/poppy)

sim-top-verilator:
	mkdir -p $(SIM_TOP_DIR)/verilator
	verilator --binary --timing -Wno-fatal --timescale $(SIM_TIMESCALE) -DFUNCTIONAL -j $(SIM_THREADS) -Itb/top \
	  --top-module tfa_top_tb -Mdir $(SIM_TOP_DIR)/verilator/obj $(SIM_TOP_FILES) \
	  > $(SIM_TOP_DIR)/verilator/build.log 2>&1 || { tail -n 30 $(SIM_TOP_DIR)/verilator/build.log; exit 1; }
	@for run in $(SIM_TOP_RUNS); do \
	  log=$(SIM_TOP_DIR)/verilator/$$run.log; \
	  $(sim_plusargs); \
	  start=$$(date +%s.%N); \
	  $(SIM_TOP_DIR)/verilator/obj/Vtfa_top_tb $$args > $$log 2>&1; \
	  echo $$? > $$log.rc; \
	  $(sim_elapsed) > $$log.time; \
	done
	$(call sim_top_verdict,$(SIM_TOP_DIR)/verilator)
