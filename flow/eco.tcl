source flow/load.tcl
set_thread_count $threads
set stage_dir $build_dir/eco
file mkdir $stage_dir

# COMBINER REGION
# Cells added here belong to no group, so the legalizer would push those that lie in the
# combiner's exclusive region out past the SRAM rows, far from their nets. Each one inside
# the region joins its group before legalization. A cell in the halo beside the region
# stays out of the group, because the legalizer does not pull group members in.
proc claim_region_cells {} {
    set block [ord::get_db_block]
    set region [$block findRegion combiner]
    if {$region eq "NULL"} return
    set group [lindex [$region getGroups] 0]
    set box [lindex [$region getBoundaries] 0]
    set margin 0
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

# DESIGN
read_db $build_dir/final/bdet.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal3-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# PARASITICS
# The repair times the final layout on openroad's extraction of its DEF, as sign-off
# extracts it. The router's own extraction reads setup about 80 ps worse (run rc-01).
file copy -force $build_dir/final/bdet.spef $stage_dir/before.spef
read_corner_spefs $stage_dir/before.spef
set before [open $stage_dir/before.txt w]
foreach corner {slow fast} {
    foreach side {-max -min} {
        puts $before [list $corner $side [worst_slack $side -corner $corner] \
            [total_negative_slack $side -corner $corner]]
    }
}
close $before

# The cells and the pin count of each net before the repair show afterwards what changed.
set masters {}
foreach instance [$block getInsts] {
    dict set masters [$instance getName] [[$instance getMaster] getName]
}
set pin_counts {}
foreach net [$block getNets] {
    dict set pin_counts [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# REPAIR
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $eco_hold_margin

# FUNCTIONAL SETUP MARGIN
# The fill, drawn after this stage, slows most the worst functional paths where weak
# drivers load long nets, as on the port paths from s_axis_tvalid into the counters (207 ps
# in run signoff-16, against the limit of 150 ps). They are repaired in functional mode up
# to a wider margin, because the flow's own mode also times the shift paths at the
# functional period and would spend the repair on them.
set ::SIGNOFF_MODE func
read_sdc $sdc_file
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin $eco_func_setup_margin

# Only new and resized cells may move. The others are locked around legalization and
# released after it, so that their wires stay valid.
set changed {}
set locked {}
foreach instance [$block getInsts] {
    set name [$instance getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$instance getMaster] getName]} {
        lappend changed $instance
    } elseif {[$instance getPlacementStatus] eq "PLACED"} {
        $instance setPlacementStatus LOCKED
        lappend locked $instance
    }
}
claim_region_cells
detailed_placement
foreach instance $locked {
    $instance setPlacementStatus PLACED
}

# Nets on a changed cell, new nets and nets whose pins changed lose their wires and are
# routed again.
set touched {}
foreach instance $changed {
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $pin_counts $name] || [dict get $pin_counts $name] != $count} { dict set touched $name $net }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $changed] cells new or resized, [dict size $touched] nets routed again"
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter 40 -verbose 1
source flow/open_nets.tcl
reroute_open_nets $stage_dir
set violations 0
foreach report [list $stage_dir/drc.rpt $stage_dir/drc_open.rpt] {
    if {[file exists $report]} {
        incr violations [regexp -all -line {^\s*violation type} [exec cat $report]]
    }
}

# FILL AND SUPPLIES
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
check_placement
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]

# OUTPUTS
write_db $stage_dir/bdet.odb
write_def $stage_dir/bdet.def
write_verilog -remove_cells $fill_cells $stage_dir/bdet.v

# SPARE LIST
source flow/spares.tcl
write_spare_list $stage_dir/spares.txt

# STAGE FIGURES
set figures [open $stage_dir/figures.txt w]
puts $figures "cells new or resized [llength $changed]"
puts $figures "nets routed again [dict size $touched]"
puts $figures "router violations $violations"
puts $figures "antenna violations $antennas"
close $figures
