set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set view_dir $build_dir/handoff
set corner $::env(BOUNDARY_CORNER)
set mode [expr {[info exists ::env(BOUNDARY_MODE)] ? $::env(BOUNDARY_MODE) : "func"}]
if {$mode ni {func shift}} {
    error "check_boundary: unknown mode $mode"
}
set model [expr {$mode eq "func" ? "bdet_$corner" : "bdet_shift_$corner"}]
set library_file [expr {[info exists ::env(BOUNDARY_LIBERTY)] ? $::env(BOUNDARY_LIBERTY) : "$view_dir/$model.lib"}]
set report_file [expr {[info exists ::env(BOUNDARY_REPORT)] ? $::env(BOUNDARY_REPORT) : "$view_dir/work/boundary_${mode}_$corner.rpt"}]
set cell_libraries {
    slow sg13g2_stdcell_slow_1p08V_125C.lib
    typ  sg13g2_stdcell_typ_1p20V_25C.lib
    fast sg13g2_stdcell_fast_1p32V_m40C.lib
}

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

# Port budgets of the specification: clock and external delay (ns), first match wins
set budgets {
    s_axis_*        clk      2.9
    m_axis_*        clk      3.3
    s_axil_*        axil_clk 7.3
    bist_*          clk      3.6
    {scan_out\[7\]} axil_clk 2.0
    scan_out*       clk      2.0
}

# In shift mode the tester drives the scan inputs and scan_en 2 ns after its clock edge,
# and the other ports keep their functional budgets.
if {$mode eq "shift"} {
    set budgets [concat {
        {scan_in\[7\]} axil_clk           2.0
        scan_in*        clk                2.0
        scan_en         {clk axil_clk}     2.0
    } $budgets]
}

# Ports that carry nothing, by the interface specification
set unused {
    {s_axis_tdata\[1[2-5]\]} {s_axis_tdata\[2[89]\]} {s_axis_tdata\[3[01]\]}
    {m_axis_tdata\[1[0-5]\]} {m_axis_tdata\[2[23]\]} {m_axis_tdata\[3[01]\]}
    s_axil_awprot* s_axil_arprot* s_axil_wstrb* s_axil_bresp* s_axil_rresp*
    {s_axil_wdata\[1[0-9]\]} {s_axil_wdata\[2[0-9]\]} {s_axil_wdata\[3[01]\]}
}

# Ports without a functional budget
set untimed {
    clk       "clock"
    axil_clk  "clock"
    rst_n     "asynchronous reset"
    axil_rst_n "asynchronous reset"
    scan_en   "shift mode only"
    test_mode "shift mode only"
    scan_in*  "shift mode only"
}
if {$mode eq "shift"} {
    dict set untimed test_mode "held at 1 in shift mode"
}

# LIBRARIES
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/[dict get $cell_libraries $corner]
read_liberty $library_file
set library [get_name [get_libs bdet*]]

