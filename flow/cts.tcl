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

# Mean clk arrival less mean axil_clk arrival, at slow and fast.
proc clock_offsets {} {
    lmap scene {slow fast} {
        expr {[mean [register_arrivals clk $scene]] - [mean [register_arrivals axil_clk $scene]]}
    }
}

# DESIGN
read_db $build_dir/place/bdet.odb
read_sdc $sdc_file
source flow/rc.tcl
set_dont_use $dont_use_cells
estimate_parasitics -placement
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# REGION LIFTED FOR THE TREE
# The tree builder places no buffer inside a placement region, so with the region in place
# the combiner's registers hung on leaves up to 300 um long from outside it. The region
# comes down for the tree build and goes up again, with the same box and members, after it.
set region [$block findRegion combiner]
set region_type [$region getRegionType]
set box [lindex [$region getBoundaries] 0]
set region_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set region_members {}
foreach group [$region getGroups] {
    foreach instance [$group getInsts] {
        lappend region_members $instance
        $group removeInst $instance
    }
    odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $region

# GATES AT THEIR BANKS
# A clock gate drives one bank through its own subtree, so it is moved to the centre of
# the registers that it clocks. The subtree then stays short, and the enable path, which
# starts among the same registers, too.
set moved_gates 0
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set xs {}
    set ys {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    $gate setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
    incr moved_gates
}
detailed_placement
puts "clock gates moved to their banks: $moved_gates"

# CLOCK TREES
# Only the leaves get a cell of their own choice. The levels above keep the builder's
# default slew aim, because a looser one made the tree about 0.3 ns slower.
# The tree builder stops on a dont_touch sink, so the spare flops are free only while it
# runs, and no repair resizes them.
source flow/spares.tcl
spare_flops_touch 0
set_cts_config -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_leaf_sinks -sink_clustering_max_diameter $clock_leaf_diameter
clock_tree_synthesis -sink_clustering_buffer $clock_leaf_buffer \
    {*}[expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
spare_flops_touch 1
set_propagated_clock [all_clocks]

set region [odb::dbRegion_create $block combiner]
$region setRegionType $region_type
odb::dbBox_create $region {*}$region_box
set group [odb::dbGroup_create $region combiner]
foreach instance $region_members {
    $group addInst $instance
}
claim_region_cells
estimate_parasitics -placement

# SRAM CLOCK ADVANCE
# The SRAMs' data and mask pins ask for more hold than a register's clock to output gives.
# Each SRAM's clock pins therefore get a buffer of their own, which climbs the tree from
# the SRAM's leaf one net at a time until the advance measured at A_CLK meets the target
# at both corners. The buffer sits beside the driver of the net that it hangs on, so that
# the long wire to the SRAM loads only the SRAM's own branch. That wire gets repeaters,
# because unbuffered it left the north SRAMs short of the advance at fast, where wire
# delay shrinks less than cell delay.
set sram_clock_pins {A_CLK A_BIST_CLK}
set register_means [lmap scene {slow fast} { mean [register_arrivals clk $scene] }]
puts [format "SRAM advance: registers of clk at %.3f ns slow, %.3f ns fast mean latency (estimated)" \
    {*}$register_means]

proc sram_advances {name} {
    lmap scene {slow fast} register_mean $::register_means {
        with_output_to_variable text { report_arrival -scene $scene -digits 4 [get_pins $name/A_CLK] }
        regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text match late
        expr {$register_mean - $late}
    }
}

# Repeaters on a long SRAM branch, evenly spaced from its buffer to the SRAM
proc add_repeaters {buffer name} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set sram_pin [[$block findInst $name] findITerm A_CLK]
    lassign [$sram_pin getAvgXY] found sram_x sram_y
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {(abs($sram_x - $buffer_x) + abs($sram_y - $buffer_y)) / double($units)}]
    set count [expr {int($distance / $::sram_repeater_distance)}]
    set load_pin $sram_pin
    set loads [get_pins [lmap pin $::sram_clock_pins { string cat $name / $pin }]]
    set repeaters {}
    for {set index $count} {$index >= 1} {incr index -1} {
        set fraction [expr {double($index) / ($count + 1)}]
        set x [expr {($buffer_x + $fraction * ($sram_x - $buffer_x)) / $units}]
        set y [expr {($buffer_y + $fraction * ($sram_y - $buffer_y)) / $units}]
        insert_buffer -buffer_cell $::sram_clock_buffer -load_pins $loads -location [list $x $y] \
            -buffer_name sram_clock_repeater -net_name sram_clock_net
        set repeater [[[$load_pin getNet] getFirstOutput] getInst]
        lappend repeaters $repeater
        set load_pin [$repeater findITerm A]
        set loads [get_pins [$repeater getName]/A]
    }
    return $repeaters
}

