# CLOCK TREE, ROUTING, FILL, GDS AND VIEWS (laypnr, openroad for pictures, KLayout for GDS)

CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
FINAL_DIR := $(BUILD)/final
VIEWS_DIR := $(BUILD)/handoff
PICTURE_DIR := $(BUILD)/picture
ECO_DIR := $(BUILD)/eco
BACKEND_COMMON := flow/settings.tcl flow/load.tcl flow/rc.tcl constraints/bdet.sdc
BACKEND_PNR := BUILD=$(BUILD) laypnr -threads $(THREADS) -exit -no_splash
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift

# laypnr's tree builder spends skew on data paths unless -max_skew bounds it, and the
# sign-off keeps port registers within 300 ps of the mean arrival.
export CTS_ARGS ?= -max_skew 0.3

.PHONY: cts route finish gds views picture eco

# Runs a layout stage with its log, and shows the log's end and the stage's report.
define backend_stage
	$(BACKEND_PNR) -log $(1)/$(2).log flow/$(2).tcl > /dev/null \
		|| { tail -30 $(1)/$(2).log; exit 1; }
	$(if $(3),@cat $(1)/$(3))
endef

# STAGE TIMING
# The routed stages are timed on sign-off's kind of extraction: openroad extracts the
# stage's DEF (flow/extract.tcl), and a short laypnr session reads the stage's database
# with that SPEF and writes timing.rpt. laypnr's own extraction read setup 79 ps below
# sign-off's (run rc-01). Each step has its own content stamp. The SPEF carries its date,
# so the report's stamp takes the extraction's stamp in its place.
# Arguments: stage folder, the stage's output that comes with the DEF, stage name, the
# stage's figure files that the report reads.
BACKEND_EXTRACT := BUILD=$(BUILD) openroad -threads $(THREADS) -exit -no_splash

define stage_timing
$(1)/extract.sha: $(1)/$(2) FORCE
	$$(call content_stamp,$(1)/bdet.def flow/extract.tcl flow/settings.tcl)

$(1)/bdet.spef: $(1)/extract.sha
	EXTRACT_DEF=$(1)/bdet.def EXTRACT_SPEF=$$@ $$(BACKEND_EXTRACT) -log $(1)/extract.log flow/extract.tcl > /dev/null \
		|| { tail -30 $(1)/extract.log; exit 1; }

$(1)/timing.sha: $(1)/bdet.spef FORCE
	$$(call content_stamp,$(1)/bdet.odb $(1)/extract.sha $(4) flow/stage_timing.tcl $$(BACKEND_COMMON))

$(1)/timing.rpt: $(1)/timing.sha
	STAGE=$(3) $$(BACKEND_PNR) -log $(1)/timing.log flow/stage_timing.tcl > /dev/null \
		|| { tail -30 $(1)/timing.log; exit 1; }
	@cat $$@
endef

# CLOCK TREE
$(CTS_DIR)/inputs.sha: $(BUILD)/place/bdet.odb FORCE
	$(call content_stamp,$(BUILD)/place/bdet.odb flow/cts.tcl flow/spares.tcl $(BACKEND_COMMON),CTS_ARGS=$(CTS_ARGS))

$(CTS_DIR)/bdet.odb: $(CTS_DIR)/inputs.sha
	$(call backend_stage,$(CTS_DIR),cts,timing.rpt)
	@cat $(CTS_DIR)/sram_advance.rpt $(CTS_DIR)/sram_hold.rpt $(CTS_DIR)/clock.rpt

cts: $(CTS_DIR)/bdet.odb

# ROUTING
$(ROUTE_DIR)/inputs.sha: $(CTS_DIR)/bdet.odb FORCE
	$(call content_stamp,$(CTS_DIR)/bdet.odb flow/route.tcl $(BACKEND_COMMON))

$(ROUTE_DIR)/bdet.odb: $(ROUTE_DIR)/inputs.sha
	$(call backend_stage,$(ROUTE_DIR),route)

$(eval $(call stage_timing,$(ROUTE_DIR),bdet.odb,route,$(ROUTE_DIR)/figures.txt))

