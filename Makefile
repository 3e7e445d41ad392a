# Gloucester-BDET block build. Tool commands live in tools/*.mk.

LANES ?= 6
BUILD := build
THREADS ?= 4

.PHONY: all tables sim bench synth floorplan place early check-floorplan check-floorplan-bad eqcheck signoff clean

all: place

include tools/sim.mk
include tools/synth.mk
include tools/pnr.mk

tables:
	tclsh model/generate_tables.tcl $(LANES)

clean:
	rm -rf $(BUILD)/*
