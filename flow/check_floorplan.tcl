source flow/load.tcl

read_db $build_dir/place/bdet.odb
read_sdc $sdc_file
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}
proc microns {value} {
    expr {double($value) / $::dbu}
}

# UTILIZATION
set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$used / ([microns [$core dx]] * [microns [$core dy]])}]
puts [format "utilization %.1f%%" [expr {100 * $utilization}]]

# The spares and their ties come on top of the scan netlist, whose bound the outline check
# holds.
set spare_cells 0
set spare_area 0.0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    incr spare_cells
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "spares %d cells with ties, %.0f um2, %.2f%% of the core" $spare_cells $spare_area \
    [expr {100 * $spare_area / ([microns [$core dx]] * [microns [$core dy]])}]]
if {$utilization < $target_utilization - 0.02 || $utilization > $target_utilization + 0.06} {
    fail [format "utilization %.1f%% is not near %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}
set width [$core dx]
set height [$core dy]
if {abs(double($width) / $height - $aspect_ratio) > 0.01} {
    fail [format "core aspect %.3f, not %.2f" [expr {double($width) / $height}] $aspect_ratio]
}

# SRAMS
set macros {}
foreach {role master pattern orients} $sram_roles {
    set found [lsort [lmap cell [get_cells -filter "ref_name == $master" $pattern] { get_full_name $cell }]]
    if {[llength $found] != [llength $orients]} {
        fail "$role: [llength $found] SRAMs, want [llength $orients]"
        continue
    }
    foreach name $found orient $orients {
        set inst [$block findInst $name]
        lappend macros $inst
        if {[$inst getOrient] ne $orient} {
            fail "$role $name is [$inst getOrient], want $orient"
        }
        if {[$inst getOrient] ni {R0 MX}} {
            fail "$role $name is turned [$inst getOrient]: only R0 and MX meet the Metal5 straps"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "$role $name lies outside the core"
        }
        set grid [[[ord::get_db] getTech] getManufacturingGrid]
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            fail "$role $name is off the manufacturing grid"
        }
        if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
            fail "$role $name is not fixed"
        }
        if {![dict exists $sram_places $name]} {
            fail "$role $name has no place in the settings"
        } else {
            lassign [dict get $sram_places $name] want_x want_y
            set x [[$inst getBBox] xMin]
            set y [[$inst getBBox] yMin]
            if {abs(double($x) / $dbu - $want_x) > 0.001 || abs(double($y) / $dbu - $want_y) > 0.001} {
                fail [format "%s %s lies at %.2f %.2f, not at release 1.3's %.2f %.2f" $role $name \
                    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $want_x $want_y]
            }
        }
    }
}
foreach first $macros {
    foreach second $macros {
        if {$first eq $second} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "[$first getName] overlaps [$second getName]"
        }
    }
}

# KEEP-OUTS
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            incr intruders
            if {$intruders <= 5} {
                fail "[$inst getName] lies within the halo of [$macro getName]"
            }
        }
    }
}
puts "cells in SRAM halos: $intruders"

# COMBINER REGION
set region [$block findRegion combiner]
if {$region eq "NULL"} {
    fail "no combiner region"
} else {
    set box [lindex [$region getBoundaries] 0]
    set outside 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![string match $combiner_pattern [$inst getName]]} continue
        # Tie cells that repair adds for the SRAM pins belong beside those pins.
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
            incr outside
            puts "outside the combiner region: [$inst getName] [[$inst getMaster] getName]"
        }
    }
    if {$outside} {
        fail "$outside combiner cells lie outside the combiner region"
    }
}

