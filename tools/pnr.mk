# LAYOUT (laypnr), EQUIVALENCE (eqcheck) AND EARLY SIGN-OFF

FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR := $(BUILD)/place
EQCHECK_DIR := $(BUILD)/eqcheck
FLOW_COMMON := flow/settings.tcl flow/load.tcl flow/rc.tcl flow/scan.tcl
LAYPNR := BUILD=$(BUILD) laypnr -threads $(THREADS) -exit -no_splash

# A constraint that matches nothing is only a warning in the timer, so the logs are
# searched for it.
define check_log
	@if grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing|matches nothing)' $(1); then \
		echo "ERROR: a constraint matches nothing ($(1))"; exit 1; fi
endef

# FLOORPLAN
$(FLOORPLAN_DIR)/inputs.sha: $(SYNTH_DIR)/bdet.v FORCE
	$(call content_stamp,$(SYNTH_DIR)/bdet.v constraints/bdet.sdc flow/floorplan.tcl flow/pdn.tcl flow/pin_places.tcl $(FLOW_COMMON))

$(FLOORPLAN_DIR)/bdet.odb: $(FLOORPLAN_DIR)/inputs.sha
	$(LAYPNR) -log $(FLOORPLAN_DIR)/floorplan.log flow/floorplan.tcl > /dev/null \
		|| { tail -20 $(FLOORPLAN_DIR)/floorplan.log; exit 1; }
	$(call check_log,$(FLOORPLAN_DIR)/floorplan.log)
	@grep -E '^(FLOORPLAN|COMBINER|SCAN)' $(FLOORPLAN_DIR)/floorplan.log

floorplan: $(FLOORPLAN_DIR)/bdet.odb

# PLACEMENT
$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_DIR)/bdet.odb FORCE
	$(call content_stamp,$(FLOORPLAN_DIR)/bdet.odb constraints/bdet.sdc flow/place.tcl flow/spares.tcl flow/buffer_census.tcl $(FLOW_COMMON))

$(PLACE_DIR)/bdet.odb: $(PLACE_DIR)/inputs.sha
	$(LAYPNR) -log $(PLACE_DIR)/place.log flow/place.tcl > /dev/null \
		|| { tail -20 $(PLACE_DIR)/place.log; exit 1; }
	$(call check_log,$(PLACE_DIR)/place.log)
	QT_QPA_PLATFORM=offscreen BUILD=$(BUILD) openroad -gui -exit flow/image.tcl > $(PLACE_DIR)/image.log 2>&1 \
		|| { tail -20 $(PLACE_DIR)/image.log; exit 1; }
	@cat $(PLACE_DIR)/report.txt

place: $(PLACE_DIR)/bdet.odb

# FLOORPLAN AND SCAN CHECK
# The outline and the scan netlist's utilization are checked on the floorplan, the rest
# on the placement.
check-floorplan: $(PLACE_DIR)/bdet.odb
	$(LAYPNR) -log $(FLOORPLAN_DIR)/check_outline.log flow/check_outline.tcl
	$(LAYPNR) -log $(PLACE_DIR)/check_floorplan.log flow/check_floorplan.tcl

# The checks must reject a netlist that outgrew the outline, and a placement whose SRAM
# is turned and whose pins left their edges.
check-floorplan-bad: $(PLACE_DIR)/bdet.odb
	@if CHECK_EDIT=tests/cases/netlist_grown.tcl $(LAYPNR) -log $(FLOORPLAN_DIR)/check_outline_bad.log \
		flow/check_outline.tcl; then echo "ERROR: the check passed a netlist that does not fit"; exit 1; \
		else echo "the check rejected the grown netlist, as it should"; fi
	@if CHECK_EDIT=tests/cases/floorplan_bad.tcl $(LAYPNR) -log $(PLACE_DIR)/check_floorplan_bad.log \
		flow/check_floorplan.tcl; then echo "ERROR: the check passed a bad floorplan"; exit 1; \
		else echo "the check rejected the bad floorplan, as it should"; fi

# EQUIVALENCE
# The reference and the netlist leave out scan_out, and scan_en is held at 0.
$(EQCHECK_DIR)/inputs.sha: $(PLACE_DIR)/bdet.odb FORCE
	$(call content_stamp,$(RTL) $(PLACE_DIR)/bdet_eq.v tools/eqcheck.yaml.in tools/pnr.mk,LANES=$(LANES))

$(EQCHECK_DIR)/pass: $(EQCHECK_DIR)/inputs.sha
	rm -rf $(EQCHECK_DIR)/in $(EQCHECK_DIR)/pass
	mkdir -p $(EQCHECK_DIR)/in
	cp $(PLACE_DIR)/bdet_eq.v $(EQCHECK_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	cd $$(realpath $(EQCHECK_DIR)) && gatesyn ref --top bdet -G LANES=$(LANES) --remove-port scan_out \
		$(foreach lib,$(EQ_LIBS),--lib $(lib)) -o in/ref.v --findings in/ref.findings \
		$(addprefix $(CURDIR)/,$(RTL)) > ref.log 2>&1 || { tail -20 ref.log; exit 1; }
	sed -e 's|@LIBS@|$(foreach lib,$(EQ_LIBS),"$(lib)",)|; s|,\]|]|' tools/eqcheck.yaml.in > $(EQCHECK_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }
	@tail -3 $(EQCHECK_DIR)/eqcheck.log
	touch $@

EQ_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach kind,256x32 256x48 256x64 64x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(kind)_c2_bm_bist_slow_1p08V_125C.lib)

equivalence: $(EQCHECK_DIR)/pass

# EARLY SIGN-OFF
early: $(PLACE_DIR)/bdet.odb
	signoff run signoff/bdet.toml --early $(PLACE_DIR)/bdet.def
