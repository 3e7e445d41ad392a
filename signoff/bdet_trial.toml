# METAL-ONLY ECO TRIAL
# The trial change (tests/trial/fifo_full_seen.patch) on spares of the released layout,
# built by make metal-eco-trial into build/metal_eco. The design's bench checks the
# release's function, so the trial's sign-off leaves out bench, coverage and mutants.
include = ["signoff/bdet.limits.toml", "signoff/macro_power.toml", "signoff/bdet.common.toml"]
name = "bdet-trial"
design = "build/metal_eco/design.json"

[files]
synth = "build/metal_eco/synth/bdet.v"
def = "build/metal_eco/eco/bdet.def"
gds = "build/metal_eco/eco/bdet.gds"

[decks]
extra_rules = false

# Starts at the released layout. Metal1 to Metal5 and their vias may change; the base
# layers, the pins, the outline and TopMetal1 with its vias may not.
[frozen]
start = "build/metal_eco/base/bdet.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["TopVia1", "TopMetal1"]
reason = "a metal-only ECO on the spares of the released base"
