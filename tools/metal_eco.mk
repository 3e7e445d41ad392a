# METAL-ONLY ECO (gatesyn)

ECO_DIR := $(BUILD)/metal_eco
ECO_RELEASE ?= $(BUILD)/eco
ECO_RELEASED_NETLIST ?= $(ECO_RELEASE)/bdet.v
ECO_RELEASED_DEF ?= $(ECO_RELEASE)/bdet.def
ECO_SPARES ?= tests/cases/spares_trial.txt
ECO_CHANGED_NETLIST ?= $(ECO_DIR)/synth/bdet.v

# Changed RTL: a copy of rtl/ with the ECO's patch applied, synthesized with the release's script.
$(ECO_DIR)/synth/bdet.v: $(RTL) $(ECO_RTL_PATCH) tools/synth.tcl constraints/bdet.sdc
	@test -n "$(ECO_RTL_PATCH)" || { echo "metal-patch: set ECO_RTL_PATCH to the RTL patch"; exit 1; }
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/synth
	mkdir -p $(ECO_DIR)/synth
	cp -r rtl $(ECO_DIR)/rtl
	cd $(ECO_DIR)/rtl && patch -p2 < $(abspath $(ECO_RTL_PATCH))
	gatesyn tools/synth.tcl $(LANES) $(ECO_DIR)/synth $(ECO_DIR)/rtl/*.v \
		> $(ECO_DIR)/synth/synth.log 2>&1 || { tail -30 $(ECO_DIR)/synth/synth.log; exit 1; }

# Patch: derivation, mapping onto the spare types, and the check of the mapped patch
$(ECO_DIR)/patch.v $(ECO_DIR)/patch.json &: $(ECO_RELEASED_NETLIST) $(ECO_CHANGED_NETLIST) flow/patch.py
	mkdir -p $(ECO_DIR)
	python3 flow/patch.py derive --released $(ECO_RELEASED_NETLIST) --changed $(ECO_CHANGED_NETLIST) \
		--verilog $(ECO_DIR)/patch.v --json $(ECO_DIR)/patch.json | tee $(ECO_DIR)/derive.log

$(ECO_DIR)/patch_mapped.v: $(ECO_DIR)/patch.v tools/patch_map.tcl
	gatesyn tools/patch_map.tcl $(ECO_DIR)/patch.v $(ECO_DIR) > $(ECO_DIR)/patch_map.log 2>&1 \
		|| { tail -30 $(ECO_DIR)/patch_map.log; exit 1; }
	@sed -n '/cells$$/,/^$$/p' $(ECO_DIR)/patch_cells.rpt

$(ECO_DIR)/verify.log: $(ECO_DIR)/patch_mapped.v $(ECO_DIR)/patch.json
	python3 flow/patch.py verify --patch $(ECO_DIR)/patch_mapped.v --json $(ECO_DIR)/patch.json \
		> $@.new; status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@

# Spares: assignment and the reconnection script for the layout session
$(ECO_DIR)/patch_eco.tcl $(ECO_DIR)/spares_used.txt $(ECO_DIR)/touched_nets.txt &: $(ECO_DIR)/patch_mapped.v \
		$(ECO_DIR)/patch.json $(ECO_DIR)/verify.log $(ECO_SPARES) $(ECO_RELEASED_DEF)
	python3 flow/patch.py assign --mapped $(ECO_DIR)/patch_mapped.v --json $(ECO_DIR)/patch.json \
		--spares $(ECO_SPARES) --def $(ECO_RELEASED_DEF) --used $(ECO_DIR)/spares_used.txt \
		--tcl $(ECO_DIR)/patch_eco.tcl --nets $(ECO_DIR)/touched_nets.txt

.PHONY: metal-patch metal-patch-verify metal-patch-broken
metal-patch: $(ECO_DIR)/patch_eco.tcl
metal-patch-verify: $(ECO_DIR)/verify.log

# The check must fail with one patch gate bypassed.
metal-patch-broken: $(ECO_DIR)/patch_mapped.v $(ECO_DIR)/patch.json
	python3 tests/cases/patch_gate_dropped.py --patch $(ECO_DIR)/patch_mapped.v --json $(ECO_DIR)/patch.json
