# MODE
# Sign-off sets SIGNOFF_MODE to func or shift. Without it the layout flow times the
# functional clocks and leaves scan_en and test_mode free, so that shift paths also
# get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "bdet.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "shift"} {
    set clk_period 20.0
    set axil_period 20.0
} else {
    set clk_period 7.2727
    set axil_period 14.5454
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axil_clk -period $axil_period -waveform [list 0 [expr {$axil_period / 2}]] [get_ports axil_clk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Both clocks come from one source and are timed together. The chip allows 0.1 ns of
# skew between the two clock pins, which is added on the paths that cross.
foreach {launch capture} {clk axil_clk axil_clk clk} {
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup 0.32
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold 0.15
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# The tester holds both controls in each sign-off mode.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]     ;# functional mode, scan muxes pass D
    set_case_analysis 0 [get_ports test_mode]   ;# functional mode, resets through synchronizers
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]     ;# shift mode, scan muxes pass SCD
    set_case_analysis 1 [get_ports test_mode]   ;# shift mode, tester drives the resets
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# FANOUT
# The kit's Liberty sets default_max_fanout 8, and the sign-off holds every net to it,
# clock nets included, so the limit is the kit's and this line only restates it. Slew and
# load would allow far more: a drive-1 cell may drive 0.3 pF at the slow corner, and a
# load with its share of wire (2.7 fF of pin, about 20 um at 0.17 fF/um) is about 6 fF, so
# about 48 loads. Placement without this line, or with 1000 here, keeps the same limit
# (runs place-09 and place-10).
set_max_fanout 8 [current_design]

# PORT DELAYS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axil_outside [at_mean_arrival axil_clk]

# Samples
set_input_delay {*}$clk_outside -max 2.9 [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_output_delay {*}$clk_outside -max 2.9 [get_ports s_axis_tready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports s_axis_tready]

# Reports
set_input_delay {*}$clk_outside -max 3.3 [get_ports m_axis_tready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$clk_outside -max 3.3 [get_ports {m_axis_tdata[*] m_axis_tvalid}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {m_axis_tdata[*] m_axis_tvalid}]

# AXI4-Lite
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awprot[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
    s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arprot[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$axil_outside -max 7.3 $axil_inputs
set_input_delay {*}$axil_outside -min 0.0 $axil_inputs
set_output_delay {*}$axil_outside -max 7.3 $axil_outputs
set_output_delay {*}$axil_outside -min 0.0 $axil_outputs

# Memory test
set bist_inputs [get_ports {bist_en bist_men[*] bist_wen bist_ren bist_addr[*] bist_din[*] bist_bm[*] bist_sel[*]}]
set_input_delay {*}$clk_outside -max 3.6 $bist_inputs
set_input_delay {*}$clk_outside -min 0.0 $bist_inputs
set_output_delay {*}$clk_outside -max 3.6 [get_ports {bist_dout[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {bist_dout[*]}]

# Scan
# Chain 7 runs on axil_clk and the other chains on clk. The controls reach both domains.
set scan_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_outside -max 2.0 $scan_controls
set_input_delay {*}$clk_outside -min 0.0 $scan_controls
set_input_delay {*}$axil_outside -max 2.0 -add_delay $scan_controls
set_input_delay {*}$axil_outside -min 0.0 -add_delay $scan_controls
set_input_delay {*}$clk_outside -max 2.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$axil_outside -max 2.0 [get_ports {scan_in[7]}]
set_input_delay {*}$axil_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$clk_outside -max 2.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$axil_outside -max 2.0 [get_ports {scan_out[7]}]
set_output_delay {*}$axil_outside -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# rst_n and axil_rst_n assert asynchronously and are released through two-flop
# synchronizers in each domain they clear, so they have no clock at the port. The bound
# keeps the assertion inside one clk period, and there is no hold relation to check.
# Where test_mode may be high (shift mode, and the flow, which leaves it free) the tester
# drives the resets through the bypass to every flop, within half a shift period.
set reset_bound [expr {$mode eq "func" ? 5.0 : 10.0}]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}]    ;# asynchronous reset assertion
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]    ;# asynchronous assertion, no hold relation

# TEST MODE IN THE FLOW
# test_mode is set before the clocks start and held through the whole test, so its path
# through the reset bypass to every reset pin is never timed at speed. Sign-off modes
# hold it by case analysis and never see this exception.
if {$mode eq "flow"} {
    set_false_path -from [get_ports test_mode]
}

# SRAM TEST ENABLE
# The second BIST stage drives A_BIST_EN on every SRAM, and the SRAM Liberty has no
# timing arc on that pin. Functional and test accesses stay off for two cycles around
# each change, so the net must settle within one clk period less the pin's setup.
set_max_delay 5.0 -to [get_pins -hierarchical */A_BIST_EN]    ;# no Liberty arc on A_BIST_EN
