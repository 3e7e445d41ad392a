include = "signoff/bdet.limits.toml"
design = "design.json"
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/synth/bdet.v"
def = "build/eco/bdet.def"
gds = "build/eco/bdet.gds"

# PORT BUDGETS BEYOND THE LOCKED ONES
# Scan ports have no functional budget. They are timed against the tester at 2 ns in and
# out, and in shift mode the functional ports keep the budgets that they have at speed.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]

[[timing.port]]
name = "bist_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# DECKS
# The kit's extra DRC rules run on one core and take over an hour on this die; a release
# over 10,000 cells leaves them out too.
[decks]
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bdet.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bdet.sdc"]

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through two-flop synchronizers in each domain that they clear"

[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester drives the resets directly"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the eight chains are stitched after global placement"
