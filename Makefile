# Gloucester-BDET block build. Tool commands live in tools/*.mk.

LANES ?= 6
BUILD := build
THREADS ?= 4

.PHONY: all tables sim bench synth floorplan place early check-floorplan check-floorplan-bad equivalence signoff clean

all: place

include tools/sim.mk
include tools/synth.mk
include tools/pnr.mk
include tools/backend.mk
include tools/gatesim.mk
include tools/trial.mk
include tools/metal_eco.mk
include tools/bursts.mk

tables:
	tclsh model/generate_tables.tcl $(LANES)

clean:
	rm -rf $(BUILD)/*

# PIN TABLE
# flow/pin_places.tcl is generated from the abstract of release 1.3, which the chip has
# integrated, so that every later floorplan keeps its pins. The check regenerates it
# beside the committed copy and compares the two.
PIN_SOURCE := d5d20b7
PIN_LABEL := the abstract of release 1.3 (views/bdet.lef at commit $(PIN_SOURCE))

.PHONY: pin-table pin-table-check
pin-table:
	mkdir -p $(BUILD)
	git show $(PIN_SOURCE):views/bdet.lef > $(BUILD)/release_1.3.lef
	python3 flow/pin_table.py $(BUILD)/release_1.3.lef flow/pin_places.tcl "$(PIN_LABEL)"

pin-table-check:
	mkdir -p $(BUILD)
	git show $(PIN_SOURCE):views/bdet.lef > $(BUILD)/release_1.3.lef
	python3 flow/pin_table.py $(BUILD)/release_1.3.lef $(BUILD)/pin_places.tcl "$(PIN_LABEL)"
	cmp $(BUILD)/pin_places.tcl flow/pin_places.tcl

# CONTINUOUS INTEGRATION
# Each check runs even when an earlier one failed; the tally decides the exit code.
CI_CHECKS := tables-check pin-table-check function synth place check-floorplan check-floorplan-bad spare-reach spare-reach-bad \
	equivalence early

.PHONY: ci tables-check function
ci:
	@passed=0; failed=0; failures=""; \
	for check in $(CI_CHECKS); do \
		echo "=== $$check"; \
		if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); failures="$$failures $$check"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The generated tables must equal what their generator writes today.
tables-check:
	@tclsh model/generate_tables.tcl $(LANES)
	@git diff --exit-code -- rtl/bdet_coefficient_rom.v rtl/bdet_twiddle_rom.v model/bdet_tables.svh

FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

function:
	signoff run signoff/bdet.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function -j $(THREADS)

# CLOCK GATE BENCH
# The extra bench of sign-off, run on its own. The broken copy of the RTL ORs ~rst_n into
# the enable of the first clock gate of the CFAR, and the bench must fail on it.
CLOCK_GATE_DIR := $(BUILD)/clock_gate
VERILATOR_BENCH := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(SIM_THREADS)

.PHONY: clock-gate-bench clock-gate-bench-broken

$(CLOCK_GATE_DIR)/bench.f: $(SIM_FILES) FORCE
	@mkdir -p $(@D)
	grep -v 'bdet_model\|bdet_tb.sv\|incdir' $(SIM_FILES) > $@
	echo tb/clock_gate_tb.sv >> $@

clock-gate-bench: $(CLOCK_GATE_DIR)/bench.f
	$(VERILATOR_BENCH) -f $< --top-module clock_gate_tb -Mdir $(CLOCK_GATE_DIR)/obj > $(CLOCK_GATE_DIR)/build.log 2>&1 \
		|| { tail -20 $(CLOCK_GATE_DIR)/build.log; exit 1; }
	$(CLOCK_GATE_DIR)/obj/Vclock_gate_tb +seed=1 > $(CLOCK_GATE_DIR)/run.log 2>&1; status=$$?; \
		grep -v '^- ' $(CLOCK_GATE_DIR)/run.log | tail -3; \
		[ $$status -eq 0 ] && grep -v '^\s*$$' $(CLOCK_GATE_DIR)/run.log | grep -v '^- ' | tail -1 | grep -qx 'BENCH PASS'

clock-gate-bench-broken: $(CLOCK_GATE_DIR)/bench.f
	rm -rf $(CLOCK_GATE_DIR)/broken
	mkdir -p $(CLOCK_GATE_DIR)/broken
	cp -r rtl $(CLOCK_GATE_DIR)/broken/rtl
	sed -i '0,/\.enable(\(.*\)),$$/s//.enable(\1 | ~rst_n),/' $(CLOCK_GATE_DIR)/broken/rtl/bdet_cfar.v
	@grep -q '\.enable(.* | ~rst_n),$$' $(CLOCK_GATE_DIR)/broken/rtl/bdet_cfar.v || { echo "ERROR: no clock gate enable to break in bdet_cfar.v"; exit 1; }
	sed 's#^-y rtl$$#-y $(CLOCK_GATE_DIR)/broken/rtl#' $< > $(CLOCK_GATE_DIR)/broken/bench.f
	$(VERILATOR_BENCH) -f $(CLOCK_GATE_DIR)/broken/bench.f --top-module clock_gate_tb -Mdir $(CLOCK_GATE_DIR)/broken/obj \
		> $(CLOCK_GATE_DIR)/broken/build.log 2>&1 || { tail -20 $(CLOCK_GATE_DIR)/broken/build.log; exit 1; }
	$(CLOCK_GATE_DIR)/broken/obj/Vclock_gate_tb +seed=1 > $(CLOCK_GATE_DIR)/broken/run.log 2>&1; status=$$?; \
		grep '^BENCH FAIL' $(CLOCK_GATE_DIR)/broken/run.log | head -4; \
		if [ $$status -ne 0 ] && grep -q '^BENCH FAIL' $(CLOCK_GATE_DIR)/broken/run.log; then \
		echo "the clock gate bench failed on the broken enable, as it should"; \
		else echo "ERROR: the clock gate bench passed the broken enable"; exit 1; fi

# ROW SPAN PROOF
# Sign-off's mutant 92 drops the reset of cluster entry 0's row span, and no bench can see
# it. The proof adds a shadow of the span without its reset to a copy of the cluster and
# shows by induction that the table reads the same value from either. The broken shadow
# loads a wrong span, and the proof must fail on it.
SPAN_PROOF_DIR := $(BUILD)/span_proof

define span_proof_setup
	rm -rf $(1)
	mkdir -p $(1)
	sed '/^endmodule/,$$d' rtl/bdet_cluster.v > $(1)/bdet_cluster.v
	cat tests/cases/span_shadow.v >> $(1)/bdet_cluster.v
	cp rtl/bdet_clock_gate.v tb/models/sg13g2_slgcp_1.v tests/cases/span_proof.sby $(1)/
endef

.PHONY: span-proof span-proof-broken

span-proof:
	$(call span_proof_setup,$(SPAN_PROOF_DIR))
	(cd $(SPAN_PROOF_DIR) && sby -f span_proof.sby > sby.log 2>&1); status=$$?; \
		grep -E 'summary: (successful|engine|  reached)|DONE' $(SPAN_PROOF_DIR)/sby.log; \
		[ $$status -eq 0 ] && [ $$(grep -c 'DONE (PASS' $(SPAN_PROOF_DIR)/sby.log) -eq 2 ]

span-proof-broken:
	$(call span_proof_setup,$(SPAN_PROOF_DIR)/broken)
	sed -i 's/shadow_span <= span;/shadow_span <= span ^ 8'"'"'d1;/' $(SPAN_PROOF_DIR)/broken/bdet_cluster.v
	@grep -q 'span ^ 8' $(SPAN_PROOF_DIR)/broken/bdet_cluster.v || { echo "ERROR: no shadow load to break"; exit 1; }
	(cd $(SPAN_PROOF_DIR)/broken && sby -f span_proof.sby prove > sby.log 2>&1); status=$$?; \
		grep -E 'failed assertion|DONE' $(SPAN_PROOF_DIR)/broken/sby.log; \
		if [ $$status -ne 0 ] && grep -q 'DONE (FAIL' $(SPAN_PROOF_DIR)/broken/sby.log; then \
		echo "the span proof failed on the broken shadow, as it should"; \
		else echo "ERROR: the span proof passed the broken shadow"; exit 1; fi

# CFAR UPSET
# A copy of the CFAR flips one bit of a running sum once, in the design's workload run, and
# keeps a shadow store of the true sums. The rebuild of one group per row must bring the
# store back to the shadow within 32 rows (512 moves). The broken copy loses the rebuild
# and reads row n - 16 for every group, and the check must fail on it.
UPSET_DIR := $(BUILD)/cfar_upset
UPSET_RECOVERY_MOVES := 512

# $(1) is the output folder, $(2) an extra sed expression for the CFAR copy.
define upset_run
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl $(1)/rtl
	sed '/^endmodule/,$$d' rtl/bdet_cfar.v > $(1)/rtl/bdet_cfar.v
	cat tests/cases/cfar_upset.v >> $(1)/rtl/bdet_cfar.v
	sed -i 's/store_head <= running_sum;/store_head <= running_sum ^ {42'"'"'d0, upset_now, 13'"'"'d0};/$(2)' $(1)/rtl/bdet_cfar.v
	@grep -q 'running_sum ^ {42' $(1)/rtl/bdet_cfar.v || { echo "ERROR: no running sum to upset in bdet_cfar.v"; exit 1; }
	sed 's#^-y rtl$$#-y $(1)/rtl#' $(SIM_FILES) > $(1)/bench.f
	$(VERILATOR_BENCH) -f $(1)/bench.f --top-module bdet_tb -Mdir $(1)/obj > $(1)/build.log 2>&1 \
		|| { tail -20 $(1)/build.log; exit 1; }
	$(1)/obj/Vbdet_tb +test=workload +period_ns=$(SIM_PERIOD_NS) > $(1)/run.log 2>&1 || true
	@grep '^UPSET' $(1)/run.log
endef

# Passes when the store differed once, after the upset, and was equal again within the bound.
upset_judge = awk '/^UPSET store differs/ { differed++ } /^UPSET at move/ { later = $$(NF-2); recovered++ } \
	END { exit !(differed == 1 && recovered == 1 && later > 0 && later <= $(UPSET_RECOVERY_MOVES)) }' $(1)/run.log

UPSET_BROKEN_SED := ;s/\(wire rebuild_load *=\).*;/\1 1'"'"'b0;/;s/{3'"'"'d0, access_first \& access_rebuild}/4'"'"'d0/

.PHONY: cfar-upset cfar-upset-broken

cfar-upset:
	$(call upset_run,$(UPSET_DIR)/check,)
	@if $(call upset_judge,$(UPSET_DIR)/check); then echo "the store recovered from the upset within $(UPSET_RECOVERY_MOVES) moves"; \
		else echo "ERROR: the store did not recover from the upset within $(UPSET_RECOVERY_MOVES) moves"; exit 1; fi

cfar-upset-broken:
	$(call upset_run,$(UPSET_DIR)/broken,$(UPSET_BROKEN_SED))
	@grep -q "rebuild_load = 1'b0;" $(UPSET_DIR)/broken/rtl/bdet_cfar.v || { echo "ERROR: no rebuild to remove in bdet_cfar.v"; exit 1; }
	@if $(call upset_judge,$(UPSET_DIR)/broken); then echo "ERROR: the check passed the copy without the rebuild"; exit 1; \
		else echo "the check failed on the copy without the rebuild, as it should"; fi

# RELEASE COMPARE
# The RTL of the last release (release 1.4, d15451e), with its modules renamed, runs beside
# the RTL of the checkout from the same stimulus, and every output port must agree in every cycle. The
# broken copy of the checkout's RTL leaves the items of subband 63 out of the enable of the
# CFAR window gate, and the compare must fail on it. The second broken copy holds the gate of
# the memory-test registers open, which no port shows, and the SRAM wrappers' assertion on
# a test memory enable outside a session must stop the compare.
REVISION_DIR := $(BUILD)/revision
REVISION_BASE := d15451e
REVISION_SEEDS := 1 2 3
REVISION_CYCLES := 2000000
REVISION_BROKEN_CYCLES := 300000

.PHONY: revision-compare revision-compare-broken revision-compare-gate-broken

# The SRAM and clock gate models are shared by both designs.
$(REVISION_DIR)/release.f: tests/cases/prefix_modules.tcl $(SIM_FILES) FORCE
	rm -rf $(REVISION_DIR)/base $(REVISION_DIR)/release
	mkdir -p $(REVISION_DIR)/base
	git archive $(REVISION_BASE) rtl | tar -x -C $(REVISION_DIR)/base
	tclsh tests/cases/prefix_modules.tcl $(REVISION_DIR)/base/rtl $(REVISION_DIR)/release base_
	ls $(REVISION_DIR)/release/*.v > $@
	grep 'RM_IHPSG13\|sg13g2_slgcp_1' $(SIM_FILES) >> $@

# $(1) is the folder of the new RTL, $(2) the output folder.
define revision_build
	@mkdir -p $(2)
	{ echo +define+FUNCTIONAL; echo -y $(1); echo +libext+.v; cat $(REVISION_DIR)/release.f; echo tb/revision_tb.sv; } > $(2)/bench.f
	$(VERILATOR_BENCH) -f $(2)/bench.f --top-module revision_tb -Mdir $(2)/obj > $(2)/build.log 2>&1 \
		|| { tail -20 $(2)/build.log; exit 1; }
endef

revision-compare: $(REVISION_DIR)/release.f
	$(call revision_build,rtl,$(REVISION_DIR)/compare)
	@failed=""; \
	for seed in $(REVISION_SEEDS); do \
		log=$(REVISION_DIR)/compare/seed$$seed.log; \
		$(REVISION_DIR)/compare/obj/Vrevision_tb +seed=$$seed +cycles=$(REVISION_CYCLES) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
		status=$$?; echo "seed $$seed:"; grep -v '^- ' $$log | tail -4; \
		if [ $$status -ne 0 ] || ! grep -v '^\s*$$' $$log | grep -v '^- ' | tail -1 | grep -qx 'BENCH PASS'; then \
		failed="$$failed $$seed"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "the release compare failed for seeds$$failed"; exit 1; fi

revision-compare-broken: $(REVISION_DIR)/release.f
	rm -rf $(REVISION_DIR)/broken
	mkdir -p $(REVISION_DIR)/broken
	cp -r rtl $(REVISION_DIR)/broken/rtl
	sed -i 's/\.enable(stage\[7\]),$$/.enable(stage[7] \& (middle_subband != 63)),/' $(REVISION_DIR)/broken/rtl/bdet_cfar.v
	@grep -q 'middle_subband != 63)),$$' $(REVISION_DIR)/broken/rtl/bdet_cfar.v || { echo "ERROR: no CFAR window gate enable to break in bdet_cfar.v"; exit 1; }
	$(call revision_build,$(REVISION_DIR)/broken/rtl,$(REVISION_DIR)/broken)
	$(REVISION_DIR)/broken/obj/Vrevision_tb +seed=1 +cycles=$(REVISION_BROKEN_CYCLES) +period_ns=$(SIM_PERIOD_NS) \
		> $(REVISION_DIR)/broken/seed1.log 2>&1; status=$$?; \
		grep '^MISMATCH' $(REVISION_DIR)/broken/seed1.log | head -4; grep -v '^- ' $(REVISION_DIR)/broken/seed1.log | tail -3; \
		if [ $$status -ne 0 ] && grep -q '^BENCH FAIL' $(REVISION_DIR)/broken/seed1.log && grep -q '^MISMATCH' $(REVISION_DIR)/broken/seed1.log; then \
		echo "the release compare rejected the broken copy, as it should"; \
		else echo "ERROR: the release compare passed the broken copy"; exit 1; fi

revision-compare-gate-broken: $(REVISION_DIR)/release.f
	rm -rf $(REVISION_DIR)/gate_broken
	mkdir -p $(REVISION_DIR)/gate_broken
	cp -r rtl $(REVISION_DIR)/gate_broken/rtl
	sed -i "s/\.enable(bist_hold_next & rst_n),$$/.enable(1'b1),/" $(REVISION_DIR)/gate_broken/rtl/bdet_bist.v
	@grep -q "enable(1'b1),$$" $(REVISION_DIR)/gate_broken/rtl/bdet_bist.v || { echo "ERROR: no memory-test gate enable to break in bdet_bist.v"; exit 1; }
	$(call revision_build,$(REVISION_DIR)/gate_broken/rtl,$(REVISION_DIR)/gate_broken)
	$(REVISION_DIR)/gate_broken/obj/Vrevision_tb +seed=1 +cycles=$(REVISION_BROKEN_CYCLES) +period_ns=$(SIM_PERIOD_NS) \
		> $(REVISION_DIR)/gate_broken/seed1.log 2>&1; status=$$?; \
		grep -m 2 'outside a session' $(REVISION_DIR)/gate_broken/seed1.log; \
		if [ $$status -ne 0 ] && grep -q 'test memory enable high outside a session' $(REVISION_DIR)/gate_broken/seed1.log; then \
		echo "the release compare rejected the open memory-test gate, as it should"; \
		else echo "ERROR: the release compare passed the open memory-test gate"; exit 1; fi

# SIGN-OFF
# Rebuilds every result to GDS, runs the sign-off command, then our own gate-level checks
# on the final netlist and the checks of the hand-off views. Every step runs; the exit
# code reports any failure.
SIGNOFF_JOBS ?= 8
DENSITY_JOBS ?= 6
SIGNOFF_OPTIONS ?=
FINAL_NETLIST := $(BUILD)/eco/bdet.v

.PHONY: signoff own-checks
# The density run goes beside the sign-off run, since each spends most of its time in DRC.
# The fill timing comes before the view checks, whose parasitics check reads its grounded
# extraction, and the fill power reads the sign-off run's activity.
signoff: eco views picture
	@status=0; mkdir -p $(DECKS_DIR); \
	$(MAKE) --no-print-directory drc-density THREADS=$(DENSITY_JOBS) > $(DECKS_DIR)/drc_density.log 2>&1 & density=$$!; \
	signoff run signoff/bdet.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) || status=1; \
	wait $$density || status=1; \
	tail -20 $(DECKS_DIR)/drc_density.log; \
	for check in fill-timing fill-timing-bad fill-limits-bad fill-power fill-power-bad sram-power-check sram-power-check-bad own-checks drc-density-bad; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# FULL DRC DECK AND DENSITY
# The sign-off configuration leaves out the kit's extra DRC rules and its density rules.
# Each run here adds one of them to a copy of that configuration under build/ and runs
# the DRC alone, on the final GDS.
DECKS_DIR := $(BUILD)/decks

.PHONY: drc-extra drc-density drc-density-bad
drc-extra: eco
	@mkdir -p $(DECKS_DIR)
	sed -e 's/^extra_rules = false$$/extra_rules = true/' signoff/bdet.toml > $(DECKS_DIR)/bdet_extra.toml
	@grep -q '^extra_rules = true$$' $(DECKS_DIR)/bdet_extra.toml || { echo "ERROR: no [decks] extra_rules line to turn on"; exit 1; }
	signoff run $(DECKS_DIR)/bdet_extra.toml --only drc --out $(DECKS_DIR)/extra -j $(THREADS)

# The density rules run on the filled GDS. Every marker must lie on TopMetal2, which the
# block leaves to the chip.
DENSITY_CONFIG ?= signoff/bdet.toml

drc-density: eco
	@mkdir -p $(DECKS_DIR)
	sed -e 's/^extra_rules = false$$/extra_rules = false\ndensity = true/' $(DENSITY_CONFIG) > $(DECKS_DIR)/bdet_density.toml
	@grep -q '^density = true$$' $(DECKS_DIR)/bdet_density.toml || { echo "ERROR: no [decks] extra_rules line to add density beside"; exit 1; }
	-signoff run $(DECKS_DIR)/bdet_density.toml --only drc --out $(DECKS_DIR)/density -j $(THREADS)
	python3 flow/density_items.py $(DECKS_DIR)/density/report.json

# The bad report has a Metal2 window marker and lacks the GDS check.
drc-density-bad:
	python3 tests/cases/density_report_bad.py $(DECKS_DIR)/density/report.json $(DECKS_DIR)/density_bad/report.json
	@if python3 flow/density_items.py $(DECKS_DIR)/density_bad/report.json > $(DECKS_DIR)/density_bad/check.log; then \
		echo "ERROR: the density check passed the bad report"; exit 1; fi; \
	grep '^FAIL' $(DECKS_DIR)/density_bad/check.log; \
	grep -q '^FAIL rule/M2Fil.h' $(DECKS_DIR)/density_bad/check.log || { echo "ERROR: the density check missed M2Fil.h"; exit 1; }; \
	grep -q '^FAIL gds/cells' $(DECKS_DIR)/density_bad/check.log || { echo "ERROR: the density check missed gds/cells"; exit 1; }; \
	echo "the density check rejected the bad report, as it should"

own-checks:
	@status=0; \
	for check in scan-shift scan-shift-broken reset-state reset-state-broken reset-state-hidden-broken; do \
		$(MAKE) --no-print-directory $$check GATESIM_NETLIST=$(FINAL_NETLIST) || status=1; \
	done; \
	for check in span-proof span-proof-broken open-nets-bad $(HANDOFF_CHECKS) $(PARASITICS_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# BLOCK FILL
# The block's own fill goes into the top cell of the final GDS, on Metal1 to TopMetal1,
# Activ and GatPoly. TopMetal2 is left to the chip. The report gives the room for fill and
# the density reached by layer, region and 800 um window.
FILL_JOBS ?= 7
CORE_BOX = $(shell echo 'source flow/settings.tcl; puts "$$core_llx $$core_lly [expr {$$core_llx + $$core_width}] [expr {$$core_lly + $$core_height}]"' | tclsh)

# The nets of the functional paths under the slack of fill_critical_slack keep the clock
# nets' gaps, so that the fill costs those paths little setup.
$(ECO_DIR)/critical.sha: $(ECO_DIR)/timing.rpt FORCE
	$(call content_stamp,$(ECO_DIR)/bdet.odb $(ECO_DIR)/extract.sha flow/critical_nets.tcl $(BACKEND_COMMON))

$(ECO_DIR)/critical_nets.txt: $(ECO_DIR)/critical.sha
	$(BACKEND_PNR) -log $(ECO_DIR)/critical_nets.log flow/critical_nets.tcl > /dev/null \
		|| { tail -20 $(ECO_DIR)/critical_nets.log; exit 1; }
	@grep '^critical nets' $(ECO_DIR)/critical_nets.log

$(ECO_DIR)/fill.sha: $(ECO_DIR)/bdet_unfilled.gds $(ECO_DIR)/critical_nets.txt FORCE
	$(call content_stamp,$(ECO_DIR)/bdet_unfilled.gds $(ECO_DIR)/bdet.def $(ECO_DIR)/critical_nets.txt flow/fill.py flow/net_classes.py,CORE=$(CORE_BOX))

$(ECO_DIR)/bdet.gds: $(ECO_DIR)/fill.sha
	@rm -f $@
	$(PYTHON_EXE) flow/fill.py --gds $(ECO_DIR)/bdet_unfilled.gds --def $(ECO_DIR)/bdet.def --output $@ --shapes $(ECO_DIR)/fill_shapes.txt \
		--report $(ECO_DIR)/fill.rpt --core $(CORE_BOX) --jobs $(FILL_JOBS) --critical $(ECO_DIR)/critical_nets.txt > $(ECO_DIR)/fill.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/fill.log; rm -f $@; exit 1; }
	@cat $(ECO_DIR)/fill.rpt

# What a grounded fill shape costs the neighbouring nets, by layer and by gap beside a wire
# or above and below it, extracted as sign-off extracts. The fill's gaps derive from it.
.PHONY: fill-cost
fill-cost: $(ECO_DIR)/bdet_unfilled.gds
	@mkdir -p $(BUILD)/fill_cost
	BUILD=$(BUILD) $(PYTHON_EXE) flow/fill_cost.py --gds $(ECO_DIR)/bdet_unfilled.gds --def $(ECO_DIR)/bdet.def \
		--work $(BUILD)/fill_cost --report $(BUILD)/fill_cost/cost.rpt --jobs $(THREADS) > $(BUILD)/fill_cost/cost.log 2>&1 \
		|| { tail -20 $(BUILD)/fill_cost/cost.log; exit 1; }
	@cat $(BUILD)/fill_cost/cost.rpt

# TIMING WITH FILL
# openroad puts the fill on a copy of the final layout, extracts it as sign-off does and
# times both modes at slow and fast. The extractor does not see fill objects, so the fill
# is drawn as grounded metal, which bounds the floating fill from above. The bounded run
# reads the unfilled extraction for early paths and the grounded one for late paths, and
# each of its worst slacks must stay at or above zero.
.PHONY: fill-timing fill-timing-bad
FILL_DIR := $(BUILD)/fill
FILL_CORNERS := slow_1p08V_125C fast_1p32V_m40C
FILL_OPENROAD := BUILD=$(BUILD) openroad -no_splash -no_init -threads 1 -exit flow/fill_timing.tcl

fill-timing: eco
	@rm -rf $(FILL_DIR)/timing $(FILL_DIR)/bad $(FILL_DIR)/*.spef $(FILL_DIR)/*.def $(FILL_DIR)/caps.*
	@mkdir -p $(FILL_DIR)/logs
	FILL_STEP=fill FILL_SHAPES=$(ECO_DIR)/fill_shapes.txt $(FILL_OPENROAD) > $(FILL_DIR)/logs/fill.log 2>&1 \
		|| { tail -20 $(FILL_DIR)/logs/fill.log; exit 1; }
	@grep '^FILL' $(FILL_DIR)/logs/fill.log
	@status=0; pids=""; for layout in unfilled grounded; do \
		FILL_STEP=extract FILL_LAYOUT=$$layout $(FILL_OPENROAD) > $(FILL_DIR)/logs/extract_$$layout.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status -eq 0 ] || { tail -5 $(FILL_DIR)/logs/extract_*.log; exit 1; }; \
	for layout in unfilled grounded; do for corner in $(FILL_CORNERS); do \
		test -s $(FILL_DIR)/$${layout}_$$corner.spef || { echo "ERROR: no $${layout}_$$corner.spef"; exit 1; }; \
	done; done
	@status=0; python3 flow/fill_compare.py caps $(FILL_DIR)/unfilled.spef $(FILL_DIR)/grounded.spef --def $(ECO_DIR)/bdet.def \
		> $(FILL_DIR)/caps.txt || status=1; cat $(FILL_DIR)/caps.txt; echo $$status > $(FILL_DIR)/caps.status
	@for mode in func shift; do for corner in $(FILL_CORNERS); do for layout in unfilled grounded bounded; do \
		echo $$mode $$corner $$layout; done; done; done | \
	xargs -P $(THREADS) -n 3 sh -c 'FILL_STEP=time SIGNOFF_MODE=$$0 SIGNOFF_CORNER=$$1 FILL_LAYOUT=$$2 \
		$(FILL_OPENROAD) > $(FILL_DIR)/logs/time_$$0_$$1_$$2.log 2>&1 || { tail -5 $(FILL_DIR)/logs/time_$$0_$$1_$$2.log; exit 1; }'
	@for mode in func shift; do for corner in $(FILL_CORNERS); do for check in setup hold; do \
		for layout in grounded bounded; do \
			echo "$$mode $$corner $$check, unfilled -> $$layout"; \
			python3 flow/fill_compare.py slacks $(FILL_DIR)/timing/$${mode}_$${corner}_unfilled/$${check}_endpoints.rpt \
				$(FILL_DIR)/timing/$${mode}_$${corner}_$$layout/$${check}_endpoints.rpt || exit 1; \
		done; done; done; done
	@cat $(FILL_DIR)/timing/*/summary.txt
	python3 flow/fill_compare.py summary --layout bounded $(FILL_DIR)/timing/*_bounded/summary.txt
	python3 flow/fill_compare.py setup-loss $(FILL_DIR)/timing/*_unfilled/summary.txt $(FILL_DIR)/timing/*_grounded/summary.txt
	@grep -q '^0$$' $(FILL_DIR)/caps.status || { grep '^FAIL' $(FILL_DIR)/caps.txt; exit 1; }

# The bad summaries miss setup in func mode at slow and lack shift mode's hold at fast.
fill-timing-bad:
	python3 tests/cases/fill_summary_bad.py $(FILL_DIR)/bad $(wildcard $(FILL_DIR)/timing/*_bounded/summary.txt)
	@log=$(FILL_DIR)/bad/check.log; \
	if python3 flow/fill_compare.py summary --layout bounded $(FILL_DIR)/bad/*.txt > $$log; then \
		echo "ERROR: the fill timing check passed the bad summaries"; exit 1; fi; \
	grep '^FAIL' $$log; \
	grep -q '^FAIL func slow_1p08V_125C setup' $$log || { echo "ERROR: the fill timing check missed the setup miss"; exit 1; }; \
	grep -q '^FAIL shift fast_1p32V_m40C hold' $$log || { echo "ERROR: the fill timing check missed the lost figure"; exit 1; }; \
	echo "the fill timing check rejected the bad summaries, as it should"

# POWER WITH FILL
# The sustained workload's power at typical, with the activity of a sign-off run
# (SIGNOFF_DIR), on the fill timing's extractions without fill and with the fill as
# grounded metal, the upper bound of the floating fill. Both take the SRAMs' counted
# addition as sign-off does, and the figure without fill must lie within 0.5% of sign-off's.
.PHONY: fill-power fill-power-bad
FILL_POWER_DIR := $(FILL_DIR)/power

fill-power:
	@rm -rf $(FILL_POWER_DIR)
	@mkdir -p $(FILL_POWER_DIR)
	@status=0; pids=""; for layout in unfilled grounded; do \
		FILL_LAYOUT=$$layout SIGNOFF_DIR=$(SIGNOFF_DIR) BUILD=$(BUILD) openroad -no_splash -no_init -threads 1 -exit \
			flow/fill_power.tcl > $(FILL_POWER_DIR)/power_$$layout.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status -eq 0 ] || { tail -5 $(FILL_POWER_DIR)/power_*.log; exit 1; }
	python3 flow/fill_power.py --unfilled $(FILL_POWER_DIR)/power_unfilled.rpt \
		--grounded $(FILL_POWER_DIR)/power_grounded.rpt --signoff $(SIGNOFF_DIR)/report.json --macro-power $(MACRO_POWER)

# The bad reports have the unfilled total 2% high and no total with grounded fill.
fill-power-bad:
	python3 tests/cases/power_report_bad.py $(FILL_POWER_DIR)/power_unfilled.rpt $(FILL_POWER_DIR)/power_grounded.rpt \
		$(FILL_POWER_DIR)/bad
	@log=$(FILL_POWER_DIR)/bad/check.log; \
	if python3 flow/fill_power.py --unfilled $(FILL_POWER_DIR)/bad/power_unfilled.rpt \
		--grounded $(FILL_POWER_DIR)/bad/power_grounded.rpt --signoff $(SIGNOFF_DIR)/report.json --macro-power $(MACRO_POWER) > $$log; then \
		echo "ERROR: the fill power check passed the bad reports"; exit 1; fi; \
	grep '^FAIL' $$log; \
	grep -q '^FAIL unfilled: total' $$log || { echo "ERROR: the fill power check missed the unfilled total"; exit 1; }; \
	grep -q '^FAIL .*power_grounded.rpt: no Total line' $$log || { echo "ERROR: the fill power check missed the lost total"; exit 1; }; \
	echo "the fill power check rejected the bad reports, as it should"

# POWER BY UNIT AND REGISTER CENSUS
# The workload power of a sign-off run (SIGNOFF_DIR) at typical by group and by unit, with
# the share of each unit's register power that its clock pins take. Its totals must lie
# within 1% of sign-off's. The census counts a netlist's registers by clock and unit, and
# the held ones by base name, with each bank's power when CENSUS_POWER names the power
# table of a layout of that netlist. power-causes puts the two together with the activity.
.PHONY: power-units power-units-bad register-census register-census-bad power-causes
POWER_UNITS_DIR := $(BUILD)/power_units
POWER_UNITS = BUILD=$(BUILD) SIGNOFF_DIR=$(SIGNOFF_DIR) MACRO_POWER=$(MACRO_POWER) openroad -no_splash -no_init -threads 1 -exit flow/power_units.tcl
CENSUS_DIR := $(BUILD)/register_census
NETLIST ?= $(SYNTH_DIR)/bdet.v

power-units:
	@mkdir -p $(POWER_UNITS_DIR)
	POWER_UNITS_DIR=$(POWER_UNITS_DIR) $(POWER_UNITS) > $(POWER_UNITS_DIR)/power_units.log 2>&1 \
		|| { grep -E '^(FAIL|Error|POWER)' $(POWER_UNITS_DIR)/power_units.log; exit 1; }
	@cat $(POWER_UNITS_DIR)/power_units.rpt

# One run has no activity file, the other a layout without its SRAMs.
power-units-bad:
	@mkdir -p $(POWER_UNITS_DIR)/bad
	@status=0; \
	POWER_UNITS_DIR=$(POWER_UNITS_DIR)/bad/activity POWER_ACTIVITY=$(POWER_UNITS_DIR)/bad/activity/absent.tcl \
		$(POWER_UNITS) > $(POWER_UNITS_DIR)/bad/activity.log 2>&1 & activity=$$!; \
	POWER_UNITS_DIR=$(POWER_UNITS_DIR)/bad/srams POWER_EDIT=tests/cases/power_no_srams.tcl \
		$(POWER_UNITS) > $(POWER_UNITS_DIR)/bad/srams.log 2>&1 & srams=$$!; \
	wait $$activity && { echo "ERROR: the power check passed without activity"; status=1; }; \
	wait $$srams && { echo "ERROR: the power check passed a layout without SRAMs"; status=1; }; \
	grep -h '^FAIL' $(POWER_UNITS_DIR)/bad/activity.log $(POWER_UNITS_DIR)/bad/srams.log; \
	grep -q '^FAIL no activity file' $(POWER_UNITS_DIR)/bad/activity.log || { echo "ERROR: the power check missed the activity"; status=1; }; \
	grep -q '^FAIL group SRAMs is empty' $(POWER_UNITS_DIR)/bad/srams.log || { echo "ERROR: the power check missed the empty group"; status=1; }; \
	[ $$status -eq 0 ] && echo "the power check rejected the missing activity and the empty group, as it should"; \
	exit $$status

register-census:
	@mkdir -p $(CENSUS_DIR)
	@status=0; python3 flow/register_census.py $(NETLIST) --list --held $(CENSUS_DIR)/held.tsv \
		$(if $(CENSUS_POWER),--power $(CENSUS_POWER)) > $(CENSUS_DIR)/census.txt || status=1; \
	awk '/^Held registers/ {skip = 1} /^(FAIL|REGISTER CENSUS)/ {skip = 0} !skip' $(CENSUS_DIR)/census.txt; \
	echo "held registers by base name: $(CENSUS_DIR)/census.txt"; \
	exit $$status

# One netlist has no register, the other a cell connected by position.
register-census-bad:
	@mkdir -p $(CENSUS_DIR)/bad
	@status=0; for case in no_registers unparsed; do \
		if python3 flow/register_census.py tests/cases/census_$$case.v > $(CENSUS_DIR)/bad/$$case.log; then \
			echo "ERROR: the census passed tests/cases/census_$$case.v"; status=1; fi; \
		grep '^FAIL' $(CENSUS_DIR)/bad/$$case.log; \
	done; \
	grep -q '^FAIL no registers in' $(CENSUS_DIR)/bad/no_registers.log || { echo "ERROR: the census missed the empty netlist"; status=1; }; \
	grep -q '^FAIL .*census_unparsed.v:[0-9]*: unparsed' $(CENSUS_DIR)/bad/unparsed.log || { echo "ERROR: the census missed the unparsed line"; status=1; }; \
	[ $$status -eq 0 ] && echo "the census rejected the netlist without registers and the unparsed line, as it should"; \
	exit $$status

power-causes:
	@status=0; python3 flow/power_causes.py --signoff $(SIGNOFF_DIR) --power $(POWER_UNITS_DIR)/instances.tsv \
		--held $(CENSUS_DIR)/held.tsv --liberty $(POWER_UNITS_DIR)/liberty --netlist $(NETLIST) \
		> $(POWER_UNITS_DIR)/causes.txt || status=1; \
	cat $(POWER_UNITS_DIR)/causes.txt; exit $$status

# RESET REACH
# The assertion of each reset, timed through its synchronizers' clear arcs and the reset
# tree to every flop's reset pin, in func mode at every corner, on the layout, Liberty and
# parasitics of a sign-off run (SIGNOFF_DIR), copied first. The interface bounds it at 5 ns.
.PHONY: reset-reach reset-reach-bad
RESET_REACH_DIR := $(BUILD)/reset_reach
RESET_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
RESET_BOUND ?= 5.0
RESET_REACH := BUILD=$(BUILD) openroad -no_splash -no_init -threads 1 -exit flow/reset_reach.tcl

# Passes when every corner gave its result line and each lies within the bound.
reset_judge = awk -v corners='$(RESET_CORNERS)' -v bound=$(2) ' \
	/^FAIL/ { print; failed = 1 } \
	/^REACH / { if (NF != 6 || $$4 !~ /^[0-9]+\.[0-9]+$$/) { print "FAIL unparsed result: " $$0; failed = 1; next } \
		seen[$$2] = 1; if ($$4 > worst) { worst = $$4; line = $$0 } } \
	END { count = split(corners, list, " "); \
		for (i = 1; i <= count; i++) if (!(list[i] in seen)) { print "FAIL " list[i] ": no result"; failed = 1 } \
		if (line != "") { split(line, field, " "); \
			printf "worst assertion arrival %.3f ns at %s (%s, %s), margin %+.3f ns against %.3f ns\n", \
				worst, field[6], field[3], field[2], bound - worst, bound; \
			if (worst > bound) { print "FAIL the assertion misses the bound"; failed = 1 } } \
		print failed ? "RESET REACH FAILED" : "RESET REACH PASSED"; exit failed }' $(1)

# The sign-off timing script of each corner names the Liberty files that it read, under
# the folder where that run was made.
reset-reach:
	@rm -rf $(RESET_REACH_DIR)/input.new $(RESET_REACH_DIR)/*.rpt
	@mkdir -p $(RESET_REACH_DIR)/input.new
	@for corner in $(RESET_CORNERS); do \
		timing=$(SIGNOFF_DIR)/timing/func/$$corner/sta.tcl; \
		[ -f $$timing ] || { echo "FAIL no sign-off timing script $$timing"; exit 1; }; \
		run=$$(sed -n 's#^set ::so::odb "\(.*\)/layout/final.odb"$$#\1#p' $$timing); \
		libraries=$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $$timing | tr -d '"'); \
		[ -n "$$run" ] && [ -n "$$libraries" ] || { echo "FAIL no layout or Liberty list in $$timing"; exit 1; }; \
		mkdir -p $(RESET_REACH_DIR)/input.new/$$corner; \
		cp $(SIGNOFF_DIR)/parasitics/$$corner.spef $(RESET_REACH_DIR)/input.new/$$corner/ || exit 1; \
		for library in $$libraries; do \
			cp $$(echo $$library | sed "s#^$$run/#$(SIGNOFF_DIR)/#") $(RESET_REACH_DIR)/input.new/$$corner/ || exit 1; \
		done; \
	done
	cp $(SIGNOFF_DIR)/layout/final.odb $(SIGNOFF_DIR)/report.json $(RESET_REACH_DIR)/input.new/
	@rm -rf $(RESET_REACH_DIR)/input && mv $(RESET_REACH_DIR)/input.new $(RESET_REACH_DIR)/input
	@echo $(RESET_CORNERS) | tr ' ' '\n' | xargs -P $(THREADS) -I {} sh -c \
		'RESET_REACH_CORNER={} RESET_BOUND=$(RESET_BOUND) $(RESET_REACH) > $(RESET_REACH_DIR)/{}.log 2>&1 \
		|| { grep -E "^(FAIL|Error)" $(RESET_REACH_DIR)/{}.log || tail -5 $(RESET_REACH_DIR)/{}.log; }'
	@reports=$$(for corner in $(RESET_CORNERS); do [ ! -f $(RESET_REACH_DIR)/$$corner.rpt ] || echo $(RESET_REACH_DIR)/$$corner.rpt; done); \
	[ -z "$$reports" ] || cat $$reports | grep -v '^FAIL'; \
	$(call reset_judge,$$reports /dev/null,$(RESET_BOUND))

# On the copied inputs, each beside the other corners' results of the last run: the slow
# corner against a bound of 4.0 ns, the slow corner from a port that reaches no reset pin,
# and the slow result with its arrival lost. Each must fail for its own reason.
reset-reach-bad:
	@[ -f $(RESET_REACH_DIR)/input/final.odb ] || { echo "FAIL no copied inputs in $(RESET_REACH_DIR)/input (make reset-reach copies them)"; exit 1; }
	@rm -rf $(RESET_REACH_DIR)/bad
	@mkdir -p $(RESET_REACH_DIR)/bad/bound $(RESET_REACH_DIR)/bad/port $(RESET_REACH_DIR)/bad/unparsed
	@status=0; \
	RESET_REACH_CORNER=slow_1p08V_125C RESET_BOUND=4.0 RESET_REACH_DIR=$(RESET_REACH_DIR)/bad/bound \
		$(RESET_REACH) > $(RESET_REACH_DIR)/bad/bound/session.log 2>&1 \
		&& { echo "ERROR: the reset reach passed the bound of 4.0 ns"; status=1; }; \
	RESET_REACH_CORNER=slow_1p08V_125C RESET_PORTS=s_axis_tvalid RESET_REACH_DIR=$(RESET_REACH_DIR)/bad/port \
		$(RESET_REACH) > $(RESET_REACH_DIR)/bad/port/session.log 2>&1 \
		&& { echo "ERROR: the reset reach passed a port without a path"; status=1; }; \
	for case in bound port unparsed; do \
		cp $(RESET_REACH_DIR)/typ_1p20V_25C.rpt $(RESET_REACH_DIR)/fast_1p32V_m40C.rpt $(RESET_REACH_DIR)/bad/$$case/ || status=1; \
	done; \
	sed 's/^\(REACH [^ ]* [^ ]*\) [^ ]*/\1 n\/a/' $(RESET_REACH_DIR)/slow_1p08V_125C.rpt > $(RESET_REACH_DIR)/bad/unparsed/slow_1p08V_125C.rpt; \
	for case in bound port unparsed; do \
		$(call reset_judge,$(RESET_REACH_DIR)/bad/$$case/*.rpt,$$([ $$case = bound ] && echo 4.0 || echo 5.0)) \
			> $(RESET_REACH_DIR)/bad/$$case/judge.log && { echo "ERROR: the judge passed the $$case case"; status=1; }; \
		grep '^FAIL' $(RESET_REACH_DIR)/bad/$$case/judge.log; \
	done; \
	grep -q '^FAIL slow_1p08V_125C: the assertion of rst_n reaches .* over the bound of 4.000 ns' $(RESET_REACH_DIR)/bad/bound/judge.log \
		|| { echo "ERROR: the reset reach missed the bound"; status=1; }; \
	grep -q '^FAIL slow_1p08V_125C: no assertion path from s_axis_tvalid' $(RESET_REACH_DIR)/bad/port/judge.log \
		|| { echo "ERROR: the reset reach missed the port without a path"; status=1; }; \
	grep -q '^FAIL unparsed result: REACH slow_1p08V_125C rst_n n/a' $(RESET_REACH_DIR)/bad/unparsed/judge.log \
		|| { echo "ERROR: the judge missed the unparsed result"; status=1; }; \
	[ $$status -eq 0 ] && echo "the reset reach rejected the smaller bound, the port without a path and the lost arrival, as it should"; \
	exit $$status

