source flow/load.tcl
source flow/scan.tcl
source flow/buffer_census.tcl

read_db $build_dir/floorplan/bdet.odb
read_sdc $sdc_file
source flow/rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks]} {
    puts "ERROR unconstrained endpoints or unclocked registers"
    exit 1
}

# COMBINER PADDING
# The combiner region is sized for a lower density than the rest of the core. Its cells
# get padding so that they fill the whole band at the placement density instead of
# packing into one end of it.
set region [$block findRegion combiner]
set box [lindex [$region getBoundaries] 0]
set combiner_cells [get_cells $combiner_pattern]
set combiner_area 0.0
set combiner_sites 0
set combiner_count 0
foreach cell $combiner_cells {
    set master [[$block findInst [get_full_name $cell]] getMaster]
    if {[$master isBlock]} continue
    set combiner_area [expr {$combiner_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr combiner_sites [expr {[$master getWidth] / round($site_width * $dbu)}]
    incr combiner_count
}
set region_area [expr {double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
set region_density [expr {$combiner_area / $region_area}]
set combiner_padding [expr {max(0, round(($place_density / $region_density - 1.0) * $combiner_sites / $combiner_count / 2))}]
set_placement_padding -instances $combiner_cells -left $combiner_padding -right $combiner_padding
puts [format "COMBINER density %.3f, padding %d sites each side" $region_density $combiner_padding]

# GLOBAL PLACEMENT
set census $build_dir/place/buffers.txt
file delete $census
buffer_census $census floorplan
# The placer swells cells in congested places until global routes use 80% of the capacity
# in place of all of it. This stage's own measure cuts the capacity by the layer
# adjustments, which the placer does not see: over three draws of the placer's seed the
# default left overflow in the combiner region once (6 tracks; 60, 33 and 46 in all), 0.8
# never (23, 30 and 19 in all), at the same slack (run gating-02).
global_placement -timing_driven -routability_driven -routability_target_rc_metric 0.8 -density $place_density
buffer_census $census global_placement

# SPARE CELLS
source flow/spares.tcl
insert_spares

# SCAN CHAINS
stitch_scan_chains $scan_chains $scan_axil_chain $synchronizer_first_stage

# PORT BUFFERS
# Every port that switches gets its own buffer, so that the chip sees one known load and
# drive at each pin.
buffer_ports -inputs -outputs
buffer_census $census buffer_ports

# The reset ports' buffers must stay: a repair once took rst_n's away, and the port then
# met its synchronizer's flop directly.
foreach port {rst_n axil_rst_n} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}

# RESET TREE
# Timing-driven global placement buffers the reset net while the cells still lie in a heap.
# The tree then keeps that early shape: on the gated netlist its branches crossed the quad
# rows through the channels about 150 times per channel, and routing repairs made chains
# of up to 59 buffers on it (run gating-02). repair_design, given the bare net, built a
# tree 26 buffers deep. The tree's buffers are taken out here and the net is built again
# as a tree of the loads' places: each level splits its loads at the median of the longer
# side until at most eight remain in a group, and puts a buffer at each group's centre.
# Repairs must not size these buffers down: sized for slack and area they fell to the
# smallest buffer, whose long nets the noise checks then flagged and cut into chains.
proc reset_tree_buffers {root} {
    set buffers {}
    set frontier [list $root]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
                lappend buffers [$inst getName]
                lappend next [[$inst findITerm X] getNet]
            }
        }
        set frontier $next
    }
    return $buffers
}

proc split_loads {loads size} {
    set groups [expr {([llength $loads] + $size - 1) / $size}]
    if {$groups <= 1} {
        return [list $loads]
    }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set first [expr {round([llength $sorted] * double($groups / 2) / $groups)}]
    concat [split_loads [lrange $sorted 0 [expr {$first - 1}]] $size] [split_loads [lrange $sorted $first end] $size]
}

