source flow/settings.tcl
set trial_dir $build_dir/trial
file mkdir $trial_dir
set view_dir [expr {[info exists ::env(TRIAL_VIEWS)] ? $::env(TRIAL_VIEWS) : "views"}]
set abstract_file $view_dir/bdet.lef
set view_corners {slow typ fast}
set trial_def $trial_dir/bdet_trial.def

# PICTURE
# OpenROAD can't read the router's database, so a second run draws the top from its DEF.
if {[info exists ::env(TRIAL_PICTURE)]} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $abstract_file
    read_def $trial_def
    gui::fit
    set picture_width 1200                  ;# pixels
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set units [$block getDbUnitsPerMicron]
    set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $units} }]
    set resolution [expr {([lindex $area 2] - [lindex $area 0]) / $picture_width}]
    save_image -area $area -resolution $resolution [file normalize $::env(TRIAL_PICTURE)]
    exit
}

set_thread_count $threads
set trial_start [clock milliseconds]
set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

# TECHNOLOGY, CELLS AND THE BLOCK
# The abstract and the timing models are read as the chip receives them, from views/ unless
# TRIAL_VIEWS names another folder.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $abstract_file
set master [[ord::get_db] findMaster bdet]
if {$master eq "NULL"} {
    error "trial: $abstract_file holds no macro bdet"
}
set abstract_use {}
foreach mterm [$master getMTerms] {
    dict set abstract_use [$mterm getName] [$mterm getSigType]
}
define_corners {*}$view_corners
foreach corner $view_corners {
    read_liberty -corner $corner $view_dir/bdet_$corner.lib
}
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
proc microns {value} {
    expr {double($value) / $::dbu}
}
proc pin_layer {mterm} {
    [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer
}
proc seconds_since {start} {
    expr {([clock milliseconds] - $start) / 1000.0}
}

# TOP NETLIST
# One instance of the block, with every signal pin on a top port of the same name. Bits of
# a bus become one vector port.
set buses {}
set scalars {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(\w+)\[(\d+)\]$} [$mterm getName] -> bus bit]} {
        dict lappend buses $bus $bit
        dict set bus_direction $bus $direction
    } else {
        dict set scalars [$mterm getName] $direction
    }
}
set declarations {}
set connections {}
dict for {bus bits} $buses {
    set bits [lsort -integer $bits]
    set low [lindex $bits 0]
    set high [lindex $bits end]
    if {[llength $bits] != $high - $low + 1} {
        error "trial: bus $bus of the abstract has gaps ($low to $high, [llength $bits] bits)"
    }
    lappend declarations "    [dict get $bus_direction $bus] \[$high:$low\] $bus;"
    lappend connections "        .$bus\($bus\)"
}
dict for {name direction} $scalars {
    lappend declarations "    $direction $name;"
    lappend connections "        .$name\($name\)"
}
set port_names [concat [dict keys $buses] [dict keys $scalars]]
set netlist_file $trial_dir/bdet_trial.v
set netlist [open $netlist_file w]
puts $netlist "module bdet_trial ("
puts $netlist "    [join $port_names ",\n    "]"
puts $netlist ");"
puts $netlist [join $declarations \n]
puts $netlist "    bdet u_bdet ("
puts $netlist [join $connections ",\n"]
puts $netlist "    );"
puts $netlist "endmodule"
close $netlist
read_verilog $netlist_file
link_design bdet_trial
set block [ord::get_db_block]
set instance [$block findInst u_bdet]