# SRAM POWER FROM COUNTED ACCESSES
# The typical Liberty's energies on each SRAM's counted accesses and pin transitions, beside
# sign-off's figure for it (SIGNOFF_DIR, a sign-off run of the same layout). The additions
# in signoff/macro_power.toml are written by sram-power-toml, and sram-power-check holds them
# to a recount within 0.1 mW. The bad copy raises the first addition by 0.2 mW.
.PHONY: sram-power sram-power-toml sram-power-check sram-power-check-bad
SRAM_LIBERTY := $(foreach kind,256x32 256x48 256x64 64x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(kind)_c2_bm_bist_typ_1p20V_25C.lib)
SRAM_POWER = python3 flow/sram_power.py --signoff $(SIGNOFF_DIR) --liberty $(SRAM_LIBERTY) \
	--period-ns $(SIM_PERIOD_NS) --counts $(SRAM_POWER_DIR)/workload.log --table $(SRAM_POWER_DIR)/sram_power.tsv
MACRO_POWER := signoff/macro_power.toml
SRAM_POWER_LABEL ?=

sram-power: sram-count
	$(SRAM_POWER)

sram-power-toml: sram-count
	$(SRAM_POWER) --write $(MACRO_POWER) --label "$(SRAM_POWER_LABEL)"