proc remove_repeater {repeater} {
    set input [[$repeater findITerm A] getNet]
    set output [[$repeater findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $repeater} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $output
}

set advance_rows {}
foreach macro [get_cells -hierarchical *u_macro] {
    set master [get_property $macro ref_name]
    if {![dict exists $sram_clock_advance $master]} continue
    set name [get_full_name $macro]
    set needed [dict get $sram_clock_advance $master]
    set before [lindex [sram_advances $name] 0]
    set instance [$block findInst $name]
    set leaf [[$instance findITerm A_CLK] getNet]

    set loads {}
    foreach pin_name $sram_clock_pins {
        set iterm [$instance findITerm $pin_name]
        $iterm disconnect
        $iterm connect $leaf
        lappend loads [get_pins $name/$pin_name]
    }
    lassign [[$instance findITerm A_CLK] getAvgXY] found x y
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins $loads \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name sram_clock_buffer -net_name sram_clock_net
    set buffer [[[[$instance findITerm A_CLK] getNet] getFirstOutput] getInst]

    set tap $leaf
    set repeaters {}
    while {1} {
        estimate_parasitics -placement
        set advances [sram_advances $name]
        if {[lindex $advances 0] >= [lindex $needed 0] + $sram_advance_margin
                && [lindex $advances 1] >= [lindex $needed 1] + $sram_advance_margin} break
        set driver [$tap getFirstOutput]
        if {$driver eq "NULL"} break
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set tap [$input getNet]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $tap
        if {[$tap getFirstOutput] ne "NULL"} {
            set driver [$tap getFirstOutput]
        }
        $buffer setLocation {*}[[$driver getInst] getLocation]
        foreach repeater $repeaters {
            remove_repeater $repeater
        }
        set repeaters [add_repeaters $buffer $name]
    }

    # Tree buffers left without a load are taken out.
    set net $leaf
    while {$net ne $tap && [llength [$net getITerms]] == 1 && [$net getFirstOutput] ne "NULL"} {
        set orphan [$net getFirstOutput]
        set upper [[[$orphan getInst] findITerm A] getNet]
        odb::dbInst_destroy [$orphan getInst]
        odb::dbNet_destroy $net
        set net $upper
    }
    lappend advance_rows $name $master $before [$tap getName] [llength $repeaters]
}
estimate_parasitics -placement

# GATED BRANCHES
# The builder balances a gated branch against the free registers of clk only coarsely:
# small banks behind a gate came out up to 0.129 ns early at slow (run gating-02). Each
# branch that is early by more than the aim gets delay buffers ahead of its gate's clock
# pin, one at a time, while one more brings the worse of its two corners nearer.
proc branch_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set instance [$iterm getInst]
        set output [$instance findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend sinks {*}[branch_sinks [$output getNet]]
        } elseif {![[$instance getMaster] isBlock]} {
            lappend sinks [$instance getName]
        }
    }
    return $sinks
}

proc branch_arrivals {gate_of} {
    set block [ord::get_db_block]
    set arrivals [dict create]
    foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
        set instance [$block findInst [get_full_name [get_property $pin instance]]]
        if {[[$instance getMaster] isBlock]} continue
        set branch [expr {[dict exists $gate_of [$instance getName]] ? [dict get $gate_of [$instance getName]] : "free"}]
        foreach scene {slow fast} {
            with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
            if {[regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text match late]} {
                dict lappend arrivals $branch,$scene $late
            }
        }
    }
    return $arrivals
}

proc branch_offsets {gate_of} {
    set arrivals [branch_arrivals $gate_of]
    set free [lmap scene {slow fast} { mean [dict get $arrivals free,$scene] }]
    set offsets [dict create]
    foreach key [dict keys $arrivals *,slow] {
        set gate [lindex [split $key ,] 0]
        if {$gate eq "free"} continue
        dict set offsets $gate [lmap scene {slow fast} base $free { expr {[mean [dict get $arrivals $gate,$scene]] - $base} }]
    }
    return $offsets
}

