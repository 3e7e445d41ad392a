source flow/load.tcl
set_thread_count $threads
set stage_dir $build_dir/cts
file mkdir $stage_dir

# COMBINER REGION
# Cells added here belong to no group, so the legalizer would push those that lie in the
# combiner's exclusive region out past the SRAM rows, far from their nets. Each one inside
# the region, or in the SRAM halo beside it, joins its group before legalization.
proc claim_region_cells {} {
    set block [ord::get_db_block]
    set region [$block findRegion combiner]
    if {$region eq "NULL"} return
    set group [lindex [$region getGroups] 0]
    set box [lindex [$region getBoundaries] 0]
    set margin [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
    set claimed 0
    foreach instance [$block getInsts] {
        if {[$instance getGroup] ne "NULL" || [[$instance getMaster] isBlock]} continue
        lassign [$instance getLocation] x y
        if {$x >= [$box xMin] - $margin && $x < [$box xMax] + $margin
                && $y >= [$box yMin] - $margin && $y < [$box yMax] + $margin} {
            $group addInst $instance
            incr claimed
        }
    }
    puts "combiner region: $claimed new cells join its group"
}

# The tree builder leaves its buffers outside the exclusive region, up to 300 um from the
# registers they drive there. A leaf buffer whose loads lie in the region is moved to the
# middle of them, where claim_region_cells finds it.
proc centre_region_leaves {} {
    set block [ord::get_db_block]
    set region [$block findRegion combiner]
    if {$region eq "NULL"} return
    set box [lindex [$region getBoundaries] 0]
    set moved 0
    foreach instance [$block getInsts] {
        if {[$instance getGroup] ne "NULL" || ![string match sg13g2_buf_* [[$instance getMaster] getName]]} continue
        set output [$instance findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
        set xs {}
        set ys {}
        foreach iterm [[$output getNet] getITerms] {
            if {$iterm eq $output} continue
            if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set xs {}
                break
            }
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        if {![llength $xs]} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            $instance setLocation $x $y
            incr moved
        }
    }
    puts "combiner region: $moved leaf buffers moved to their registers"
}

# DESIGN
read_db $build_dir/place/bdet.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
estimate_parasitics -placement

# CLOCK TREES
# Liberty allows a fanout of 8, clock nets included, so leaves take 8 sinks at most. The
# builder buffers the long trunk from each south pin itself. No buffer distance is given,
# because a fixed one made the tree more than twice as deep and slow.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set_cts_config -buf_list $clock_buffers -root_buf sg13g2_buf_16 -sink_clustering_size 8
clock_tree_synthesis {*}[expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK ADVANCE
# The SRAMs' data and mask pins ask for more hold than a register's clock to output gives
# (hold_rising on A_DIN and A_BM in the slow Liberty). Each SRAM's clock pins therefore
# leave their leaf for the first net up the tree whose driver is early enough by the hold
# less that clock to output, and a buffer beside the macro drives them from there.
set sram_data_hold {
    RM_IHPSG13_1P_256x32_c2_bm_bist 0.85
    RM_IHPSG13_1P_256x48_c2_bm_bist 1.02
    RM_IHPSG13_1P_256x64_c2_bm_bist 0.99
    RM_IHPSG13_1P_64x64_c2_bm_bist  0.99
}
set launch_delay 0.30                       ;# register clock to output at slow, ns
set tap_buffer_delay 0.15                   ;# the new buffer and its short net, ns
set sram_clock_pins {A_CLK A_BIST_CLK}

set register_arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {![get_property [get_property $pin instance] is_macro]} {
        lappend register_arrivals [get_property $pin arrival_max_rise]
    }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts "SRAM advance: registers of clk at [format %.3f $register_mean] ns mean latency (slow, estimated)"

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set advance_rows {}
foreach macro [get_cells -hierarchical *u_macro] {
    set master [get_property $macro ref_name]
    if {![dict exists $sram_data_hold $master]} continue
    set name [get_full_name $macro]
    set advance [expr {[dict get $sram_data_hold $master] - $launch_delay}]
    set wanted [expr {$register_mean - $advance - $tap_buffer_delay}]
    set instance [$block findInst $name]
    set leaf [[$instance findITerm A_CLK] getNet]
    set before [get_property [get_pins $name/A_CLK] arrival_max_rise]

    # Walk up through the tree's buffers until one drives early enough.
    set tap $leaf
    while {1} {
        set driver [$tap getFirstOutput]
        if {$driver eq "NULL"} break
        set driver_name [$driver getName]
        if {[get_property [get_pins $driver_name] arrival_max_rise] <= $wanted} break
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set tap [$input getNet]
    }

    set loads {}
    foreach pin_name $sram_clock_pins {
        set iterm [$instance findITerm $pin_name]
        $iterm disconnect
        $iterm connect $tap
        lappend loads [get_pins $name/$pin_name]
    }
    lassign [[$instance findITerm A_CLK] getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name sram_clock_buffer -net_name sram_clock_net

    # Tree buffers left without a load are taken out.
    set net $leaf
    while {$net ne $tap && [llength [$net getITerms]] == 1 && [$net getFirstOutput] ne "NULL"} {
        set orphan [$net getFirstOutput]
        set upper [[[$orphan getInst] findITerm A] getNet]
        odb::dbInst_destroy [$orphan getInst]
        odb::dbNet_destroy $net
        set net $upper
    }
    lappend advance_rows $name $master $advance [$tap getName] $before
}
centre_region_leaves
claim_region_cells
detailed_placement
estimate_parasitics -placement

set advance_report [open $stage_dir/sram_advance.rpt w]
puts $advance_report [format "%-48s %-32s %8s %8s %8s  %s" SRAM master wanted before after tap]
foreach {name master advance tap before} $advance_rows {
    set after [get_property [get_pins $name/A_CLK] arrival_max_rise]
    puts $advance_report [format "%-48s %-32s %8.3f %8.3f %8.3f  %s" $name $master \
        $advance [expr {$register_mean - $before}] [expr {$register_mean - $after}] $tap]
}
close $advance_report

# TIMING REPAIR
# Port delays follow the tree from here on, so the constraints are read again.
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
claim_region_cells
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
set summary [open $stage_dir/timing.rpt w]
foreach corner {slow fast} {
    foreach {check side} {setup -max hold -min} {
        puts $summary [format "%-5s %-5s WNS %7.3f ns  TNS %9.3f ns" $corner $check \
            [worst_slack $side -corner $corner] [total_negative_slack $side -corner $corner]]
    }
}
close $summary
puts [exec cat $stage_dir/timing.rpt]

set sram_report [open $stage_dir/sram_hold.rpt w]
puts $sram_report [format "%-48s %-5s %8s %8s %8s %8s" SRAM corner data mask bist_data bist_other]
foreach macro [get_cells -hierarchical *u_macro] {
    set name [get_full_name $macro]
    foreach corner {slow fast} {
        set row [list $name $corner]
        foreach pattern {A_DIN* A_BM* {A_BIST_DIN* A_BIST_BM*} {A_BIST_ADDR* A_BIST_MEN A_BIST_WEN A_BIST_REN}} {
            set pins [get_pins [lmap pin $pattern { string cat $name / $pin }]]
            with_output_to_variable text { report_checks -path_delay min -corner $corner -to $pins -format end }
            lappend row [expr {[regexp {(-?[0-9.]+) \((VIOLATED|MET)\)} $text match slack] ? $slack : "-"}]
        }
        puts $sram_report [format "%-48s %-5s %8s %8s %8s %8s" {*}$row]
    }
}
close $sram_report
puts [exec cat $stage_dir/sram_hold.rpt]
with_output_to_variable clock_text { report_clock_latency }
set clock_report [open $stage_dir/clock.rpt w]
puts $clock_report $clock_text
close $clock_report

write_db $stage_dir/bdet.odb
write_sdc $stage_dir/bdet.sdc