# DIE
# The die leaves a margin of whole sites and rows around the block, and the core keeps
# clear of the die edge by the same amount as the block's own core.
set block_width [microns [$master getWidth]]
set block_height [microns [$master getHeight]]
set margin_x [expr {125 * $site_width}]     ;# 60.00 um
set margin_y [expr {16 * $row_height}]      ;# 60.48 um
set die_width [expr {$block_width + 2 * $margin_x}]
set die_height [expr {$block_height + 2 * $margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly [expr {$die_width - $core_llx}] [expr {$die_height - $core_lly}]]

# Chip tracks on the cells' grid, from the die origin
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch $site_width -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# BLOCK PLACEMENT
place_inst -name u_bdet -origin [list $margin_x $margin_y] -orientation R0 -status FIRM
puts [format "TRIAL die %.2f x %.2f um, block at (%.2f, %.2f) R0, %.2f x %.2f um" \
    $die_width $die_height $margin_x $margin_y $block_width $block_height]

# Every signal pin of the block must land on a chip track of its layer.
proc on_grid {value grid} {
    expr {[lsearch -exact -integer -sorted $grid $value] >= 0}
}
set off_track {}
foreach iterm [$instance getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set layer [pin_layer $mterm]
    set tracks [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set grid [$tracks getGridX]
    } else {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set grid [$tracks getGridY]
    }
    if {![on_grid $centre $grid]} { lappend off_track [$mterm getName] }
}
if {[llength $off_track]} {
    fail "[llength $off_track] block pins lie off the chip's tracks, such as [lrange $off_track 0 4]"
}
puts "TRIAL pins off the chip's tracks: [llength $off_track]"

# CLOCK PINS
# A chip's tree and router take the clock from the pin's use in the abstract, which must
# agree with the timing model's clock pins. The use is read before the timing models,
# because the router then takes it from them.
set model_clocks {}
foreach pin [get_lib_pins bdet_slow/bdet/*] {
    if {[get_property $pin is_clock]} { lappend model_clocks [get_name $pin] }
}
if {![llength $model_clocks]} {
    fail "the slow timing model marks no pin as a clock"
}
foreach name [lsort $model_clocks] {
    set use [dict get $abstract_use $name]
    puts "TRIAL clock pin $name: USE $use in the abstract, clock in the timing model"
    if {$use ne "CLOCK"} {
        fail "clock pin $name is USE $use in the abstract, the timing model makes it a clock"
    }
}

# TOP PINS
# Each interface leaves the die on the edge that faces it.
proc top_ports {patterns} {
    set names {}
    foreach bterm [$::block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}
set_io_pin_constraint -pin_names [top_ports $west_pins] -region left:*
set_io_pin_constraint -pin_names [top_ports $east_pins] -region right:*
set_io_pin_constraint -pin_names [top_ports $south_pins] -region bottom:*
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer

# POWER GRID
# The chip's grid is horizontal TopMetal2 over the die. The block's supply pins are its
# TopMetal1 straps, and a macro grid with only a connect puts TopVia2 cuts on each crossing.
set chip_strap_width 10.0
set chip_strap_pitch 100.0
add_global_connection -net VDD -inst_pattern u_bdet -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern u_bdet -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name chip -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid chip -layer TopMetal2 -width $chip_strap_width -pitch $chip_strap_pitch \
    -offset 40.0 -spacing [expr {$chip_strap_pitch / 2 - $chip_strap_width}]
define_pdn_grid -name block -macro -instances u_bdet -voltage_domains CORE
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
set step_start [clock milliseconds]
pdngen -failed_via_report $trial_dir/grid_failed_vias.rpt
set grid_seconds [seconds_since $step_start]

# Grid connections
# Every TopMetal1 strap of the block must take TopVia2 cuts from a chip strap of its net.
# They are counted here because check_power_grid takes the block's supply pin as joined
# as soon as one of its straps is.
lassign [$instance getOrigin] origin_x origin_y
set connected_straps 0
set block_straps 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set arrays {}
    set cuts 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            if {[[$via getBottomLayer] getName] ne "TopMetal1" || [[$via getTopLayer] getName] ne "TopMetal2"} continue
            lappend arrays [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            foreach shape [$via getBoxes] {
                if {[[$shape getTechLayer] getName] eq "TopVia2"} { incr cuts }
            }
        }
    }
    set straps {}
    foreach mpin [[$master findMTerm $net_name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
            lappend straps [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
                [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
        }
    }
    set net_connected 0
    foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set count 0
        foreach centre $arrays {
            lassign $centre x y
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { incr count }
        }
        if {$count} {
            incr net_connected
        } else {
            fail [format "the %s strap at x = %.2f um takes no TopVia2 from the chip's grid" $net_name [microns $x0]]
        }
    }
    incr connected_straps $net_connected
    incr block_straps [llength $straps]
    puts "TRIAL grid $net_name: $net_connected of [llength $straps] block straps connected, [llength $arrays] TopVia2 arrays of $cuts cuts"
}
set expected_straps 56
if {$block_straps != $expected_straps} {
    fail "the abstract has $block_straps TopMetal1 supply straps, the block has $expected_straps"
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -error_file $trial_dir/grid_$net_name.rpt} message]} {
        fail "check_power_grid $net_name: $message"
    } else {
        puts "TRIAL check_power_grid $net_name: connected"
    }
}

# ROUTING
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set step_start [clock milliseconds]
global_route -congestion_report_file $trial_dir/congestion.rpt
detailed_route -output_drc $trial_dir/drc.rpt -droute_end_iter 40 -verbose 1
set route_seconds [seconds_since $step_start]
set violations [detailed_route_num_drvs]
if {$violations} {
    fail "$violations router violations, see $trial_dir/drc.rpt"
}
puts "TRIAL router violations: $violations"
puts "TRIAL antenna violations: [check_antennas -report_file $trial_dir/antenna.rpt]"
write_db $trial_dir/bdet_trial.odb
write_def $trial_def

# PINS REACHED
# A net counts as reached when its own wires join the top pin to the block pin. Wires,
# vias and both pins are boxes, and boxes on one layer that touch are joined.
proc find_root {parents index} {
    while {[lindex $parents $index] != $index} {
        set index [lindex $parents $index]
    }
    return $index
}
proc join_boxes {boxes links} {
    set parents {}
    for {set index 0} {$index < [llength $boxes]} {incr index} {
        lappend parents $index
    }
    for {set first 0} {$first < [llength $boxes]} {incr first} {
        lassign [lindex $boxes $first] layer x0 y0 x1 y1
        for {set second [expr {$first + 1}]} {$second < [llength $boxes]} {incr second} {
            lassign [lindex $boxes $second] other u0 v0 u1 v1
            if {$layer eq $other && $x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} {
                lappend links [list $first $second]
            }
        }
    }
    foreach link $links {
        lassign $link first second
        lset parents [find_root $parents $first] [find_root $parents $second]
    }
    set roots {}
    for {set index 0} {$index < [llength $boxes]} {incr index} {
        lappend roots [find_root $parents $index]
    }
    return $roots
}
proc via_boxes {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        lappend boxes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
    return $boxes
}
proc wire_boxes {wire} {
    set boxes {}
    set links {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set previous ""
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            set previous ""
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            set half [expr {[$layer getWidth] / 2}]
            if {$previous eq ""} {
                lappend boxes [list [$layer getName] [expr {$x - $half}] [expr {$y - $half}] \
                    [expr {$x + $half}] [expr {$y + $half}]]
            } else {
                lassign $previous px py
                lappend boxes [list [$layer getName] [expr {min($x, $px) - $half}] [expr {min($y, $py) - $half}] \
                    [expr {max($x, $px) + $half}] [expr {max($y, $py) + $half}]]
            }
            set previous [list $x $y]
        } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
            set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            lassign $previous x y
            set first [llength $boxes]
            lappend boxes {*}[via_boxes $via $x $y]
            for {set index [expr {$first + 1}]} {$index < [llength $boxes]} {incr index} {
                lappend links [list $first $index]
            }
            set layer [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
        } elseif {$opcode == $odb::dbWireDecoder_RECT} {
            lassign [$decoder getRect] dx0 dy0 dx1 dy1
            lassign $previous x y
            lappend boxes [list [$layer getName] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
        }
    }
    return [list $boxes $links]
}
set reached 0
set unreached {}
set signal_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr signal_nets
    set pins {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set layer [pin_layer [$iterm getMTerm]]
        lappend pins [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $pins] != 2 || [$net getWire] eq "NULL"} {
        lappend unreached [$net getName]
        continue
    }
    lassign [wire_boxes [$net getWire]] boxes links
    set roots [join_boxes [concat $boxes $pins] $links]
    if {[lindex $roots end-1] == [lindex $roots end]} {
        incr reached
    } else {
        lappend unreached [$net getName]
    }
}
set signal_ports [llength [lsearch -all -not -regexp [lmap bterm [$block getBTerms] { $bterm getSigType }] {POWER|GROUND}]]
if {$signal_nets != $signal_ports} {
    fail "the top has $signal_nets signal nets for $signal_ports signal ports"
}
if {[llength $unreached]} {
    fail "[llength $unreached] block pins not reached, such as [lrange $unreached 0 4]"
}
puts "TRIAL pins reached: $reached of $signal_nets"

# SUMMARY
puts [format "TRIAL run time %.1f s (grid %.1f s, routing %.1f s)" [seconds_since $trial_start] $grid_seconds $route_seconds]
if {[llength $failures]} {
    puts "TRIAL FAILED: [llength $failures] faults"
    exit 1
}
puts "TRIAL PASSED"
