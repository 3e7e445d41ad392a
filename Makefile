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

own-checks:
	@status=0; \
	for check in scan-shift scan-shift-broken reset-state reset-state-broken; do \
		$(MAKE) --no-print-directory $$check GATESIM_NETLIST=$(FINAL_NETLIST) || status=1; \
	done; \
	exit $$status