set gate_of [dict create]
set gate_names {}
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
    lappend gate_names [$gate getName]
    foreach sink [branch_sinks [[$gate findITerm GCLK] getNet]] {
        dict set gate_of $sink [$gate getName]
    }
}
set branch_delays 0
set branch_climbs 0
set offsets [branch_offsets $gate_of]
# A late branch first climbs one level: its gate takes its clock from the net above its
# leaf buffer, which leaves it early, and the delay buffers below bring it back.
dict for {gate offset} $offsets {
    if {[lindex $offset 0] <= $gate_branch_aim} continue
    set clock_pin [[$block findInst $gate] findITerm CLK]
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
    set parent [[[$driver getInst] findITerm A] getNet]
    if {[llength [$parent getITerms]] > $clock_leaf_sinks} continue
    $clock_pin disconnect
    $clock_pin connect $parent
    incr branch_climbs
}
if {$branch_climbs} {
    estimate_parasitics -placement
    set offsets [branch_offsets $gate_of]
}
for {set round 0} {$round < $gate_delay_rounds} {incr round} {
    set added {}
    dict for {gate offset} $offsets {
        if {[lindex $offset 0] >= -$gate_branch_aim} continue
        set instance [$block findInst $gate]
        lassign [$instance getLocation] x y
        insert_buffer -buffer_cell $gate_delay_buffer -load_pins [get_pins $gate/CLK] \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name gate_clock_delay -net_name gate_clock_delay_net
        lappend added $gate [[[[$instance findITerm CLK] getNet] getFirstOutput] getInst] $offset
    }
    if {![llength $added]} break
    estimate_parasitics -placement
    set offsets [branch_offsets $gate_of]
    foreach {gate buffer before} $added {
        set after [dict get $offsets $gate]
        if {max(abs([lindex $after 0]), abs([lindex $after 1])) >= max(abs([lindex $before 0]), abs([lindex $before 1]))} {
            set input [[$buffer findITerm A] getNet]
            set output [[$buffer findITerm X] getNet]
            [[$block findInst $gate] findITerm CLK] disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            [[$block findInst $gate] findITerm CLK] connect $input
            dict set offsets $gate $before
        } else {
            incr branch_delays
        }
    }
    estimate_parasitics -placement
}
puts "gated branches: $branch_climbs gates a level up, $branch_delays delay buffers ahead of gates"

# AXI4-LITE CLOCK BALANCE
# The chip delivers clk and axil_clk aligned, and axil_clk's 59 registers sit behind a
# tree far shallower than clk's. Clock buffers ahead of its root delay it to the clk
# registers' mean. Stages are added while one more would bring the worse of the two
# corners nearer, because a buffer chain scales between corners a little less than a
# tree with long wires.
set axil_root [[lindex [[[$block findBTerm axil_clk] getNet] getITerms] 0] getInst]
set offsets [clock_offsets]
set step {0.0 0.0}
set axil_delay_buffers 0
while {[lindex $offsets 0] > 0} {
    lassign $offsets slow fast
    lassign $step slow_step fast_step
    if {$axil_delay_buffers && max(abs($slow - $slow_step), abs($fast - $fast_step)) >= max(abs($slow), abs($fast))} {
        break
    }
    lassign [$axil_root getLocation] x y
    insert_buffer -buffer_cell $axil_delay_buffer -load_pins [get_pins [$axil_root getName]/A] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name axil_clock_delay -net_name axil_clock_delay_net
    set axil_root [[[[$axil_root findITerm A] getNet] getFirstOutput] getInst]
    incr axil_delay_buffers
    estimate_parasitics -placement
    set previous $offsets
    set offsets [clock_offsets]
    set step [lmap before $previous after $offsets { expr {$before - $after} }]
}
puts [format "axil_clk: %d delay buffers, clk less axil_clk %.3f ns slow, %.3f ns fast (estimated)" \
    $axil_delay_buffers {*}$offsets]

claim_region_cells
detailed_placement
estimate_parasitics -placement

set advance_report [open $stage_dir/sram_advance.rpt w]
puts $advance_report [format "%-48s %-32s %7s %7s %7s %7s %7s  %-20s %s" SRAM master \
    "before" "needed" "slow" "needed" "fast" tap repeaters]
set register_means [lmap scene {slow fast} { mean [register_arrivals clk $scene] }]
foreach {name master before tap repeaters} $advance_rows {
    lassign [dict get $sram_clock_advance $master] slow_needed fast_needed
    lassign [sram_advances $name] slow fast
    puts $advance_report [format "%-48s %-32s %7.3f %7.3f %7.3f %7.3f %7.3f  %-20s %d" $name $master \
        $before $slow_needed $slow $fast_needed $fast $tap $repeaters]
}
close $advance_report

# SRAM HOLD
# Worst hold slack on each SRAM pin group at both corners, once on the tree alone and once
# after hold repair.
proc report_sram_hold {channel title} {
    puts $channel $title
    puts $channel [format "%-48s %-5s %8s %8s %8s %8s" SRAM corner data mask bist_data bist_other]
    foreach macro [get_cells -hierarchical *u_macro] {
        set name [get_full_name $macro]
        foreach corner {slow fast} {
            set row [list $name $corner]
            foreach pattern {A_DIN* A_BM* {A_BIST_DIN* A_BIST_BM*} {A_BIST_ADDR* A_BIST_MEN A_BIST_WEN A_BIST_REN}} {
                set pins [get_pins [lmap pin $pattern { string cat $name / $pin }]]
                with_output_to_variable text { report_checks -path_delay min -corner $corner -to $pins -format end }
                lappend row [expr {[regexp {(-?[0-9.]+) \((VIOLATED|MET)\)} $text match slack] ? $slack : "-"}]
            }
            puts $channel [format "%-48s %-5s %8s %8s %8s %8s" {*}$row]
        }
    }
}

