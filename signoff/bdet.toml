include = ["signoff/bdet.limits.toml", "signoff/macro_power.toml", "signoff/bdet.common.toml"]
design = "design.json"

[files]
synth = "build/synth/bdet.v"
def = "build/eco/bdet.def"
gds = "build/eco/bdet.gds"

# HAND-OFF VIEWS
# make views writes them into build/handoff, and make copy-views copies them into views/
[[rebuilt]]
committed = "views/bdet.lef"
built = "build/handoff/bdet.lef"

[[rebuilt]]
committed = "views/bdet_slow.lib"
built = "build/handoff/bdet_slow.lib"

[[rebuilt]]
committed = "views/bdet_typ.lib"
built = "build/handoff/bdet_typ.lib"

[[rebuilt]]
committed = "views/bdet_fast.lib"
built = "build/handoff/bdet_fast.lib"

[[rebuilt]]
committed = "views/bdet_shift_slow.lib"
built = "build/handoff/bdet_shift_slow.lib"

[[rebuilt]]
committed = "views/bdet_shift_typ.lib"
built = "build/handoff/bdet_shift_typ.lib"

[[rebuilt]]
committed = "views/bdet_shift_fast.lib"
built = "build/handoff/bdet_shift_fast.lib"

[decks]
extra_rules = false
