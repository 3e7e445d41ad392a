# METAL-ONLY ECO: SYNTHESIS OF THE CHANGED RTL AND OF THE PATCH (gatesyn)
# The Makefile's METAL ECO section runs these steps in order on a fresh METAL_ECO_DIR.

METAL_ECO_DIR := $(BUILD)/metal_eco
ECO_RELEASE ?= $(METAL_ECO_DIR)/base
ECO_RELEASED_NETLIST ?= $(ECO_RELEASE)/bdet.v
ECO_RELEASED_DEF ?= $(ECO_RELEASE)/bdet.def
ECO_SPARES ?= $(ECO_RELEASE)/spares.txt
ECO_CHANGED_NETLIST ?= $(METAL_ECO_DIR)/synth/bdet.v

.PHONY: metal-patch-synth metal-patch metal-patch-verify metal-patch-broken

# Changed RTL (the patched copy that trial-rtl writes), synthesized with the release's script
metal-patch-synth:
	rm -rf $(METAL_ECO_DIR)/synth
	mkdir -p $(METAL_ECO_DIR)/synth
	gatesyn tools/synth.tcl $(LANES) $(METAL_ECO_DIR)/synth $(sort $(wildcard $(METAL_ECO_DIR)/rtl/*.v)) \
		> $(METAL_ECO_DIR)/synth/synth.log 2>&1 || { tail -30 $(METAL_ECO_DIR)/synth/synth.log; exit 1; }

# Patch: derivation, mapping onto the spare types, the check of the mapped patch, and the
# spares that it takes with the reconnection script for the layout session
metal-patch:
	python3 flow/patch.py derive --released $(ECO_RELEASED_NETLIST) --changed $(ECO_CHANGED_NETLIST) \
		--verilog $(METAL_ECO_DIR)/patch.v --json $(METAL_ECO_DIR)/patch.json > $(METAL_ECO_DIR)/derive.log; \
		status=$$?; cat $(METAL_ECO_DIR)/derive.log; exit $$status
	gatesyn tools/patch_map.tcl $(METAL_ECO_DIR)/patch.v $(METAL_ECO_DIR) > $(METAL_ECO_DIR)/patch_map.log 2>&1 \
		|| { tail -30 $(METAL_ECO_DIR)/patch_map.log; exit 1; }
	@sed -n '/cells$$/,/^$$/p' $(METAL_ECO_DIR)/patch_cells.rpt
	python3 flow/patch.py verify --patch $(METAL_ECO_DIR)/patch_mapped.v --json $(METAL_ECO_DIR)/patch.json \
		> $(METAL_ECO_DIR)/verify.log; status=$$?; cat $(METAL_ECO_DIR)/verify.log; exit $$status
	python3 flow/patch.py assign --mapped $(METAL_ECO_DIR)/patch_mapped.v --json $(METAL_ECO_DIR)/patch.json \
		--spares $(ECO_SPARES) --def $(ECO_RELEASED_DEF) --used $(METAL_ECO_DIR)/spares_used.txt \
		--tcl $(METAL_ECO_DIR)/patch_eco.tcl --nets $(METAL_ECO_DIR)/touched_nets.txt

# The check must fail with one patch gate bypassed.
metal-patch-broken:
	python3 tests/cases/patch_gate_dropped.py --patch $(METAL_ECO_DIR)/patch_mapped.v --json $(METAL_ECO_DIR)/patch.json
