# GATE-LEVEL SIMULATION (poppy)

GATESIM_DIR := $(BUILD)/gatesim
GATESIM_NETLIST ?= $(BUILD)/place/bdet.v
GATESIM := poppy sim --threads $(THREADS) -nospecify +define+FUNCTIONAL
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach kind,256x32 256x48 256x64 64x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_$(kind)_c2_bm_bist.v)
BROKEN_CHAIN := 3
RESET_FAULT_FLOP := u_input.phase[0]
HIDDEN_FAULT_REGISTER := u_cluster.g_entry[0].row_span

.PHONY: scan-shift scan-shift-broken reset-state reset-state-broken reset-state-hidden-broken

# NETLIST UNDER TEST
# The netlist is copied before use, because a placement run may rewrite it meanwhile.
$(GATESIM_DIR)/bdet.v: FORCE
	@mkdir -p $(@D)
	cp $(GATESIM_NETLIST) $@.new
	@tail -1 $@.new | grep -q endmodule || { echo "ERROR: $(GATESIM_NETLIST) is incomplete"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GATESIM_DIR)/chains.f: $(GATESIM_DIR)/bdet.v tests/cases/scan_chains.tcl
	tclsh tests/cases/scan_chains.tcl $< $(GATESIM_DIR)/chains.txt $@ || { rm -f $@; exit 1; }

# SCAN SHIFT
scan-shift: $(GATESIM_DIR)/chains.f
	$(GATESIM) $(CELL_MODELS) $(GATESIM_DIR)/bdet.v tb/scan_shift_tb.sv -f $< --top scan_shift_tb \
		> $(GATESIM_DIR)/scan_shift.log 2>&1; status=$$?; tail -12 $(GATESIM_DIR)/scan_shift.log; \
		[ $$status -eq 0 ] && grep -q '^PASS: scan shift' $(GATESIM_DIR)/scan_shift.log

# The middle flop of one chain loses its scan input, and the check must catch it.
scan-shift-broken: $(GATESIM_DIR)/chains.f
	tclsh tests/cases/tie_pin.tcl $(GATESIM_DIR)/bdet.v $(GATESIM_DIR)/scan_broken.v \
		"$$(awk '$$1 == $(BROKEN_CHAIN) {print $$(4 + int($$2 / 2))}' $(GATESIM_DIR)/chains.txt)" SCD "1'b0"
	$(GATESIM) $(CELL_MODELS) $(GATESIM_DIR)/scan_broken.v tb/scan_shift_tb.sv -f $< --top scan_shift_tb \
		> $(GATESIM_DIR)/scan_broken.log 2>&1; status=$$?; tail -12 $(GATESIM_DIR)/scan_broken.log; \
		if [ $$status -ne 0 ] && grep -q '^FAIL: scan shift' $(GATESIM_DIR)/scan_broken.log; then \
		echo "the scan check failed on the broken chain $(BROKEN_CHAIN), as it should"; \
		else echo "ERROR: the scan check did not catch the broken chain $(BROKEN_CHAIN)"; exit 1; fi

# FOUR-STATE RESET
reset-state: $(GATESIM_DIR)/bdet.v
	$(GATESIM) $(CELL_MODELS) $< tb/reset_state_tb.sv --top reset_state_tb \
		> $(GATESIM_DIR)/reset_state.log 2>&1; status=$$?; tail -8 $(GATESIM_DIR)/reset_state.log; \
		[ $$status -eq 0 ] && grep -q '^PASS: reset state' $(GATESIM_DIR)/reset_state.log

# One slot phase flop loses its reset, so that s_axis_tready stays unknown.
reset-state-broken: $(GATESIM_DIR)/bdet.v
	tclsh tests/cases/tie_pin.tcl $< $(GATESIM_DIR)/reset_broken.v "$(RESET_FAULT_FLOP)" RESET_B "1'b1"
	$(GATESIM) $(CELL_MODELS) $(GATESIM_DIR)/reset_broken.v tb/reset_state_tb.sv --top reset_state_tb \
		> $(GATESIM_DIR)/reset_broken.log 2>&1; status=$$?; tail -4 $(GATESIM_DIR)/reset_broken.log; \
		if [ $$status -ne 0 ] && grep -q '^FAIL: reset state' $(GATESIM_DIR)/reset_broken.log; then \
		echo "the reset check failed on the unreset flop, as it should"; \
		else echo "ERROR: the reset check did not catch the unreset flop"; exit 1; fi

# Every bit of one cluster entry's row span loses its reset. No port shows it, so the
# storage cell check must catch it on its own.
reset-state-hidden-broken: $(GATESIM_DIR)/bdet.v
	cp $< $(GATESIM_DIR)/hidden_broken.v
	for bit in 0 1 2 3 4 5 6 7; do \
		tclsh tests/cases/tie_pin.tcl $(GATESIM_DIR)/hidden_broken.v $(GATESIM_DIR)/hidden_broken.v "$(HIDDEN_FAULT_REGISTER)[$$bit]" RESET_B "1'b1" || exit 1; \
	done
	$(GATESIM) $(CELL_MODELS) $(GATESIM_DIR)/hidden_broken.v tb/reset_state_tb.sv --top reset_state_tb \
		> $(GATESIM_DIR)/hidden_broken.log 2>&1; status=$$?; grep 'not held in reset:' $(GATESIM_DIR)/hidden_broken.log | head -4; \
		tail -4 $(GATESIM_DIR)/hidden_broken.log; \
		if [ $$status -ne 0 ] && grep -q '^FAIL: reset state' $(GATESIM_DIR)/hidden_broken.log \
			&& grep -q '0 cycles with unknown outputs' $(GATESIM_DIR)/hidden_broken.log; then \
		echo "the storage cell check failed on the unreset row span, as it should"; \
		else echo "ERROR: the reset check did not catch the unreset row span by its storage cells"; exit 1; fi

# SRAM ACCESS COUNT
# The bench's workload on the final netlist, as sign-off runs it for its activity, with a
# counter bound to every SRAM macro.
SRAM_POWER_DIR := $(BUILD)/sram_power
SRAM_COUNT_NETLIST ?= $(BUILD)/eco/bdet.v

.PHONY: sram-count
sram-count:
	@mkdir -p $(SRAM_POWER_DIR)
	cp $(SRAM_COUNT_NETLIST) $(SRAM_POWER_DIR)/bdet.v
	@tail -1 $(SRAM_POWER_DIR)/bdet.v | grep -q endmodule || { echo "ERROR: $(SRAM_COUNT_NETLIST) is incomplete"; exit 1; }
	$(GATESIM) --timescale 1ns/1ps $(CELL_MODELS) $(SRAM_POWER_DIR)/bdet.v +incdir+model model/bdet_model.sv \
		tb/bdet_tb.sv tb/sram_count.sv --top bdet_tb +test=workload +period_ns=$(SIM_PERIOD_NS) \
		> $(SRAM_POWER_DIR)/workload.log 2>&1; status=$$?; grep -v '^SRAM_COUNT' $(SRAM_POWER_DIR)/workload.log | tail -3; \
		[ $$status -eq 0 ] && grep -q '^BENCH PASS' $(SRAM_POWER_DIR)/workload.log
