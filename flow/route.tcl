source flow/load.tcl
set_thread_count $threads
set stage_dir $build_dir/route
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

# DESIGN
read_db $build_dir/cts/bdet.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/rc.tcl
set_dont_use $dont_use_cells

# SRAM INPUT DIODES
# Sign-off counts an SRAM input's gate area from Metal2, where the SRAM's LEF declares it
# on Metal3, so the router's antenna check passed a long Metal2 wire into an SRAM pin that
# sign-off failed (ratio 287 against 200 on a BIST address pin, run gating-02). Every SRAM
# input whose driver lies farther than the limit gets a diode beside the pin, outside the
# SRAM's halo.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster $sram_diode_cell]
set gap [expr {round(($macro_halo + $row_height) * $dbu)}]
set diodes 0
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} continue
    set box [$sram getBBox]
    foreach iterm [$sram getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        lassign [$driver getAvgXY] found driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $sram_diode_distance * $dbu} continue
        set diode [odb::dbInst_create $block $diode_master sram_diode_$diodes]
        set side [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $gap : [$box yMax] + $gap}]
        $diode setLocation $x $side
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect [$iterm getNet]
        incr diodes
    }
}
global_connect
claim_region_cells
detailed_placement
puts "SRAM input diodes: $diodes"

# GLOBAL ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal3-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set start [clock seconds]
if {[catch {global_route -congestion_report_file $stage_dir/congestion.rpt} message]} {
    write_db $stage_dir/failed.odb
    error "route: global route left overflow ($message), see $stage_dir/congestion.rpt"
}
set global_seconds [expr {[clock seconds] - $start}]

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
# Sign-off extracts the slow corner's wires 12% heavier than these estimates (run
# handoff-01), so design repair keeps 15% of each slew and capacitance limit in hand.
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
claim_region_cells
detailed_placement
global_route -end_incremental

# ANTENNAS
# Diodes go in on the global routes so that the detailed router sees them. The margin
# keeps nets that the router lengthens under the limit.
repair_antennas sg13g2_antennanp -ratio_margin 20
claim_region_cells
detailed_placement
check_placement
write_db $stage_dir/global.odb

# DETAILED ROUTE
# The iteration limit stops a route that does not converge. What is left is kept in the
# violation report, and more than a handful fails the stage.
set start [clock seconds]
detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter 40 -verbose 1 \
    {*}[expr {[info exists ::env(DETAILED_ROUTE_ARGS)] ? $::env(DETAILED_ROUTE_ARGS) : ""}]
set detailed_seconds [expr {[clock seconds] - $start}]
set violations 0
if {[file exists $stage_dir/drc.rpt]} {
    set violations [regexp -all -line {^\s*violation type} [exec cat $stage_dir/drc.rpt]]
}
write_db $stage_dir/bdet.odb
write_def $stage_dir/bdet.def
if {$violations > 50} {
    error "route: $violations violations left after detailed routing, see $stage_dir/drc.rpt"
}

# STAGE FIGURES
# The timing report comes from a session of its own on openroad's extraction of the DEF,
# which appends these lines.
set block [ord::get_db_block]
set wire_length 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr wire_length [[$net getWire] getLength]
    }
}
set figures [open $stage_dir/figures.txt w]
puts $figures "router violations $violations"
puts $figures "antenna violations [check_antennas -report_file $stage_dir/antenna.rpt]"
puts $figures [format "wire length %.0f um" [expr {double($wire_length) / [$block getDbUnitsPerMicron]}]]
puts $figures "global route $global_seconds s, detailed route $detailed_seconds s"
close $figures
