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

tables:
	tclsh model/generate_tables.tcl $(LANES)

clean:
	rm -rf $(BUILD)/*

# CONTINUOUS INTEGRATION
# Each check runs even when an earlier one failed; the tally decides the exit code.
CI_CHECKS := tables-check function synth place check-floorplan check-floorplan-bad equivalence early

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

# SIGN-OFF
# Rebuilds every result to GDS, runs the sign-off command, then our own gate-level checks
# on the final netlist. Every step runs; the exit code reports any failure.
SIGNOFF_JOBS ?= 12
FINAL_NETLIST := $(BUILD)/eco/bdet.v

.PHONY: signoff own-checks
signoff: eco views picture
	@status=0; \
	signoff run signoff/bdet.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# FULL DRC DECK AND DENSITY
# The sign-off configuration leaves out the kit's extra DRC rules and its density rules,
# which take over an hour on this die. Each run here adds one of them to a copy of that
# configuration under build/ and runs the DRC alone, on the GDS of the ECO stage.
DECKS_DIR := $(BUILD)/decks

.PHONY: drc-extra drc-density
drc-extra: eco
	@mkdir -p $(DECKS_DIR)
	sed -e 's/^extra_rules = false$$/extra_rules = true/' signoff/bdet.toml > $(DECKS_DIR)/bdet_extra.toml
	@grep -q '^extra_rules = true$$' $(DECKS_DIR)/bdet_extra.toml || { echo "ERROR: no [decks] extra_rules line to turn on"; exit 1; }
	signoff run $(DECKS_DIR)/bdet_extra.toml --only drc --out $(DECKS_DIR)/extra -j $(THREADS)

drc-density: eco
	@mkdir -p $(DECKS_DIR)
	sed -e 's/^extra_rules = false$$/extra_rules = false\ndensity = true/' signoff/bdet.toml > $(DECKS_DIR)/bdet_density.toml
	@grep -q '^density = true$$' $(DECKS_DIR)/bdet_density.toml || { echo "ERROR: no [decks] extra_rules line to add density beside"; exit 1; }
	signoff run $(DECKS_DIR)/bdet_density.toml --only drc --out $(DECKS_DIR)/density -j $(THREADS)

own-checks:
	@status=0; \
	for check in scan-shift scan-shift-broken reset-state reset-state-broken; do \
		$(MAKE) --no-print-directory $$check GATESIM_NETLIST=$(FINAL_NETLIST) || status=1; \
	done; \
	exit $$status