set reset_flop [lindex [lsearch -all -inline [lmap inst [$block getInsts] { $inst getName }] $reset_flop_pattern] 0]
if {$reset_flop eq ""} {
    error "place: no reset synchronizer stage matches $reset_flop_pattern"
}
set reset_root ""
foreach iterm [[[[$block findInst $reset_flop] findITerm Q] getNet] getITerms] {
    if {[string match *mux* [[[$iterm getInst] getMaster] getName]]} {
        set reset_root [[[$iterm getInst] findITerm X] getNet]
    }
}
if {$reset_root eq ""} {
    error "place: the reset synchronizer $reset_flop drives no test-mode multiplexer"
}
set reset_buffers [reset_tree_buffers $reset_root]
if {[llength $reset_buffers]} {
    remove_buffers {*}$reset_buffers
}
proc drive_group {group master name} {
    set block [ord::get_db_block]
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group]))}]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block [string map {reset_tree reset_net} $name]]
    $net setSigType SIGNAL
    foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $::reset_root
    lappend ::reset_tree $buffer
    list [$buffer findITerm A] $x $y
}

# The tree of each zone (the band, north and south of it, and west and east of it) comes
# to one buffer, so that only the trunks from the root cross the quad rows.
set dbu [$block getDbUnitsPerMicron]
set band [lindex [[$block findRegion combiner] getBoundaries] 0]
set zones {}
foreach iterm [$reset_root getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    if {$y >= [$band yMax]} {
        set zone north
    } elseif {$y < [$band yMin]} {
        set zone south
    } elseif {$x < [$band xMin]} {
        set zone west
    } elseif {$x >= [$band xMax]} {
        set zone east
    } else {
        set zone band
    }
    dict lappend zones $zone [list $iterm $x $y]
}
set reset_tree {}
set levels 0
set tops {}
dict for {zone loads} $zones {
    set level 0
    while {[llength $loads] > 1} {
        set master [[ord::get_db] findMaster [lindex $reset_tree_buffers [expr {min($level, [llength $reset_tree_buffers] - 1)}]]]
        set next {}
        set index 0
        foreach group [split_loads $loads $reset_tree_fanout] {
            lappend next [drive_group $group $master reset_tree_${zone}_${level}_$index]
            incr index
        }
        set loads $next
        incr level
    }
    set levels [expr {max($levels, $level)}]
    lappend tops {*}$loads
}
# The root buffer sits by the test-mode multiplexer, which lies by the reset pins.
set root_master [[ord::get_db] findMaster [lindex $reset_tree_buffers end]]
set root_pin [drive_group $tops $root_master reset_tree_root]
set mux_place [[[$reset_root getFirstOutput] getInst] getLocation]
[[lindex $root_pin 0] getInst] setLocation {*}$mux_place
set added [llength $reset_tree]
set level [expr {$levels + 1}]
foreach buffer $reset_tree {
    $buffer setDoNotTouch 1
}
puts [format "RESET tree of %s: %d buffers taken out, %d put in over %d levels" [$reset_root getName] \
    [llength $reset_buffers] $added $level]

spare_flops_touch 1

# REPAIR AND LEGALIZATION
# Buffers that placement and repair add belong to no group, so the legalizer would push
# those inside the combiner's exclusive region out past the SRAM rows, hundreds of
# microns from their nets. Each one that lies in the region joins its group first.
proc claim_region_cells {region} {
    set group [lindex [$region getGroups] 0]
    set box [lindex [$region getBoundaries] 0]
    set claimed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            $group addInst $inst
            incr claimed
        }
    }
    puts "COMBINER region claims $claimed new cells"
}
# A buffer on a store SRAM's read data that is not in the combiner's group is kept out of
# the band, so placement put some beyond the SRAM row, and the read data wires went round
# the SRAM: twelve read data pins drove up to 105 fF against their limit of 64 (run
# gating-02). Such buffers outside the band go beside their SRAM pin on the band's side,
# where the region then claims them.
proc pull_sram_buffers {region} {
    set block [ord::get_db_block]
    set box [lindex [$region getBoundaries] 0]
    set gap [expr {round(($::macro_halo + 2 * $::row_height) * [$block getDbUnitsPerMicron])}]
    set pulled 0
    foreach sram [$block getInsts] {
        if {![[$sram getMaster] isBlock] || ![string match $::combiner_pattern [$sram getName]]} continue
        set edge [$sram getBBox]
        foreach iterm [$sram getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            set y [expr {[$edge yMin] >= [$box yMax] ? [$edge yMin] - $gap : [$edge yMax] + $gap}]
            foreach load [[$iterm getNet] getITerms] {
                set inst [$load getInst]
                if {$inst eq $sram || [$inst getGroup] ne "NULL"} continue
                if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
                lassign [$inst getLocation] load_x load_y
                if {$load_y >= [$box yMin] && $load_y < [$box yMax]} continue
                $inst setLocation $x $y
                incr pulled
            }
        }
    }
    puts "SRAM read data buffers moved to their pins: $pulled"
}

