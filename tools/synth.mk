# SYNTHESIS (gatesyn)

SYNTH_DIR := $(BUILD)/synth
RTL := $(sort $(wildcard rtl/*.v))
SYNTH_INPUTS := $(RTL) constraints/bdet.sdc tools/synth.tcl

.PHONY: FORCE
FORCE:

# A stage reruns when the content of its inputs changes: the stamp is rewritten, and its
# date moves, only when the hashes of the files (and the words given) differ.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),LANES=$(LANES))

$(SYNTH_DIR)/bdet.v: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	gatesyn tools/synth.tcl $(LANES) $(SYNTH_DIR) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040' $(SYNTH_DIR)/synth.log || true

synth: $(SYNTH_DIR)/bdet.v
