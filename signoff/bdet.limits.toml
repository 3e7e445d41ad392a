kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling: twice the planned 31,000 cells

[limits]
ir_drop_pct = 2.0                  # static drop per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1, TopMetal2 left to the chip

# CLOCKS
[[timing.clock]]
name = "clk"                       # core clock, 137.5 MHz
modes = ["func"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "axil_clk"                  # AXI4-Lite clock, synchronous divide-by-two of the core clock's source
modes = ["func"]
period_ns = 14.5454
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"                         # scan shift, 50 MHz
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

# PORTS
[[timing.port]]
name = "s_axis_*"                  # sample input, from the converter block next door
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "m_axis_*"                  # reports, to the demodulator cluster across the die
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "s_axil_*"                  # AXI4-Lite, on axil_clk
modes = ["func"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "bist_*"                    # SRAM test port, to the chip's memory-test controller
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"                         # clocks, resets and scan
driver = "sg13g2_buf_4"
load_ff = 20

# THROUGHPUT
[[goal]]
figure = "bench_cycles_per_subband"    # from the sustained workload's FIGURE cycles_per_subband
max = 4.0

# OUTLINE
# Fixed at RTL freeze: 48% utilization of the synthesized cells at scan size and the eight
# SRAMs, 1.5:1, core 2,098.08 x 1,398.60 um inside a die of 2,118.24 x 1,421.28 um.
[[goal]]
figure = "die_area_um2"
max = 3010613
