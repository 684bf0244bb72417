# command lines of the netlist checks in mk/test_scripts.mk

# a Tcl script in the router, in a subshell, with its log kept and its own lines shown:
# script, log, environment
test_router = ( env $(3) timeout $(TEST_TIMEOUT) $(PNR) -threads $(THREADS) -exit $(1) > $(2) 2>&1; status=$$?; \
  grep -v -e '^generated-by' -e ' generated-by: ' -e '^\[INFO' -e '^\[WARNING' $(2); exit $$status )

# a bench on gate-level netlists from unknown state, with the kit's cell models and no
# specify blocks: bench module, files, log, plusargs
test_simulate = timeout $(TEST_TIMEOUT) $(SIM) sim --timescale 1ns/1ps -DFUNCTIONAL -nospecify \
  --build-threads $(THREADS) --threads 1 --top $(1) $(CELL_MODELS) $(SRAM_MODELS) $(2) $(4) > $(3) 2>&1