estimate_parasitics -placement
repair_design
buffer_census $census repair_design
repair_timing -setup
buffer_census $census repair_timing
pull_sram_buffers $region
claim_region_cells $region
detailed_placement

# Legalization moves some cells by over a hundred microns, so a second, short pass
# repairs the paths that it lengthened.
estimate_parasitics -placement
repair_timing -setup
pull_sram_buffers $region
claim_region_cells $region
detailed_placement
check_placement -verbose
buffer_census $census placed
global_connect
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $build_dir/place/grid_$net.rpt} message]} {
        puts "ERROR power grid $net: $message"
        exit 1
    }
}

# TIMING
estimate_parasitics -placement
if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
    puts "ERROR unconstrained endpoints after scan stitching"
    exit 1
}
set report $build_dir/place/report.txt
set out [open $report w]
puts $out [format "setup_wns_slow_ns %.3f" [worst_slack -max -corner slow]]
puts $out [format "setup_tns_slow_ns %.3f" [total_negative_slack -max -corner slow]]
puts $out [format "hold_wns_slow_ns %.3f" [worst_slack -min -corner slow]]
puts $out [format "hold_wns_fast_ns %.3f" [worst_slack -min -corner fast]]
close $out
report_checks -path_delay max -corner slow -group_path_count 5 > $build_dir/place/setup_slow.rpt
report_checks -path_delay min -corner slow -group_path_count 5 > $build_dir/place/hold_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $build_dir/place/hold_fast.rpt

write_db $build_dir/place/bdet.odb
write_def $build_dir/place/bdet.def
write_verilog $build_dir/place/bdet.v

# AREA
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set out [open $report a]
puts $out "cells $cells"
puts $out [format "cell_area_um2 %.0f" $cell_area]
puts $out [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $out

# COMBINER REGION CONGESTION
# Global routing here only measures the overflow over the combiner region's box. The
# layer adjustments are set only now, because the placer reads them too and would
# swell the cells against capacity that only the detailed router needs.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $build_dir/place/congestion.rpt
# The router reports each congested gcell edge with its box and its overflow
# (usage over capacity). Edges whose centre lies in the region are summed.
set region_box [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
lassign $region_box region_llx region_lly region_urx region_ury
set edges 0
set overflow 0
set total_overflow 0
set congestion [open $build_dir/place/congestion.rpt]
while {[gets $congestion line] >= 0} {
    if {[regexp {congestion:(\d+)} $line -> amount]} {
        set excess $amount
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
        set total_overflow [expr {$total_overflow + $excess}]
        set x [expr {($x1 + $x2) / 2}]
        set y [expr {($y1 + $y2) / 2}]
        if {$x >= $region_llx && $x <= $region_urx && $y >= $region_lly && $y <= $region_ury} {
            incr edges
            set overflow [expr {$overflow + $excess}]
        }
    }
}
close $congestion
set out [open $report a]
puts $out "combiner_region_um $region_box"
puts $out "combiner_region_overflow $overflow"
puts $out "combiner_region_congested_edges $edges"
puts $out "total_overflow $total_overflow"
close $out

# NETLIST FOR EQUIVALENCE
# The RTL ties scan_out low, so the copy for the equivalence check leaves those ports out.
for {set index 0} {$index < $scan_chains} {incr index} {
    odb::dbBTerm_destroy [$block findBTerm "scan_out\[$index\]"]
}
write_verilog $build_dir/place/bdet_eq.v