# PIN SIDES
set die [$block getDieArea]
set channelizer [lindex $macros 0]
set cfar [lindex $macros end]
set south_begin [expr {[[$channelizer getBBox] xMax]}]
set south_end [expr {[[$cfar getBBox] xMin]}]
proc pin_box {bterm} {
    set box ""
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set box $shape
        }
    }
    return $box
}
foreach {side patterns} [list west $west_pins east $east_pins south $south_pins] {
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            set box [pin_box [$block findBTerm $name]]
            if {$box eq ""} {
                fail "pin $name is not placed"
                continue
            }
            switch $side {
                west { set ok [expr {[$box xMin] == [$die xMin]}] }
                east { set ok [expr {[$box xMax] == [$die xMax]}] }
                south {
                    set ok [expr {[$box yMin] == [$die yMin] && [$box xMin] >= $south_begin && [$box xMax] <= $south_end}]
                }
            }
            if {!$ok} {
                fail "pin $name is not on the $side edge"
            }
            set layer [[$box getTechLayer] getRoutingLevel]
            if {$layer > [[[[ord::get_db] getTech] findLayer $max_routing_layer] getRoutingLevel]} {
                fail "pin $name lies above $max_routing_layer"
            }
        }
    }
}

# PIN PLACES
# Every pin must lie where the pin table (release 1.3's abstract) puts it, on its layer and
# at its size. The table's commands are read here as records, not run.
set pin_places {}
proc place_pin {args} {
    array set option $args
    lappend ::pin_places $option(-pin_name) $option(-layer) $option(-location) $option(-pin_size)
}
source flow/pin_places.tcl
rename place_pin {}
set pins_checked 0
foreach {name layer location size} $pin_places {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "pin table names $name, which the block lacks"
        continue
    }
    set box [pin_box $bterm]
    if {$box eq ""} {
        continue
    }
    lassign $location x y
    lassign $size w h
    set want [list [expr {$x - $w / 2}] [expr {$y - $h / 2}] [expr {$x + $w / 2}] [expr {$y + $h / 2}]]
    set have [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
    set moved 0
    foreach a $have b $want {
        if {abs($a - $b) > 0.001} { set moved 1 }
    }
    if {$moved || [[$box getTechLayer] getName] ne $layer} {
        fail [format "pin %s is %s on %s, not release 1.3's %s on %s" $name $have [[$box getTechLayer] getName] $want $layer]
    }
    incr pins_checked
}
puts "pins at their places checked: $pins_checked"

# ROUTING LAYERS
if {$min_routing_layer ne "Metal1" || $max_routing_layer ne "Metal5"} {
    fail "signal layers are $min_routing_layer to $max_routing_layer, not Metal1 to Metal5"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 5} {
            fail "net [$net getName] is routed above Metal5"
            break
        }
    }
}

# SCAN CHAINS
set axil_flops {}
foreach cell [all_registers -clock axil_clk -cells] {
    dict set axil_flops [[$block findInst [get_full_name $cell]] getName] 1
}

# Repair may put buffers, inverters and delay cells into the chains, so the search for the
# next flop passes them.
proc chain_cell_output {inst} {
    if {![regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [[$inst getMaster] getName]]} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return ""
}
proc next_scan_flop {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $inst
            }
            set output [chain_cell_output $inst]
            if {$output ne ""} {
                lappend nets $output
            }
        }
    }
    return ""
}
proc reaches_port {net bterm} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        if {$net eq [$bterm getNet]} {
            return 1
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal]} {
                set output [chain_cell_output $inst]
                if {$output ne ""} {
                    lappend nets $output
                }
            }
        }
    }
    return 0
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        dict set scan_flops [$inst getName] 0
    }
}
for {set index 0} {$index < $scan_chains} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set last ""
    while {1} {
        set next [next_scan_flop $net]
        if {$next eq ""} break
        set name [$next getName]
        if {[dict get $scan_flops $name]} {
            fail "chain $index meets [$next getName] a second time"
            break
        }
        dict set scan_flops $name 1
        incr length
        set on_axil [dict exists $axil_flops $name]
        if {$on_axil != ($index == $scan_axil_chain)} {
            fail "chain $index holds $name of the wrong clock"
        }
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    if {$last eq "" || ![reaches_port [[$last findITerm Q] getNet] [$block findBTerm "scan_out\[$index\]"]]} {
        fail "chain $index does not end at scan_out\[$index\]"
    } elseif {[string match $synchronizer_first_stage [$last getName]]} {
        fail "chain $index ends on the synchronizer stage [$last getName]"
    }
    puts "chain $index: $length flops"
}
set unstitched [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unstitched} {
    fail "$unstitched scan flops are on no chain"
}

if {[llength $failures]} {
    puts "FLOORPLAN CHECK FAILED: [llength $failures] faults"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