sram-power-check: sram-count
	$(SRAM_POWER) --check $(MACRO_POWER)

sram-power-check-bad:
	@mkdir -p $(SRAM_POWER_DIR)/bad
	awk '/^macro_mw\./ && !done { $$3 = sprintf("%.4f", $$3 + 0.2); done = 1 } { print }' $(MACRO_POWER) > $(SRAM_POWER_DIR)/bad/macro_power.toml
	@cmp -s $(MACRO_POWER) $(SRAM_POWER_DIR)/bad/macro_power.toml && { echo "ERROR: no addition to raise in $(MACRO_POWER)"; exit 1; }; \
	if $(SRAM_POWER) --check $(SRAM_POWER_DIR)/bad/macro_power.toml > $(SRAM_POWER_DIR)/bad/check.log; then \
		echo "ERROR: the SRAM power check passed the raised addition"; exit 1; fi; \
	grep '^FAIL' $(SRAM_POWER_DIR)/bad/check.log; \
	grep -q '^FAIL macro .*difference +0.2' $(SRAM_POWER_DIR)/bad/check.log || { echo "ERROR: the SRAM power check failed for another reason"; exit 1; }; \
	echo "the SRAM power check rejected the raised addition, as it should"

# The bad extractions raise every net 10%, or the clock nets alone 5%; the bad summaries
# lose 200 ps of setup in func mode and lack shift mode's.
.PHONY: fill-limits-bad
fill-limits-bad:
	python3 tests/cases/fill_caps_bad.py $(FILL_DIR)/unfilled.spef $(ECO_DIR)/bdet.def $(FILL_DIR)/bad_limits
	@log=$(FILL_DIR)/bad_limits/check.log; \
	if python3 flow/fill_compare.py caps $(FILL_DIR)/unfilled.spef $(FILL_DIR)/bad_limits/total.spef --def $(ECO_DIR)/bdet.def > $$log; then \
		echo "ERROR: the capacitance check passed every net 10% up"; exit 1; fi; \
	grep -q '^FAIL total capacitance' $$log || { echo "ERROR: the capacitance check missed the total"; exit 1; }; \
	if python3 flow/fill_compare.py caps $(FILL_DIR)/unfilled.spef $(FILL_DIR)/bad_limits/clock.spef --def $(ECO_DIR)/bdet.def > $$log; then \
		echo "ERROR: the capacitance check passed the clock nets 5% up"; exit 1; fi; \
	grep -q "^FAIL clock nets' capacitance" $$log || { echo "ERROR: the capacitance check missed the clock nets"; exit 1; }; \
	grep -q '^FAIL total' $$log && { echo "ERROR: the capacitance check failed the total of the clock case"; exit 1; }; \
	python3 tests/cases/fill_loss_bad.py $(FILL_DIR)/bad_limits $(wildcard $(FILL_DIR)/timing/*/summary.txt); \
	if python3 flow/fill_compare.py setup-loss $(FILL_DIR)/bad_limits/*.txt > $$log; then \
		echo "ERROR: the setup loss check passed the bad summaries"; exit 1; fi; \
	grep '^FAIL' $$log; \
	grep -q '^FAIL func slow_1p08V_125C: the fill takes' $$log || { echo "ERROR: the setup loss check missed the func loss"; exit 1; }; \
	grep -q '^FAIL shift slow_1p08V_125C: no setup figure' $$log || { echo "ERROR: the setup loss check missed the lost figure"; exit 1; }; \
	echo "the capacitance and setup loss checks rejected the bad inputs, as they should"

# PARASITICS OF THE VIEWS
# After a sign-off run and the fill timing, every net of the views' unfilled SPEF must have
# sign-off's total resistance and capacitance within 1% at each corner, and every net of
# the views' grounded-fill SPEF those of the fill timing's grounded extraction. Each
# clock's mean arrival without fill in the views must lie within 20 ps of sign-off's.
.PHONY: check-parasitics check-parasitics-bad
PARASITICS_CHECKS := check-parasitics check-parasitics-bad
SIGNOFF_DIR := $(BUILD)/signoff/bdet
PARASITICS_COMPARE := python3 flow/compare_parasitics.py --views $(VIEWS_DIR) --signoff $(SIGNOFF_DIR) --grounded $(FILL_DIR)

check-parasitics: $(VIEWS_DIR)/bdet.lef
	$(PARASITICS_COMPARE) | tee $(VIEWS_DIR)/work/check_parasitics.log | grep -v '^FAIL'; \
		grep '^FAIL' $(VIEWS_DIR)/work/check_parasitics.log | head -20; \
		grep -q '^PARASITICS CHECK PASSED' $(VIEWS_DIR)/work/check_parasitics.log

# Each bad SPEF, unfilled and grounded, has the resistors of clk cut to a quarter and 2%
# more capacitance on the first clock tree net, and the check must name both nets in both.
check-parasitics-bad: $(VIEWS_DIR)/bdet.lef
	python3 tests/cases/spef_bad.py $(VIEWS_DIR)/bdet_slow.spef $(VIEWS_DIR)/work/spef_bad.spef
	python3 tests/cases/spef_bad.py $(VIEWS_DIR)/bdet_slow_fill.spef $(VIEWS_DIR)/work/spef_fill_bad.spef
	@log=$(VIEWS_DIR)/work/check_parasitics_bad.log; \
	if $(PARASITICS_COMPARE) --corners slow --no-arrival --spef slow=$(VIEWS_DIR)/work/spef_bad.spef \
		--spef slow_fill=$(VIEWS_DIR)/work/spef_fill_bad.spef > $$log; then \
		echo "ERROR: the parasitics check passed the bad SPEF"; exit 1; fi; \
	grep '^FAIL' $$log; \
	for layout in slow 'slow fill'; do \
		grep -q "^FAIL $$layout: net clk total R" $$log || { echo "ERROR: the parasitics check missed clk ($$layout)"; exit 1; }; \
		grep -q "^FAIL $$layout: net clknet_[^ ]* total C" $$log \
			|| { echo "ERROR: the parasitics check missed the clock tree net ($$layout)"; exit 1; }; \
	done; \
	echo "the parasitics check rejected the bad SPEF files, as it should"

# REGISTER-TO-REGISTER PATHS BY UNIT
# The worst internal setup path at slow and hold path at fast of each unit, timed on the
# layout, constraints and parasitics of a sign-off run (SIGNOFF_DIR).
.PHONY: unit-paths
unit-paths:
	BUILD=$(BUILD) THREADS=$(THREADS) SIGNOFF_DIR=$(SIGNOFF_DIR) sh flow/unit_paths.sh

# HAND-OFF
# The views of the signed-off layout, checked against the specification and timed at the
# boundary as the chip's timer sees them. Each check must also reject its bad input.
.PHONY: handoff copy-views check-abstract check-abstract-bad check-boundary check-boundary-bad
HANDOFF_CHECKS := check-abstract check-abstract-bad check-boundary check-boundary-bad trial
OPENROAD_CHECK := BUILD=$(BUILD) openroad -threads $(THREADS) -exit -no_splash

handoff: views
	@status=0; \
	for check in $(HANDOFF_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# The committed views are copies of the built ones, which sign-off compares.
COMMITTED_VIEWS := bdet.lef $(foreach corner,$(VIEW_CORNERS),bdet_$(corner).lib bdet_shift_$(corner).lib)

copy-views: $(VIEWS_DIR)/bdet.lef
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/

check-abstract: $(VIEWS_DIR)/bdet.lef
	$(OPENROAD_CHECK) -log $(VIEWS_DIR)/work/check_abstract.log flow/check_abstract.tcl > /dev/null \
		|| { grep -E '^(FAIL|Error)' $(VIEWS_DIR)/work/check_abstract.log; exit 1; }
	@sed -n '/^abstract /,$$p' $(VIEWS_DIR)/work/check_abstract.log

# The bad abstract has a sample pin on the east edge, a VDD shape on Metal5, an obstruction
# on TopMetal2, no scan_out[7] and clk declared USE SIGNAL, and the check must name each.
check-abstract-bad: $(VIEWS_DIR)/bdet.lef
	tclsh tests/cases/abstract_bad.tcl $(VIEWS_DIR)/bdet.lef $(VIEWS_DIR)/work/abstract_bad.lef
	@log=$(VIEWS_DIR)/work/check_abstract_bad.log; \
	if ABSTRACT=$(VIEWS_DIR)/work/abstract_bad.lef ABSTRACT_REPORT=$(VIEWS_DIR)/work/abstract_bad.rpt \
		$(OPENROAD_CHECK) -log $$log flow/check_abstract.tcl > /dev/null; then \
		echo "ERROR: the abstract check passed the bad abstract"; exit 1; fi; \
	grep '^FAIL' $$log; \
	for fault in 'pin s_axis_tvalid lies on the east edge' 'supply pin VDD has a shape on Metal5' \
		'obstructions on TopMetal2' 'scan_out\[7\] is a port of the netlist but no pin' \
		'clock pin clk is not USE CLOCK'; do \
		grep -q "^FAIL .*$$fault" $$log || { echo "ERROR: the abstract check missed: $$fault"; exit 1; }; \
	done; \
	echo "the abstract check rejected the bad abstract, as it should"

check-boundary: $(VIEWS_DIR)/bdet.lef
	@status=0; \
	for mode in func shift; do for corner in $(VIEW_CORNERS); do \
		log=$(VIEWS_DIR)/work/check_boundary_$${mode}_$$corner.log; \
		BUILD=$(BUILD) BOUNDARY_MODE=$$mode BOUNDARY_CORNER=$$corner sta -no_splash -exit flow/check_boundary.tcl \
			> $$log 2>&1 || status=1; \
		grep -E '^(FAIL|Error|BOUNDARY)' $$log || status=1; \
	done; done; \
	exit $$status

# The bad slow view gives m_axis_tvalid 4 ns more clock-to-output delay.
check-boundary-bad: $(VIEWS_DIR)/bdet.lef
	tclsh tests/cases/boundary_bad.tcl $(VIEWS_DIR)/bdet_slow.lib $(VIEWS_DIR)/work/boundary_bad.lib
	@log=$(VIEWS_DIR)/work/check_boundary_bad.log; \
	if BUILD=$(BUILD) BOUNDARY_CORNER=slow BOUNDARY_LIBERTY=$(VIEWS_DIR)/work/boundary_bad.lib \
		BOUNDARY_REPORT=$(VIEWS_DIR)/work/boundary_bad.rpt sta -no_splash -exit flow/check_boundary.tcl > $$log 2>&1; then \
		echo "ERROR: the boundary check passed the bad view"; exit 1; fi; \
	grep '^FAIL' $$log; \
	grep -q '^FAIL m_axis_tvalid misses setup' $$log || { echo "ERROR: the boundary check missed m_axis_tvalid"; exit 1; }; \
	echo "the boundary check rejected the bad view, as it should"

# TIMING MODEL ARCS
# Each corner's functional model is written again from the hand-off netlist with the
# unfilled extraction, the grounded-fill one and the pair, in a session each. Each session
# also writes its driver pins' slews, and the pair's session its port paths. The pair's
# model must equal the delivered one, and every arc of it must follow the single models as
# flow/arc_compare.py states. The layout is then timed at a few ports with the SPEF pair
# and the stand-alone constraints, beside the delivered model's arcs. The views must
# already be built: this target reads them and never rebuilds them.
.PHONY: arc-models arc-compare arc-compare-bad
ARC_DIR := $(BUILD)/arc
ARC_CORNERS ?= slow fast
ARC_OUTPUTS := m_axis_tvalid s_axis_tready s_axil_rdata[0] bist_dout[62]
ARC_INPUTS := m_axis_tready s_axis_tvalid s_axil_wdata[0] bist_bm[29]
ARC_VIEWS := $(VIEWS_DIR)/bdet.v $(foreach corner,$(ARC_CORNERS),$(addprefix $(VIEWS_DIR)/,bdet_$(corner).lib \
	bdet_$(corner).spef bdet_$(corner)_fill.spef bdet_func_$(corner).sdc))
ARC_COMPARE := python3 flow/arc_compare.py --models $(ARC_DIR)

arc-models:
	@for file in $(ARC_VIEWS); do test -s $$file || { echo "FAIL missing view $$file (make views writes it)"; exit 1; }; done
	@mkdir -p $(ARC_DIR)
	@for corner in $(ARC_CORNERS); do for parasitics in unfilled grounded pair; do \
		rm -f $(ARC_DIR)/bdet_$${corner}_$$parasitics.lib $(ARC_DIR)/slews_$${corner}_$$parasitics.txt \
			$(ARC_DIR)/paths_$$corner.txt; \
		log=$(ARC_DIR)/model_$${corner}_$$parasitics.log; \
		ARC_CORNER=$$corner ARC_PARASITICS=$$parasitics ARC_DIR=$(ARC_DIR) $(BACKEND_PNR) -log $$log flow/arc_model.tcl \
			> /dev/null || { tail -30 $$log; exit 1; }; \
	done; done

arc-compare: arc-models
	@status=0; \
	$(ARC_COMPARE) --corners $(ARC_CORNERS) --delivered $(VIEWS_DIR) > $(ARC_DIR)/arc_compare.log || status=1; \
	cat $(ARC_DIR)/arc_compare.log; \
	for corner in $(ARC_CORNERS); do \
		log=$(ARC_DIR)/ports_$$corner.log; \
		ARC_CORNER=$$corner ARC_DIR=$(ARC_DIR) ARC_OUTPUTS='$(ARC_OUTPUTS)' ARC_INPUTS='$(ARC_INPUTS)' \
			$(BACKEND_PNR) -log $$log flow/arc_ports.tcl > /dev/null || { tail -30 $$log; status=1; continue; }; \
		echo "Ports at $$corner, the layout with the SPEF pair against the delivered model"; \
		python3 flow/arc_ports.py --report $(ARC_DIR)/ports_$$corner.rpt --model $(VIEWS_DIR)/bdet_$$corner.lib \
			--sdc $(VIEWS_DIR)/bdet_func_$$corner.sdc --outputs $(ARC_OUTPUTS) --inputs $(ARC_INPUTS) \
			| tee $(ARC_DIR)/ports_$$corner.txt; \
		grep -q '^PORT TIMING REPORTED' $(ARC_DIR)/ports_$$corner.txt || status=1; \
	done; \
	exit $$status

# At slow: the pair's model with one setup value 1 ps under the larger single model and
# one hold arc removed, the pair's model with two clock-to-output values moved beyond their
# single models on the safe side, by more than the slews on their paths explain, the
# grounded model given as the pair's, no pair model, and an unfilled model cut in the
# middle; and a port that the port report lacks. The check must name each fault.
arc-compare-bad: arc-models
	python3 tests/cases/arc_bad.py $(ARC_DIR)/bdet_slow_pair.lib $(ARC_DIR)/bdet_slow_unfilled.lib \
		$(ARC_DIR)/bdet_slow_grounded.lib $(ARC_DIR)/bad
	@status=0; \
	for case in lowered:slow_pair=$(ARC_DIR)/bad/lowered.lib widened:slow_pair=$(ARC_DIR)/bad/widened.lib \
		grounded:slow_pair=$(ARC_DIR)/bdet_slow_grounded.lib absent:slow_pair=$(ARC_DIR)/bad/absent.lib \
		truncated:slow_unfilled=$(ARC_DIR)/bad/truncated.lib; do \
		name=$${case%%:*}; log=$(ARC_DIR)/bad/$$name.log; \
		if $(ARC_COMPARE) --corners slow --model $${case#*:} > $$log; then \
			echo "ERROR: the arc check passed the $$name model"; status=1; fi; \
		grep '^FAIL' $$log | grep -v ' point [0-9]' | head -6; \
	done; \
	grep -q '^FAIL slow: m_axis_tready from clk setup_rising rise_constraint point 0 .* under the larger' $(ARC_DIR)/bad/lowered.log \
		|| { echo "ERROR: the arc check missed the lowered setup value"; status=1; }; \
	grep -q '^FAIL slow: s_axis_tvalid from clk hold_rising .* missing in the pair model' $(ARC_DIR)/bad/lowered.log \
		|| { echo "ERROR: the arc check missed the removed hold arc"; status=1; }; \
	grep -q '^FAIL slow: bist_dout\[45\] from clk rising_edge early cell_fall point 0 .* explain [0-9.]* ps$$' \
		$(ARC_DIR)/bad/widened.log || { echo "ERROR: the arc check missed the widened early arc"; status=1; }; \
	grep -q '^FAIL slow: m_axis_tvalid from clk rising_edge late cell_rise point 0 .* explain [0-9.]* ps$$' \
		$(ARC_DIR)/bad/widened.log || { echo "ERROR: the arc check missed the widened late arc"; status=1; }; \
	grep -q '^FAIL slow: setup_rising breaks its rule' $(ARC_DIR)/bad/grounded.log \
		|| { echo "ERROR: the arc check missed the grounded model's setup"; status=1; }; \
	grep -q '^FAIL slow: no pair model' $(ARC_DIR)/bad/absent.log || { echo "ERROR: the arc check missed the absent model"; status=1; }; \
	grep -q '^FAIL slow: .*truncated.lib:[0-9]*: ' $(ARC_DIR)/bad/truncated.log || { echo "ERROR: the arc check missed the cut model"; status=1; }; \
	log=$(ARC_DIR)/bad/ports.log; \
	if python3 flow/arc_ports.py --report $(ARC_DIR)/ports_slow.rpt --model $(VIEWS_DIR)/bdet_slow.lib \
		--sdc $(VIEWS_DIR)/bdet_func_slow.sdc --outputs m_axis_tvalid scan_out[0] --inputs m_axis_tready > $$log; then \
		echo "ERROR: the port timing passed a port without a report"; status=1; fi; \
	grep '^FAIL' $$log; \
	grep -q '^FAIL no report of scan_out\[0\] output' $$log || { echo "ERROR: the port timing missed scan_out[0]"; status=1; }; \
	[ $$status -eq 0 ] && echo "the arc check rejected every bad model and the port timing the missing port, as they should"; \
	exit $$status

# FLOW RC AGAINST SIGN-OFF
# The routed stages' worst setup at slow, worst hold at fast and each clock's mean arrival
# must lie within 50 ps of sign-off's timing of the same stage's layout. The ECO stage's
# layout is the one that sign-off judges (SIGNOFF_DIR). The route and final stages' DEFs
# are timed by sign-off's timing checks alone, each from a copy of the configuration that
# names that DEF and into a folder of its own. rc-settings fits the flow's RC settings to
# a sign-off run.
.PHONY: rc-settings rc-compare rc-compare-bad
RC_COMPARE_DIR := $(BUILD)/rc_compare
RC_STAGES := route final
RC_COMPARE = python3 flow/rc_compare.py $(foreach stage,$(RC_STAGES),--stage $(stage)=$(RC_COMPARE_DIR)/$(stage)) \
	--stage eco=$(SIGNOFF_DIR)

rc-settings:
	python3 flow/derive_rc.py --def $(ECO_DIR)/bdet.def --signoff $(SIGNOFF_DIR) \
		--tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --output flow/rc.tcl

rc-compare:
	@mkdir -p $(RC_COMPARE_DIR)
	@for stage in $(RC_STAGES); do \
		mkdir -p $(RC_COMPARE_DIR)/config/$$stage; \
		sed 's#^def = "$(ECO_DIR)/bdet.def"$$#def = "$(BUILD)/'$$stage'/bdet.def"#' signoff/bdet.toml > $(RC_COMPARE_DIR)/config/$$stage/bdet.toml; \
		grep -q "^def = \"$(BUILD)/$$stage/bdet.def\"$$" $(RC_COMPARE_DIR)/config/$$stage/bdet.toml \
			|| { echo "FAIL no DEF line of $(ECO_DIR) to replace in signoff/bdet.toml"; exit 1; }; \
		echo "signoff run $(RC_COMPARE_DIR)/config/$$stage/bdet.toml --only timing --out $(RC_COMPARE_DIR)/$$stage"; \
		signoff run $(RC_COMPARE_DIR)/config/$$stage/bdet.toml --only timing --out $(RC_COMPARE_DIR)/$$stage -j $(THREADS) \
			> $(RC_COMPARE_DIR)/config/$$stage/signoff.log 2>&1; \
		grep -E '^(PASS|FAIL|ERROR|figures|SIGNOFF)' $(RC_COMPARE_DIR)/config/$$stage/signoff.log; \
	done
	$(RC_COMPARE) --build $(BUILD) > $(RC_COMPARE_DIR)/rc_compare.log; \
		cat $(RC_COMPARE_DIR)/rc_compare.log; grep -q '^RC CHECK PASSED' $(RC_COMPARE_DIR)/rc_compare.log

# The bad reports have the slow setup 92 ps lower and clk 60 ps earlier at slow, and the
# check must name both. The true reports with the ECO layout's sign-off run as the route
# stage's must fail on the layout.
rc-compare-bad:
	@mkdir -p $(RC_COMPARE_DIR)
	python3 tests/cases/rc_reports_bad.py $(BUILD) $(RC_COMPARE_DIR)/bad
	@log=$(RC_COMPARE_DIR)/rc_compare_bad.log; \
	if $(RC_COMPARE) --build $(RC_COMPARE_DIR)/bad > $$log; then \
		echo "ERROR: the RC check passed the bad reports"; exit 1; fi; \
	grep '^FAIL' $$log; \
	grep -q '^FAIL route: setup slow differs' $$log || { echo "ERROR: the RC check missed the route stage's setup"; exit 1; }; \
	grep -q '^FAIL eco: clk slow arrival differs' $$log || { echo "ERROR: the RC check missed the ECO stage's clk arrival"; exit 1; }; \
	log=$(RC_COMPARE_DIR)/rc_compare_bad_layout.log; \
	if python3 flow/rc_compare.py --build $(BUILD) --stage route=$(SIGNOFF_DIR) > $$log; then \
		echo "ERROR: the RC check passed the route stage against the ECO layout's sign-off run"; exit 1; fi; \
	grep '^FAIL' $$log; \
	grep -q '^FAIL route: sign-off run .* timed another layout' $$log || { echo "ERROR: the RC check missed the other layout"; exit 1; }; \
	echo "the RC check rejected the bad reports and the other layout, as it should"

# TRIAL CHANGE
# The metal ECO stage is proven on a trial change that stays outside rtl/: a sticky
# FIFO_FULL bit, read as STATUS at 0x38, kept as a patch. trial-rtl applies it to a copy of
# rtl/ and fails unless every hunk applies as written, without offset or fuzz.
# trial-bench runs every run of the design's bench on that copy, and trial-status the
# directed STATUS test. The status test must fail on the unpatched rtl/, where 0x38 reads 0.
ECO_RTL_PATCH ?= tests/trial/fifo_full_seen.patch
TRIAL_PATCH := $(ECO_RTL_PATCH)
TRIAL_RTL_DIR := $(METAL_ECO_DIR)/rtl
TRIAL_SIM_DIR := $(METAL_ECO_DIR)/sim
TRIAL_STATUS_TB := tests/trial/status_tb.sv

.PHONY: trial-rtl trial-bench trial-status trial-status-broken

trial-rtl:
	rm -rf $(TRIAL_RTL_DIR)
	@mkdir -p $(METAL_ECO_DIR)
	cp -r rtl $(TRIAL_RTL_DIR)
	@status=0; \
	(cd $(TRIAL_RTL_DIR) && patch -p2 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
		< $(abspath $(TRIAL_PATCH))) > $(METAL_ECO_DIR)/patch.log 2>&1 || status=1; \
	cat $(METAL_ECO_DIR)/patch.log; \
	if [ $$status -ne 0 ] || ! grep -q '^patching file ' $(METAL_ECO_DIR)/patch.log \
		|| grep -qv '^patching file ' $(METAL_ECO_DIR)/patch.log; then \
		rm -rf $(TRIAL_RTL_DIR); echo "ERROR: $(TRIAL_PATCH) does not apply cleanly to rtl/"; exit 1; fi

# The file list is the bench's, with the patched copy in place of rtl/.
trial-bench: trial-rtl
	@mkdir -p $(TRIAL_SIM_DIR)
	sed 's#^-y rtl$$#-y $(TRIAL_RTL_DIR)#' $(SIM_FILES) > $(TRIAL_SIM_DIR)/bench.f
	@grep -qx -- '-y $(TRIAL_RTL_DIR)' $(TRIAL_SIM_DIR)/bench.f || { echo "ERROR: no -y rtl line in $(SIM_FILES)"; exit 1; }
	$(call trial_verilator_build,$(TRIAL_SIM_DIR)/bench.f,bdet_tb,$(TRIAL_SIM_DIR))
	@rm -f $(TRIAL_SIM_DIR)/*.log $(TRIAL_SIM_DIR)/*.exit
	@printf '%s\n' $(SIM_RUNS) | xargs -P $(THREADS) -I RUN sh -c '$(call trial_verilator_model,bdet_tb,$(TRIAL_SIM_DIR)) \
		+test=RUN +period_ns=$(SIM_PERIOD_NS) > $(TRIAL_SIM_DIR)/RUN.log 2>&1; echo $$? > $(TRIAL_SIM_DIR)/RUN.exit'
	@failed=""; \
	for run in $(SIM_RUNS); do \
		log=$(TRIAL_SIM_DIR)/$$run.log; \
		if [ "$$(cat $(TRIAL_SIM_DIR)/$$run.exit)" = 0 ] && $(call trial_last_line,$$log) | grep -qx 'BENCH PASS'; then \
		echo "trial $$run: pass"; else echo "trial $$run: FAIL"; grep '^BENCH FAIL' $$log | head -4; failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# $(1) is the RTL folder and $(2) the work folder.
define trial_status
	rm -rf $(2)
	@mkdir -p $(2)
	sed -e 's#^-y rtl$$#-y $(1)#' -e '/bdet_model\|bdet_tb\.sv\|incdir/d' $(SIM_FILES) > $(2)/status.f
	echo $(TRIAL_STATUS_TB) >> $(2)/status.f
	@grep -qx -- '-y $(1)' $(2)/status.f || { echo "ERROR: no -y rtl line in $(SIM_FILES)"; exit 1; }
	$(call trial_simulate,$(2)/status.f,status_tb,$(2))
endef

trial-status: trial-rtl
	$(call trial_status,$(TRIAL_RTL_DIR),$(METAL_ECO_DIR)/status)
	@status=0; \
	for simulator in $(TRIAL_SIMULATORS); do \
		log=$(METAL_ECO_DIR)/status/$$simulator/run.log; \
		grep -E '^(PASS|FAIL|STATUS)' $$log | sed "s/^/$$simulator: /"; \
		if [ "$$(cat $(METAL_ECO_DIR)/status/$$simulator/exit)" != 0 ] || ! grep -qx 'PASS: status register' $$log \
			|| grep -q '^FAIL' $$log; then echo "ERROR: the status test failed in $$simulator"; status=1; fi; \
	done; \
	exit $$status

# The unpatched rtl/ reads 0 at 0x38, and the test must fail where the FIFO is full.
trial-status-broken:
	$(call trial_status,rtl,$(METAL_ECO_DIR)/status_broken)
	@status=0; \
	for simulator in $(TRIAL_SIMULATORS); do \
		log=$(METAL_ECO_DIR)/status_broken/$$simulator/run.log; \
		grep '^FAIL' $$log | head -4 | sed "s/^/$$simulator: /"; \
		if [ "$$(cat $(METAL_ECO_DIR)/status_broken/$$simulator/exit)" != 0 ] && grep -q '^FAIL: status register' $$log \
			&& grep -q '^FAIL: STATUS with the FIFO full: register 38 reads 00000000, expected 00000001' $$log; then \
		echo "$$simulator: the status test failed on the unpatched RTL, as it should"; \
		else echo "ERROR: $$simulator: the status test did not fail on the unpatched STATUS bit"; status=1; fi; \
	done; \
	exit $$status

# METAL ECO STAGE
# A metal-only ECO of the released layout for the RTL change ECO_RTL_PATCH, in a build
# tree of its own (METAL_ECO_DIR). The released GDS must equal the committed digest of its
# base layers first. The patch is derived, mapped onto the spare types, checked and
# assigned to spares (tools/metal_eco.mk); the layout session reconnects the spares and
# routes the touched nets; the fill of Metal1 to Metal5 is drawn again, with the touched
# nets at the clock nets' gaps, and the rest of the fill is copied from the release; and
# every layer but Metal1 to Metal5 and their vias must equal the release's.
.PHONY: metal-eco metal-eco-signoff base-digest base-digest-check base-digest-check-bad base-compare-bad
METAL_ECO_LAYOUT := $(METAL_ECO_DIR)/eco
METAL_ECO_METALS := Metal1,Metal2,Metal3,Metal4,Metal5
BASE_DIGEST := views/base_digest.txt

metal-eco: eco
	rm -rf $(METAL_ECO_DIR)
	@mkdir -p $(METAL_ECO_DIR)/base $(METAL_ECO_LAYOUT)
	cp $(ECO_DIR)/bdet.odb $(ECO_DIR)/bdet.def $(ECO_DIR)/bdet.v $(ECO_DIR)/bdet.gds $(ECO_DIR)/spares.txt \
		$(ECO_DIR)/critical_nets.txt $(ECO_DIR)/fill_shapes.txt $(METAL_ECO_DIR)/base/
	$(PYTHON_EXE) flow/base_compare.py $(METAL_ECO_DIR)/base/bdet.gds --digest $(BASE_DIGEST)
	$(MAKE) --no-print-directory trial-rtl
	$(MAKE) --no-print-directory metal-patch-synth metal-patch
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
		design["files"] = [name.replace("rtl/", "$(METAL_ECO_DIR)/rtl/", 1) for name in design["files"]]; \
		json.dump(design, open("$(METAL_ECO_DIR)/design.json", "w"), indent=2)'
	METAL_ECO_BASE=$(METAL_ECO_DIR)/base METAL_ECO_DIR=$(METAL_ECO_LAYOUT) METAL_ECO_PATCH=$(METAL_ECO_DIR)/patch_eco.tcl \
		$(BACKEND_PNR) -log $(METAL_ECO_LAYOUT)/metal_eco.log flow/metal_eco.tcl > /dev/null \
		|| { tail -30 $(METAL_ECO_LAYOUT)/metal_eco.log; exit 1; }
	@cat $(METAL_ECO_LAYOUT)/figures.txt
	python3 flow/patch.py verify --netlist $(METAL_ECO_LAYOUT)/bdet.v --used $(METAL_ECO_DIR)/spares_used.txt \
		--json $(METAL_ECO_DIR)/patch.json > $(METAL_ECO_LAYOUT)/verify.log; status=$$?; \
		cat $(METAL_ECO_LAYOUT)/verify.log; exit $$status
	$(PYTHON_EXE) flow/merge_gds.py --def $(METAL_ECO_LAYOUT)/bdet.def --output $(METAL_ECO_LAYOUT)/bdet_unfilled.gds \
		> $(METAL_ECO_LAYOUT)/gds.log 2>&1 || { tail -20 $(METAL_ECO_LAYOUT)/gds.log; exit 1; }
	cat $(METAL_ECO_DIR)/base/critical_nets.txt $(METAL_ECO_LAYOUT)/touched.txt | sort -u > $(METAL_ECO_LAYOUT)/critical_nets.txt
	$(PYTHON_EXE) flow/fill.py --gds $(METAL_ECO_LAYOUT)/bdet_unfilled.gds --def $(METAL_ECO_LAYOUT)/bdet.def \
		--output $(METAL_ECO_LAYOUT)/bdet_metal_fill.gds --shapes $(METAL_ECO_LAYOUT)/fill_shapes.txt \
		--report $(METAL_ECO_LAYOUT)/fill.rpt --core $(CORE_BOX) --jobs $(FILL_JOBS) --layers $(METAL_ECO_METALS) \
		--critical $(METAL_ECO_LAYOUT)/critical_nets.txt > $(METAL_ECO_LAYOUT)/fill.log 2>&1 \
		|| { tail -20 $(METAL_ECO_LAYOUT)/fill.log; exit 1; }
	$(PYTHON_EXE) flow/keep_fill.py --released $(METAL_ECO_DIR)/base/bdet.gds \
		--released-shapes $(METAL_ECO_DIR)/base/fill_shapes.txt --gds $(METAL_ECO_LAYOUT)/bdet_metal_fill.gds \
		--shapes $(METAL_ECO_LAYOUT)/fill_shapes.txt --output $(METAL_ECO_LAYOUT)/bdet.gds
	$(PYTHON_EXE) flow/base_compare.py $(METAL_ECO_DIR)/base/bdet.gds $(METAL_ECO_LAYOUT)/bdet.gds \
		> $(METAL_ECO_LAYOUT)/base_compare.log; status=$$?; tail -3 $(METAL_ECO_LAYOUT)/base_compare.log; exit $$status

# Sign-off of the changed layout, in a configuration of its own, and the own checks that
# the release runs on its layout. The design's bench checks the release's function, so
# bench, coverage and mutants stay out, and the trial's own tests stand in for them. The
# goals need the bench's throughput figure, so they stay out too, and the power check gives
# the power figure. The views are not rebuilt, so rebuilt stays out, and the record holds
# the release's figures.
METAL_ECO_CHECKS := lock,design,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
METAL_ECO_SIGNOFF := $(BUILD)/signoff/metal_eco

metal-eco-signoff:
	@status=0; \
	signoff run signoff/bdet_trial.toml --only $(METAL_ECO_CHECKS) --out $(METAL_ECO_SIGNOFF) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory -o eco drc-density BUILD=$(METAL_ECO_DIR) DENSITY_CONFIG=signoff/bdet_trial.toml \
		THREADS=$(DENSITY_JOBS) || status=1; \
	$(MAKE) --no-print-directory -o eco fill-timing BUILD=$(METAL_ECO_DIR) || status=1; \
	for check in scan-shift reset-state; do \
		$(MAKE) --no-print-directory $$check GATESIM_NETLIST=$(METAL_ECO_LAYOUT)/bdet.v GATESIM_DIR=$(METAL_ECO_DIR)/gatesim || status=1; \
	done; \
	$(MAKE) --no-print-directory trial-status || status=1; \
	exit $$status

# The digest of the released GDS's base layers, committed in views/
base-digest: eco
	$(PYTHON_EXE) flow/base_compare.py $(ECO_DIR)/bdet.gds --digest $(BASE_DIGEST) --write

base-digest-check: eco
	$(PYTHON_EXE) flow/base_compare.py $(ECO_DIR)/bdet.gds --digest $(BASE_DIGEST)

# The checks must reject a GDS with one Activ fill shape moved by 0.1 um.
base-compare-bad:
	@mkdir -p $(METAL_ECO_DIR)/bad
	$(PYTHON_EXE) tests/cases/gds_base_moved.py $(METAL_ECO_DIR)/base/bdet.gds $(METAL_ECO_DIR)/bad/bdet.gds
	@if $(PYTHON_EXE) flow/base_compare.py $(METAL_ECO_DIR)/base/bdet.gds $(METAL_ECO_DIR)/bad/bdet.gds \
		> $(METAL_ECO_DIR)/bad/compare.log; then echo "ERROR: the base comparison passed the moved shape"; exit 1; fi
	@grep '^FAIL' $(METAL_ECO_DIR)/bad/compare.log
	@grep -q '^FAIL layer 1/22' $(METAL_ECO_DIR)/bad/compare.log || { echo "ERROR: the comparison missed Activ fill"; exit 1; }
	@if $(PYTHON_EXE) flow/base_compare.py $(METAL_ECO_DIR)/bad/bdet.gds --digest $(BASE_DIGEST) \
		> $(METAL_ECO_DIR)/bad/digest.log; then echo "ERROR: the digest check passed the moved shape"; exit 1; fi
	@grep -q '^FAIL top 1/22' $(METAL_ECO_DIR)/bad/digest.log || { echo "ERROR: the digest check missed Activ fill"; exit 1; }
	@echo "the base comparison and the digest check rejected the moved shape, as they should"

# SPARE REACH
# Every unit's cells against the reach that the specification derives for the unit, on the
# placement (CI) or on the final layout (SPARE_DEF=build/eco/bdet.def, which also writes
# the specification's table with SPARE_TABLE=doc/spare_reach.rst).
.PHONY: spare-reach spare-reach-bad
SPARE_DEF ?= $(PLACE_DIR)/bdet.def
SPARE_TABLE ?=
SPARE_REACH := u_combiner=159 u_polyphase=171 u_correlator=179 u_cluster=183 u_transform=215 u_counters=222 \
	u_cfar=242 u_input=692 u_report_fifo=963 u_bist=1015 u_control=1123 u_registers=2190

spare-reach: $(SPARE_DEF)
	python3 flow/spare_reach.py --def $(SPARE_DEF) --reach $(SPARE_REACH) $(if $(SPARE_TABLE),--table $(SPARE_TABLE))

# The check must fail on a placement without the two westmost columns of clusters.
spare-reach-bad: $(SPARE_DEF)
	@mkdir -p $(BUILD)/spare_reach
	python3 tests/cases/def_spares_dropped.py $(SPARE_DEF) $(BUILD)/spare_reach/dropped.def
	@if python3 flow/spare_reach.py --def $(BUILD)/spare_reach/dropped.def --reach $(SPARE_REACH) \
		> $(BUILD)/spare_reach/dropped.log; then echo "ERROR: the reach check passed the placement without spares"; exit 1; fi
	@grep '^FAIL' $(BUILD)/spare_reach/dropped.log
	@grep -q '^FAIL u_polyphase' $(BUILD)/spare_reach/dropped.log || { echo "ERROR: the reach check missed the polyphase cells"; exit 1; }
	@echo "the reach check rejected the placement without the western clusters, as it should"

# OPEN EXTRACTION
# The check behind the ECO stage's second routing of nets that extract open must name a
# net whose first resistor is taken out of the ECO stage's SPEF.
.PHONY: open-nets-bad
open-nets-bad:
	@mkdir -p $(BUILD)/open_nets
	@net=$$(python3 tests/cases/spef_res_dropped.py $(ECO_DIR)/bdet.spef $(BUILD)/open_nets/cut.spef) || exit 1; \
	python3 flow/open_nets.py $(BUILD)/open_nets/cut.spef > $(BUILD)/open_nets/cut.txt || exit 1; \
	grep -qxF "$$net" $(BUILD)/open_nets/cut.txt || { echo "ERROR: the open-net check missed $$net"; exit 1; }; \
	echo "the open-net check named $$net, cut from its pins, as it should"
