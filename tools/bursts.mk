# BURST PROBE
# Random bursts through the reference model alone, in Poppy. A measurement outside CI and
# sign-off: make bursts-table, bursts-random and bursts-low print their summaries.

BURSTS_DIR := $(BUILD)/bursts
BURSTS_TOP := tests/bursts/bdet_bursts.sv
BURSTS_FILES := tests/bursts/bursts.f
BURSTS_SUMMARY := tests/bursts/summary.py
BURSTS_SEED ?= 1
BURSTS_JOBS ?= 8
BURSTS_TABLE_SEEDS := 1 2 3 4 5 6 7 8
BURSTS_RANDOM_SLOTS := 200
BURSTS_LOW_SLOTS := 300
BURSTS_RELEASE_OLD := d10dca1

.PHONY: bursts-table bursts-random bursts-low

# MODELS
# The model checks its lane count against its tables, and the generator writes into the tree
# it sits in, so the 10-lane tables come from a copy under the build folder.
BURSTS_LANES10 := $(BURSTS_DIR)/lanes10
BURSTS_OLD := $(BURSTS_DIR)/release-1.6

$(BURSTS_LANES10)/model/bdet_tables.svh: model/generate_tables.tcl model/bdet_model.sv
	@mkdir -p $(BURSTS_LANES10)/model $(BURSTS_LANES10)/rtl
	cp model/generate_tables.tcl model/bdet_model.sv $(BURSTS_LANES10)/model/
	tclsh $(BURSTS_LANES10)/model/generate_tables.tcl 10

$(BURSTS_OLD)/model/bdet_tables.svh:
	@mkdir -p $(BURSTS_OLD)/model
	git show $(BURSTS_RELEASE_OLD):model/bdet_model.sv > $(BURSTS_OLD)/model/bdet_model.sv
	git show $(BURSTS_RELEASE_OLD):model/bdet_tables.svh > $@

# One simulation: $(1) result file, $(2) model folder or empty for the working tree's,
# $(3) plusargs
define bursts_sim
	@mkdir -p $(dir $(1))
	/usr/bin/time -f "elapsed %e s" -o $(basename $(1)).time \
	  poppy sim $(if $(2),+incdir+$(2) $(2)/bdet_model.sv $(BURSTS_TOP),-f $(BURSTS_FILES)) \
	  --top bdet_bursts --seed $(BURSTS_SEED) --threads 1 --build-threads 1 \
	  $(3) +out=$(1) > $(basename $(1)).log 2>&1 || { cat $(basename $(1)).log; exit 1; }
	@cat $(basename $(1)).time >> $(basename $(1)).log
	@echo "$(notdir $(1)): $$(cat $(basename $(1)).time)"
endef

# TABLE
BURSTS_TABLE_CSV := $(foreach seed,$(BURSTS_TABLE_SEEDS),$(BURSTS_DIR)/table/lanes6-seed$(seed).csv \
	$(BURSTS_DIR)/table/lanes10-seed$(seed).csv)

$(BURSTS_DIR)/table/lanes6-seed%.csv: $(BURSTS_TOP) $(BURSTS_FILES) model/bdet_model.sv model/bdet_tables.svh
	$(call bursts_sim,$@,,+run=table +lanes=6 +seed=$*)

$(BURSTS_DIR)/table/lanes10-seed%.csv: $(BURSTS_TOP) $(BURSTS_LANES10)/model/bdet_tables.svh
	$(call bursts_sim,$@,$(BURSTS_LANES10)/model,+run=table +lanes=10 +seed=$*)

bursts-table:
	@$(MAKE) --no-print-directory -j $(BURSTS_JOBS) $(BURSTS_TABLE_CSV)
	python3 $(BURSTS_SUMMARY) $(BURSTS_TABLE_CSV) > $(BURSTS_DIR)/table.txt
	@cat $(BURSTS_DIR)/table.txt

# RANDOM
BURSTS_RANDOM_CSV := $(BURSTS_DIR)/random/lanes6.csv $(BURSTS_DIR)/random/lanes10.csv

$(BURSTS_DIR)/random/lanes6.csv: $(BURSTS_TOP) $(BURSTS_FILES) model/bdet_model.sv model/bdet_tables.svh
	$(call bursts_sim,$@,,+run=random +lanes=6 +seed=$(BURSTS_SEED) +slots=$(BURSTS_RANDOM_SLOTS))

$(BURSTS_DIR)/random/lanes10.csv: $(BURSTS_TOP) $(BURSTS_LANES10)/model/bdet_tables.svh
	$(call bursts_sim,$@,$(BURSTS_LANES10)/model,+run=random +lanes=10 +seed=$(BURSTS_SEED) \
	  +slots=$(BURSTS_RANDOM_SLOTS))

bursts-random:
	@$(MAKE) --no-print-directory -j $(BURSTS_JOBS) $(BURSTS_RANDOM_CSV)
	python3 $(BURSTS_SUMMARY) $(BURSTS_RANDOM_CSV) > $(BURSTS_DIR)/random.txt
	@cat $(BURSTS_DIR)/random.txt

# LOW LEVELS
# MIN_METRIC 16 and 4 on the working model, and 16 on release 1.6's, whose entry metric
# is sat_u10((M + 4) >> 3)
BURSTS_LOW_CSV := $(BURSTS_DIR)/low/current-16.csv $(BURSTS_DIR)/low/current-4.csv \
	$(BURSTS_DIR)/low/release-1.6-16.csv

$(BURSTS_DIR)/low/current-%.csv: $(BURSTS_TOP) $(BURSTS_FILES) model/bdet_model.sv model/bdet_tables.svh
	$(call bursts_sim,$@,,+run=low +lanes=6 +seed=$(BURSTS_SEED) +slots=$(BURSTS_LOW_SLOTS) \
	  +min_metric=$* +label=current)

$(BURSTS_DIR)/low/release-1.6-%.csv: $(BURSTS_TOP) $(BURSTS_OLD)/model/bdet_tables.svh
	$(call bursts_sim,$@,$(BURSTS_OLD)/model,+run=low +lanes=6 +seed=$(BURSTS_SEED) \
	  +slots=$(BURSTS_LOW_SLOTS) +min_metric=$* +label=release-1.6)

bursts-low:
	@$(MAKE) --no-print-directory -j $(BURSTS_JOBS) $(BURSTS_LOW_CSV)
	python3 $(BURSTS_SUMMARY) $(BURSTS_LOW_CSV) > $(BURSTS_DIR)/low.txt
	@cat $(BURSTS_DIR)/low.txt