# WRAPPER
# The block's pins become the ports of a one-instance top, as the chip's netlist would
# connect them.
set directions {}
set bits {}
foreach pin [get_lib_pins $library/bdet/*] {
    if {[$pin is_bus]} continue
    set name [get_name $pin]
    set bit ""
    regexp {^(\w+)\[(\d+)\]$} $name -> name bit
    dict set directions $name [get_property $pin direction]
    if {$bit ne ""} { dict lappend bits $name $bit }
}
set declarations {}
set connections {}
dict for {name direction} $directions {
    set range ""
    if {[dict exists $bits $name]} {
        set indices [lsort -integer [dict get $bits $name]]
        set range "\[[lindex $indices end]:[lindex $indices 0]\] "
    }
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
}
set wrapper_file [file rootname $report_file].v
set wrapper [open $wrapper_file w]
puts $wrapper "module bdet_boundary ([join [dict keys $directions] {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  bdet block ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $wrapper_file
link_design bdet_boundary

# CLOCKS
# Both clocks come from one source with aligned rising edges, and the chip keeps their
# pins within 0.1 ns of each other, which paths between them see as uncertainty.
if {$mode eq "shift"} {
    create_clock -name clk -period 20.0 [get_ports clk]
    create_clock -name axil_clk -period 20.0 -waveform {0 10.0} [get_ports axil_clk]
} else {
    create_clock -name clk -period 7.2727 [get_ports clk]
    create_clock -name axil_clk -period 14.5454 -waveform {0 7.2727} [get_ports axil_clk]
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
foreach {launch capture} {clk axil_clk axil_clk clk} {
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup 0.32
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold 0.15
}
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# The views hold the block's delays without derates, so the timer derates them by the
# specification's 5% as it does every other cell.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# External delays count from the block's mean clock arrival at its registers, early and
# late as the views measured it, so that the chip's registers are balanced with the
# block's.
set latency_file $view_dir/work/latency_${mode}_$corner.txt
set handle [open $latency_file]
foreach line [split [read $handle] \n] {
    if {[regexp {^(\w+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)} $line -> clock early mean late earliest latest]} {
        dict set arrival $clock [list $early $mean $late $earliest $latest]
    }
}
close $handle
foreach clock {clk axil_clk} {
    if {![dict exists $arrival $clock]} { fail "$latency_file gives no arrival of $clock" }
}
if {[llength $failures]} { exit 1 }

proc budget_of {name} {
    foreach {pattern clock delay} $::budgets {
        if {[string match $pattern $name]} { return [list $clock $delay] }
    }
    return {}
}
proc match_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
set ports [concat [all_inputs] [all_outputs]]
foreach port $ports {
    set name [get_full_name $port]
    set budget [budget_of $name]
    if {![llength $budget]} continue
    lassign $budget clocks delay
    set added {}
    foreach clock $clocks {
        lassign [dict get $arrival $clock] early mean late
        if {[get_property $port direction] eq "input"} {
            set_input_delay -clock $clock -max [expr {$delay + $late}] {*}$added $port
            set_input_delay -clock $clock -min $early {*}$added $port
        } else {
            set_output_delay -clock $clock -max [expr {$delay - $early}] {*}$added $port
            set_output_delay -clock $clock -min [expr {-$late}] {*}$added $port
        }
        set added -add_delay
    }
}

# SLACK AT EVERY PORT
set report [open $report_file w]
puts $report "boundary timing of $library_file, mode $mode, corner $corner"
foreach clock {clk axil_clk} {
    puts $report [format "clock %s: mean arrival at the registers %.3f ns (early %.3f, late %.3f), earliest %.3f, latest %.3f" \
        $clock {*}[lrange [dict get $arrival $clock] 1 1] {*}[lrange [dict get $arrival $clock] 0 0] \
        {*}[lrange [dict get $arrival $clock] 2 4]]
}
puts $report [format "%-20s %-6s %-12s %6s %9s %9s" port dir clock budget setup hold]
set worst {}
foreach port [lsort -dictionary -index 0 [lmap port $ports { list [get_full_name $port] $port }]] {
    lassign $port name port
    set direction [get_property $port direction]
    set budget [budget_of $name]
    set group [regsub {\[\d+\]$} $name {}]
    if {![llength $budget] || [match_any $name $unused]} {
        set reason "carries nothing"
        dict for {pattern text} $untimed {
            if {[string match $pattern $name]} { set reason $text }
        }
        puts $report [format "%-20s %-6s %s" $name $direction $reason]
        continue
    }
    lassign $budget clocks delay
    set clock [join $clocks ,]
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    set shown [lmap slack [list $setup $hold] {
        expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.3f $slack] : "none"}
    }]
    puts $report [format "%-20s %-6s %-12s %6.2f %9s %9s" $name $direction $clock $delay {*}$shown]
    foreach {check slack} [list setup $setup hold $hold] {
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            fail "$name has no $check path in $mode mode at $corner"
            continue
        }
        if {$slack < 0} {
            fail [format "%s misses %s by %.3f ns in %s mode at %s" $name $check [expr {-$slack}] $mode $corner]
        }
        set key [list $group $direction $check]
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slack $name]
        }
    }
}
puts $report "worst slack by interface (ns)"
foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] slack name
    puts $report [format "  %-16s %-6s %-5s %7.3f  %s" {*}$key $slack $name]
}
close $report
puts [exec grep -A100 "^worst slack" $report_file]
if {[llength $failures]} {
    puts "BOUNDARY CHECK FAILED in $mode mode at $corner: [llength $failures] faults"
    exit 1
}
puts "BOUNDARY CHECK PASSED in $mode mode at $corner"