route: $(ROUTE_DIR)/timing.rpt

# FILL, FINAL DATABASE, DEF AND NETLIST
$(FINAL_DIR)/inputs.sha: $(ROUTE_DIR)/bdet.odb FORCE | $(ROUTE_DIR)/timing.rpt
	$(call content_stamp,$(ROUTE_DIR)/bdet.odb flow/finish.tcl $(BACKEND_COMMON))

$(FINAL_DIR)/bdet.def: $(FINAL_DIR)/inputs.sha
	$(call backend_stage,$(FINAL_DIR),finish)

$(eval $(call stage_timing,$(FINAL_DIR),bdet.def,final,$(FINAL_DIR)/figures.txt))

finish: $(FINAL_DIR)/timing.rpt

# GDS
$(FINAL_DIR)/gds.sha: $(FINAL_DIR)/bdet.def FORCE
	$(call content_stamp,$(FINAL_DIR)/bdet.def flow/merge_gds.py)

$(FINAL_DIR)/bdet.gds: $(FINAL_DIR)/gds.sha
	$(PYTHON_EXE) flow/merge_gds.py --def $(FINAL_DIR)/bdet.def --output $@ > $(FINAL_DIR)/gds.log 2>&1 \
		|| { tail -20 $(FINAL_DIR)/gds.log; exit 1; }

gds: $(FINAL_DIR)/bdet.gds

# HAND-OFF VIEWS
# Each corner's timing model is written in a session of its own, and so are the stand-alone
# constraints of each mode and corner, which read that corner's parasitics.
$(VIEWS_DIR)/inputs.sha: $(ECO_DIR)/bdet.gds FORCE
	$(call content_stamp,$(ECO_DIR)/bdet.odb $(ECO_DIR)/bdet.def $(ECO_DIR)/bdet.gds $(ECO_DIR)/fill_shapes.txt \
		flow/extract.tcl flow/fill_timing.tcl flow/views.tcl $(BACKEND_COMMON))

# The views' parasitics come from openroad's extraction of the DEF, as sign-off's do, and
# from the same extraction with the block's fill drawn as grounded metal (fill_timing.tcl).
# laypnr's own extraction was seen to differ: with the kit's cut resistances its
# capacitance still lay a median 5% above sign-off's, with 13% of nets within 1%.
VIEWS_FILL := FILL_WORK=$(VIEWS_DIR)/work/fill BUILD=$(BUILD) openroad -no_splash -no_init -threads 1 -exit flow/fill_timing.tcl

