# SIMULATION
# Every run of the testbench in Poppy (make sim) and in Verilator (make bench).

SIM_RUNS := workload drift gaps bist cluster resets fullscale scale warmup backpressure registers levels
SIM_PERIOD_NS := 7.2727
SIM_THREADS ?= 2
SIM_DIR := $(BUILD)/sim
SIM_FILES := tb/bdet_tb.f

# Poppy starts the resets run from a random two-state flop state.
POPPY_RESETS_OPTIONS := --two-state=random:7 --two-state-module bdet

.PHONY: sim bench bench-build

sim:
	@mkdir -p $(SIM_DIR)/poppy
	@failed=""; \
	for run in $(SIM_RUNS); do \
	  options=""; \
	  if [ $$run = resets ]; then options="$(POPPY_RESETS_OPTIONS)"; fi; \
	  poppy sim -f $(SIM_FILES) --top bdet_tb --timescale 1ns/1ps --threads $(SIM_THREADS) \
	    --build-threads $(SIM_THREADS) --cache $(SIM_DIR)/poppy/cache $$options \
	    +test=$$run +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/poppy/$$run.log 2>&1; \
	  if [ "$$(grep -v '^\s*$$' $(SIM_DIR)/poppy/$$run.log | tail -1)" = "BENCH PASS" ]; then \
	    echo "poppy $$run: pass"; else echo "poppy $$run: FAIL"; failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

bench-build:
	@mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -j $(SIM_THREADS) -f $(SIM_FILES) --top-module bdet_tb -Mdir $(SIM_DIR)/verilator/obj \
	  > $(SIM_DIR)/verilator/build.log 2>&1

bench: bench-build
	@failed=""; \
	for run in $(SIM_RUNS); do \
	  $(SIM_DIR)/verilator/obj/Vbdet_tb +test=$$run +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/verilator/$$run.log 2>&1; \
	  if grep -v '^\s*$$' $(SIM_DIR)/verilator/$$run.log | grep -v '^- ' | tail -1 | grep -qx 'BENCH PASS'; then \
	    echo "verilator $$run: pass"; else echo "verilator $$run: FAIL"; failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
