related_clocks = [["clk", "axil_clk"]]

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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[10]", "m_axis_tdata[11]", "m_axis_tdata[12]", "m_axis_tdata[13]", "m_axis_tdata[14]", "m_axis_tdata[15]",
         "m_axis_tdata[22]", "m_axis_tdata[23]",
         "m_axis_tdata[30]", "m_axis_tdata[31]",
         "s_axil_bresp", "s_axil_rresp"]
reason = "reserved report bits are 0 by the report format, and every AXI4-Lite response is OKAY"

[[allow]]
what = "unread_input"
names = ["s_axil_arprot", "s_axil_awprot", "s_axil_wstrb",
         "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
         "s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]",
         "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]"]
reason = "the protection and strobe inputs are ignored (whole-word writes), configuration registers are at most 10 bits wide, and sample bits outside I [11:0] and Q [27:16] carry nothing"

# DECKS
# The kit's extra DRC rules run on one core and take over an hour on this die; a release
# over 10,000 cells leaves them out too.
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

# BENCHES
# The clock gate bench binds a checker to the kit's clock gate cell, which the design's bench
# may not do, so it stands apart and runs for coverage and mutants only.
[[extra_bench]]
top = "clock_gate_tb"
files = ["tb/clock_gate_tb.sv"]
plusargs = ["+seed=1"]

# POWER
# The sustained workload at typical must draw at most 65.0 mW. The SRAMs' part is counted
# from their accesses in the workload and added through signoff/macro_power.toml, because
# the timer takes each SRAM's enables as independent.
[[goal]]
figure = "power_mw"
max = 65.0