$(VIEWS_DIR)/bdet.lef: $(VIEWS_DIR)/inputs.sha
	@rm -f $@
	@rm -rf $(VIEWS_DIR)/work/fill
	@mkdir -p $(VIEWS_DIR)/work/fill
	@status=0; \
	BUILD=$(BUILD) openroad -threads $(THREADS) -exit -no_splash -log $(VIEWS_DIR)/work/extract.log flow/extract.tcl \
		> /dev/null & unfilled=$$!; \
	{ FILL_STEP=fill FILL_SHAPES=$(ECO_DIR)/fill_shapes.txt $(VIEWS_FILL) > $(VIEWS_DIR)/work/fill/fill.log 2>&1 \
		&& FILL_STEP=extract FILL_LAYOUT=grounded $(VIEWS_FILL) > $(VIEWS_DIR)/work/fill/extract.log 2>&1; } & grounded=$$!; \
	wait $$unfilled || { tail -30 $(VIEWS_DIR)/work/extract.log; status=1; }; \
	wait $$grounded || { tail -30 $(VIEWS_DIR)/work/fill/*.log; status=1; }; \
	exit $$status
	@grep '^FILL' $(VIEWS_DIR)/work/fill/fill.log
	@for corner in $(VIEW_CORNERS); do for view in model shift_model $(VIEW_MODES); do \
		log=$(VIEWS_DIR)/work/views_$${view}_$$corner.log; \
		VIEW_CORNER=$$corner VIEW_KIND=$$view $(BACKEND_PNR) -log $$log flow/views.tcl > /dev/null \
			|| { tail -30 $$log; rm -f $@; exit 1; }; \
	done; done
	cp $(ECO_DIR)/bdet.gds $(VIEWS_DIR)/bdet.gds
	@ls $(VIEWS_DIR)

views: $(VIEWS_DIR)/bdet.lef

# LAYOUT PICTURE
$(PICTURE_DIR)/inputs.sha: $(ECO_DIR)/bdet.gds FORCE
	$(call content_stamp,$(ECO_DIR)/bdet.def flow/picture.tcl flow/settings.tcl)

$(PICTURE_DIR)/bdet.png: $(PICTURE_DIR)/inputs.sha
	QT_QPA_PLATFORM=offscreen BUILD=$(BUILD) openroad -threads $(THREADS) -gui -exit flow/picture.tcl \
		> $(PICTURE_DIR)/picture.log 2>&1 || { tail -20 $(PICTURE_DIR)/picture.log; exit 1; }
	@test -s $@ || { tail -20 $(PICTURE_DIR)/picture.log; exit 1; }

picture: $(PICTURE_DIR)/bdet.png

# ECO ON THE FINAL DATABASE
# The repair reads the finish stage's extraction, so that it works on sign-off's view of
# the layout.
$(ECO_DIR)/inputs.sha: $(FINAL_DIR)/bdet.spef FORCE | $(FINAL_DIR)/timing.rpt
	$(call content_stamp,$(FINAL_DIR)/bdet.odb $(FINAL_DIR)/extract.sha flow/eco.tcl flow/spares.tcl flow/open_nets.tcl flow/open_nets.py flow/extract.tcl $(BACKEND_COMMON))

$(ECO_DIR)/bdet.odb: $(ECO_DIR)/inputs.sha
	$(call backend_stage,$(ECO_DIR),eco)

$(eval $(call stage_timing,$(ECO_DIR),bdet.odb,eco,$(ECO_DIR)/figures.txt $(ECO_DIR)/before.txt))

# The fill stage (Makefile) draws the block's fill into the final GDS.
$(ECO_DIR)/gds.sha: $(ECO_DIR)/bdet.odb FORCE
	$(call content_stamp,$(ECO_DIR)/bdet.def flow/merge_gds.py)

$(ECO_DIR)/bdet_unfilled.gds: $(ECO_DIR)/gds.sha | $(ECO_DIR)/timing.rpt
	$(PYTHON_EXE) flow/merge_gds.py --def $(ECO_DIR)/bdet.def --output $@ > $(ECO_DIR)/gds.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/gds.log; exit 1; }

eco: $(ECO_DIR)/bdet.gds

# INTEGRATION TRIAL
# A test top built from the abstract and timing models in views/ (TRIAL_VIEWS=build/handoff
# tries the rebuilt ones before they are copied). The picture is drawn even when a check
# fails, as long as the router wrote its DEF.
TRIAL_DIR := $(BUILD)/trial
TRIAL_VIEWS ?= views

.PHONY: trial
trial:
	@mkdir -p $(TRIAL_DIR)
	@rm -f $(TRIAL_DIR)/bdet_trial.def $(TRIAL_DIR)/bdet_trial.png
	@status=0; \
	TRIAL_VIEWS=$(TRIAL_VIEWS) $(BACKEND_PNR) -log $(TRIAL_DIR)/trial.log flow/trial.tcl > /dev/null || status=1; \
	grep -E '^(TRIAL|FAIL|Error|\[ERROR)' $(TRIAL_DIR)/trial.log || status=1; \
	if [ -s $(TRIAL_DIR)/bdet_trial.def ]; then \
		QT_QPA_PLATFORM=offscreen BUILD=$(BUILD) TRIAL_VIEWS=$(TRIAL_VIEWS) TRIAL_PICTURE=$(TRIAL_DIR)/bdet_trial.png \
			openroad -threads $(THREADS) -gui -exit flow/trial.tcl > $(TRIAL_DIR)/picture.log 2>&1 \
			&& test -s $(TRIAL_DIR)/bdet_trial.png || { tail -20 $(TRIAL_DIR)/picture.log; status=1; }; \
	fi; \
	exit $$status