# TIMING REPAIR
# Port delays follow the tree from here on, so the constraints are read again.
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sram_report [open $stage_dir/sram_hold.rpt w]
report_sram_hold $sram_report "tree alone"
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
claim_region_cells
detailed_placement
check_placement
estimate_parasitics -placement
puts $sram_report ""
report_sram_hold $sram_report "after hold repair"
close $sram_report
puts [exec cat $stage_dir/sram_advance.rpt $stage_dir/sram_hold.rpt]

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

# Buffers, leaves and arrivals of each tree
proc tree_cells {net} {
    set buffers 0
    set leaves {}
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set instance [$iterm getInst]
        set output [$instance findITerm X]
        if {$output eq "NULL"} { set output [$instance findITerm GCLK] }
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            if {[string match sg13g2_buf_* [[$instance getMaster] getName]]} { incr buffers }
            lassign [tree_cells [$output getNet]] below_buffers below_leaves
            incr buffers $below_buffers
            lappend leaves {*}$below_leaves
        } else {
            incr sinks
        }
    }
    if {$sinks} { lappend leaves $sinks }
    list $buffers $leaves
}

set clock_report [open $stage_dir/clock.rpt w]
puts $clock_report [format "%-9s %7s %6s %9s   %-5s %7s %7s %7s %7s" clock buffers leaves "sinks/leaf" \
    corner mean min max spread]
foreach clock {clk axil_clk} {
    lassign [tree_cells [[$block findBTerm $clock] getNet]] buffers leaves
    foreach scene {slow fast} {
        set arrivals [register_arrivals $clock $scene]
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        puts $clock_report [format "%-9s %7d %6d %9.2f   %-5s %7.3f %7.3f %7.3f %7.3f" $clock $buffers \
            [llength $leaves] [mean $leaves] $scene [mean $arrivals] $low $high [expr {$high - $low}]]
    }
}
puts $clock_report [format "clk less axil_clk: %.3f ns slow, %.3f ns fast" {*}[clock_offsets]]
puts $clock_report [format "%-20s %-5s %8s %8s" crossing corner setup hold]
foreach {launch capture} {clk axil_clk axil_clk clk} {
    foreach corner {slow fast} {
        set row [list "$launch to $capture" $corner]
        foreach side {max min} {
            with_output_to_variable text {
                report_checks -path_delay $side -corner $corner -from [get_clocks $launch] -to [get_clocks $capture] -format end
            }
            lappend row [expr {[regexp {(-?[0-9.]+) \((VIOLATED|MET)\)} $text match slack] ? $slack : "-"}]
        }
        puts $clock_report [format "%-20s %-5s %8s %8s" {*}$row]
    }
}
set branch_arrivals [branch_arrivals $gate_of]
set free_means [lmap scene {slow fast} { mean [dict get $branch_arrivals free,$scene] }]
set gate_report [open $stage_dir/gates.rpt w]
puts $gate_report [format "free registers of clk: %d, mean %.3f ns slow, %.3f ns fast" \
    [llength [dict get $branch_arrivals free,slow]] {*}$free_means]
puts $gate_report [format "%-60s %9s %8s %8s %8s %8s" gate registers slow fast "slow off" "fast off"]
set worst_offset 0.0
set gated 0
foreach name $gate_names {
    if {![dict exists $branch_arrivals $name,slow]} {
        puts $gate_report [format "%-60s %9d" $name 0]
        continue
    }
    set count [llength [dict get $branch_arrivals $name,slow]]
    incr gated $count
    set means [lmap scene {slow fast} { mean [dict get $branch_arrivals $name,$scene] }]
    set offsets [lmap value $means free $free_means { expr {$value - $free} }]
    foreach offset $offsets {
        if {abs($offset) > abs($worst_offset)} { set worst_offset $offset }
    }
    puts $gate_report [format "%-60s %9d %8.3f %8.3f %+8.3f %+8.3f" $name $count {*}$means {*}$offsets]
}
puts $gate_report [format "gates %d, gated registers %d, worst branch offset %+.3f ns" \
    [llength $gate_names] $gated $worst_offset]
close $gate_report
puts [exec tail -1 $stage_dir/gates.rpt]

set hold_buffers [llength [lsearch -all -glob [lmap instance [$block getInsts] { $instance getName }] hold*]]
puts $clock_report "hold buffers: $hold_buffers"
close $clock_report
puts [exec cat $stage_dir/clock.rpt]

write_db $stage_dir/bdet.odb
write_sdc $stage_dir/bdet.sdc
