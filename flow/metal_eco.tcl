source flow/load.tcl
set_thread_count $threads
set base_dir $::env(METAL_ECO_BASE)
set stage_dir $::env(METAL_ECO_DIR)

# DESIGN
read_db $base_dir/bdet.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/rc.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal3-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every cell with its master, place and orientation, so that the stage can show that none
# was added, removed, resized or moved.
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set before [cell_places]

# The supply grid's shapes, which no metal-only change may touch
proc grid_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    set layer [expr {$via ne "NULL" ? [$via getName] : [[$box getBlockVia] getName]}]
                } else {
                    set layer [[$box getTechLayer] getName]
                }
                lappend shapes [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    lsort $shapes
}
set grid_before [grid_shapes]

# CLOCK LEAF
# A spare flop whose clock must change takes the nearest leaf of its clock that drives
# fewer sinks than the tree's fanout limit.
proc eco_clock_leaf {source instance} {
    set block [ord::get_db_block]
    lassign [[$block findInst $instance] getLocation] x y
    set best ""
    set best_distance 0
    foreach net [$block getNets] {
        if {![string match "clknet_leaf_*_$source" [$net getName]]} continue
        set sinks 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr sinks
            }
        }
        if {$driver eq "" || $sinks >= $::clock_leaf_sinks} continue
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [$net getName]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "metal ECO: no leaf of $source with room for $instance"
    }
    puts [format "metal ECO: %s clocked by %s, %.0f um from its buffer" $instance $best \
        [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
    return $best
}

# PATCH
# Spares, their ties and the tie nets are dont_touch in the base, which the reconnection
# must lift. The patch script writes the names of the nets whose pins it changed.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}
global_route -start_incremental
set patch_touched_file $stage_dir/touched.txt
source $::env(METAL_ECO_PATCH)
set touched {}
set names [open $patch_touched_file]
while {[gets $names name] >= 0} {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "metal ECO: touched net $name is not in the layout"
    }
    dict set touched $name $net
}
close $names
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "metal ECO: [dict size $touched] nets routed again"
global_route -end_incremental

# DETAILED ROUTE
# Only the touched nets lack wires. No cell may be added, so antenna faults are reported,
# not repaired with diodes.
detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter 40 -verbose 1
source flow/open_nets.tcl
reroute_open_nets $stage_dir
set violations 0
foreach report [list $stage_dir/drc.rpt $stage_dir/drc_open.rpt] {
    if {[file exists $report]} {
        incr violations [regexp -all -line {^\s*violation type} [exec cat $report]]
    }
}
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]

# CELLS UNCHANGED
set after [cell_places]
set changed 0
dict for {name place} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $place} {
        puts "metal ECO: cell $name changed or went"
        incr changed
    }
}
dict for {name place} $after {
    if {![dict exists $before $name]} {
        puts "metal ECO: cell $name is new"
        incr changed
    }
}

if {[grid_shapes] ne $grid_before} {
    puts "metal ECO: the supply grid changed"
    incr changed
}
puts "metal ECO: [llength $grid_before] supply grid shapes unchanged"

# OUTPUTS
write_db $stage_dir/bdet.odb
write_def $stage_dir/bdet.def
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $stage_dir/bdet.v

set figures [open $stage_dir/figures.txt w]
puts $figures "nets routed again [dict size $touched]"
puts $figures "cells added, removed, resized or moved, or grid shapes changed $changed"
puts $figures "router violations $violations"
puts $figures "antenna violations $antennas"
close $figures
if {$changed || $violations || $antennas} {
    puts "ERROR metal ECO: $changed cells changed, $violations router violations, $antennas antenna violations"
    exit 1
}
