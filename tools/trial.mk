# TRIAL CHANGE SIMULATION
# Builds and runs for the TRIAL CHANGE targets of the Makefile, in Verilator as make bench
# does, and in poppy for the status test.

TRIAL_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(SIM_THREADS)
TRIAL_POPPY := poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
TRIAL_SIMULATORS := verilator poppy

# $(1) is the file list, $(2) the top module and $(3) the work folder.
define trial_verilator_build
	@mkdir -p $(3)
	$(TRIAL_VERILATOR) -f $(1) --top-module $(2) -Mdir $(3)/obj > $(3)/build.log 2>&1 \
		|| { tail -20 $(3)/build.log; exit 1; }
endef

# The executable of top module $(1) built in work folder $(2).
trial_verilator_model = $(2)/obj/V$(1)

# Last line of log $(1), without Verilator's closing report.
trial_last_line = grep -v '^\s*$$' $(1) | grep -v '^- ' | tail -1

# Top module $(2) from file list $(1) in each simulator, with its log and exit code in
# run.log and exit under $(3)/NAME.
define trial_simulate
	$(call trial_verilator_build,$(1),$(2),$(3)/verilator)
	$(call trial_verilator_model,$(2),$(3)/verilator) > $(3)/verilator/run.log 2>&1; echo $$? > $(3)/verilator/exit
	@mkdir -p $(3)/poppy
	$(TRIAL_POPPY) -f $(1) --top $(2) > $(3)/poppy/run.log 2>&1; echo $$? > $(3)/poppy/exit
endef
