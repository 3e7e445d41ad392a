source flow/settings.tcl
set view_dir $build_dir/handoff
set abstract_file [expr {[info exists ::env(ABSTRACT)] ? $::env(ABSTRACT) : "$view_dir/bdet.lef"}]
set report_file [expr {[info exists ::env(ABSTRACT_REPORT)] ? $::env(ABSTRACT_REPORT) : "$view_dir/work/abstract.rpt"}]
set layout_def $build_dir/eco/bdet.def
set corners {slow typ fast}

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

# Edges of the specification, by interface
set spec_edges {
    west  {s_axis_*}
    east  {m_axis_* s_axil_*}
    south {clk axil_clk rst_n axil_rst_n scan_* test_mode bist_*}
}
set top_signal_layer Metal5
set supply_layer TopMetal1
set chip_layer TopMetal2

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $abstract_file
read_def $layout_def
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    expr {double($value) / $::dbu}
}
set master ""
foreach library [$db getLibs] {
    set found [$library findMaster bdet]
    if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} {
    puts "FAIL $abstract_file holds no macro bdet"
    exit 1
}
set report [open $report_file w]
puts $report "abstract $abstract_file against $layout_def"

# DIE
set die [$block getDieArea]
set width [$master getWidth]
set height [$master getHeight]
if {[$die xMin] != 0 || [$die yMin] != 0 || [$die xMax] != $width || [$die yMax] != $height} {
    fail [format "the abstract is %.3f x %.3f um, the layout's die runs from (%.3f, %.3f) to (%.3f, %.3f)" \
        [microns $width] [microns $height] [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
}
puts $report [format "die %.3f x %.3f um" [microns $width] [microns $height]]

# SIGNAL PINS
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set pins {}
set directions {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict set directions $name [string tolower [$mterm getIoType]]
    set edge ""
    foreach {side patterns} $spec_edges {
        foreach pattern $patterns {
            if {$edge eq "" && [string match $pattern $name]} { set edge $side }
        }
    }
    if {$edge eq ""} {
        fail "pin $name belongs to no interface of the specification"
    }
    set sides {}
    set layers {}
    set boxes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr boxes
            set layer [$box getTechLayer]
            lappend layers [$layer getName]
            if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
                fail "pin $name lies on [$layer getName], above $top_signal_layer"
            }
            if {[$box xMin] == 0} { lappend sides west }
            if {[$box xMax] == $width} { lappend sides east }
            if {[$box yMin] == 0} { lappend sides south }
            if {[$box yMax] == $height} { lappend sides north }
            set centre [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        }
    }
    set sides [lsort -unique $sides]
    if {!$boxes} {
        fail "pin $name has no shape"
        continue
    }
    if {$edge ne "" && $sides ne $edge} {
        fail "pin $name lies on the [expr {[llength $sides] ? [join $sides { and }] : {no}}] edge, the specification puts it on the $edge edge"
    }
    dict set pins $name [list $edge [lsort -unique $layers] [microns $centre]]
}

# Pin table, by interface and edge
proc group_of {name} {
    regsub {\[\d+\]$} $name {} bus
    foreach {group patterns} {
        samples {s_axis_*} reports {m_axis_*} registers {s_axil_*} "memory test" {bist_*}
        scan {scan_* test_mode} clocks {clk axil_clk} resets {rst_n axil_rst_n}
    } {
        foreach pattern $patterns {
            if {[string match $pattern $bus]} { return $group }
        }
    }
    return other
}
set groups {}
dict for {name record} $pins {
    lassign $record edge layers centre
    dict lappend groups [list [group_of $name] $edge $layers] $centre
}
puts $report "pins: interface, edge, layers, count, first and last centre along the edge (um), closest spacing (um)"
foreach key [lsort [dict keys $groups]] {
    set centres [lsort -real [dict get $groups $key]]
    set closest ""
    foreach previous [lrange $centres 0 end-1] next [lrange $centres 1 end] {
        set gap [expr {$next - $previous}]
        if {$closest eq "" || $gap < $closest} { set closest $gap }
    }
    puts $report [format "  %-12s %-6s %-14s %4d %9.3f %9.3f %s" [lindex $key 0] [lindex $key 1] \
        [join [lindex $key 2] ,] [llength $centres] [lindex $centres 0] [lindex $centres end] \
        [expr {$closest eq "" ? "-" : [format %.3f $closest]}]]
}

# SUPPLY PINS
# Each supply pin shape must be one of the layout's straps of its net on the supply layer.
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set name [$mterm getName]
    dict set supplies $name [$mterm getSigType]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$layer ne $supply_layer} {
                fail "supply pin $name has a shape on $layer, supply pins lie only on $supply_layer"
                continue
            }
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set net [$block findNet $name]
    set straps {}
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_layer} {
                    lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set shapes [lsort -unique $shapes]
    set straps [lsort -unique $straps]
    if {![llength $straps]} {
        fail "the layout has no $supply_layer strap of $name"
    }
    foreach shape $shapes {
        if {$shape ni $straps} { fail "supply pin $name has a shape that is no $supply_layer strap of the layout: [lmap value $shape { microns $value }]" }
    }
    foreach strap $straps {
        if {$strap ni $shapes} { fail "the $supply_layer strap [lmap value $strap { microns $value }] of $name is no pin shape" }
    }
    set lefts [lsort -real [lmap strap $straps { microns [lindex $strap 0] }]]
    set widths [lsort -unique [lmap strap $straps { format %.3f [microns [expr {[lindex $strap 2] - [lindex $strap 0]}]] }]]
    set pitches [lsort -unique [lmap previous [lrange $lefts 0 end-1] next [lrange $lefts 1 end] { format %.3f [expr {$next - $previous}] }]]
    set bottom [microns [tcl::mathfunc::min {*}[lmap strap $straps { lindex $strap 1 }]]]
    set top [microns [tcl::mathfunc::max {*}[lmap strap $straps { lindex $strap 3 }]]]
    puts $report [format "supply %s: %d straps on %s, width %s um, pitch %s um, left edges %.3f to %.3f um, y %.3f to %.3f um" \
        $name [llength $straps] $supply_layer [join $widths ,] [join $pitches ,] [lindex $lefts 0] [lindex $lefts end] $bottom $top]
}
if {[lsort [dict keys $supplies]] ne {VDD VSS} || [dict get $supplies VDD] ne "POWER" || [dict get $supplies VSS] ne "GROUND"} {
    fail "supply pins are [dict keys $supplies], not VDD (power) and VSS (ground)"
}

# OBSTRUCTIONS
# Every layer from Metal1 to the supply layer is blocked over the whole die, and nothing
# of the block lies above it.
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
set blocked {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    set name [$layer getName]
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $supply_level || $name eq "TopVia2"} {
        dict set above $name 1
        continue
    }
    if {[$layer getType] ne "ROUTING"} continue
    if {![dict exists $blocked $name]} {
        dict set blocked $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $blocked $name] x0 y0 x1 y1
    dict set blocked $name [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $supply_level} continue
    set name [$layer getName]
    if {![dict exists $blocked $name] || [dict get $blocked $name] ne [list 0 0 $width $height]} {
        fail "the obstruction on $name does not cover the die"
    }
}
if {[info exists above]} {
    fail "the abstract has obstructions on [join [dict keys $above] {, }]"
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq $chip_layer} { fail "pin [$mterm getName] has a shape on $chip_layer" }
        }
    }
}
puts $report "obstructions over the die: [join [lsort [dict keys $blocked]] {, }]"

# Shapes of the layout above the supply layer
proc above_supply {layer} {
    expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $::supply_level}
}
set decoder [odb::dbWireDecoder]
set wire_opcodes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set high_nets {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                if {[above_supply [$via getTopLayer]]} { dict set high_nets [$net getName] 1 }
            } elseif {[above_supply [$box getTechLayer]]} {
                dict set high_nets [$net getName] 1
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        } elseif {$opcode in $wire_opcodes} {
            set layer [$decoder getLayer]
        } else {
            continue
        }
        if {[above_supply $layer]} { dict set high_nets [$net getName] 1 }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[above_supply [$box getTechLayer]]} { dict set high_nets [$bterm getName] 1 }
        }
    }
}
if {[dict size $high_nets]} {
    fail "the layout has shapes above $supply_layer on [lrange [dict keys $high_nets] 0 4]"
}

# PORT LISTS
# The pins of the abstract, of each Liberty view and of both netlists must be the same
# ports with the same directions.
proc verilog_ports {file_name} {
    set handle [open $file_name]
    set text [read $handle]
    close $handle
    set start [string first "module " $text]
    set body [string range $text $start [string first "endmodule" $text $start]]
    set ports {}
    foreach {all direction range names} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);} $body] {
        foreach name [split $names ,] {
            set name [string trim $name]
            if {$range eq ""} {
                dict set ports $name $direction
                continue
            }
            regexp {\[(\d+):(\d+)\]} $range -> high low
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        }
    }
    return $ports
}
proc compare_ports {label ports} {
    foreach name [dict keys $::directions] {
        if {![dict exists $ports $name]} {
            fail "$name is a pin of the abstract but no port of $label"
        } elseif {[dict get $ports $name] ne [dict get $::directions $name]} {
            fail "$name is [dict get $::directions $name] in the abstract and [dict get $ports $name] in $label"
        }
    }
    foreach name [dict keys $ports] {
        if {![dict exists $::directions $name]} {
            fail "$name is a port of $label but no pin of the abstract"
        }
    }
}
compare_ports "the netlist" [verilog_ports $view_dir/bdet.v]
set supplied [verilog_ports $view_dir/bdet_pg.v]
foreach name {VDD VSS} {
    if {![dict exists $supplied $name] || [dict get $supplied $name] ne "inout"} {
        fail "the netlist with supplies has no inout port $name"
    }
    dict unset supplied $name
}
compare_ports "the netlist with supplies" $supplied
set model_clocks {}
set models {}
foreach corner $corners {
    lappend models bdet_$corner "the $corner Liberty view" bdet_shift_$corner "the $corner shift-mode view"
}
foreach {model title} $models {
    set library_file $view_dir/$model.lib
    read_liberty $library_file
    set ports {}
    foreach pin [get_lib_pins $model/bdet/*] {
        if {![$pin is_bus]} { dict set ports [get_name $pin] [get_property $pin direction] }
        if {[get_property $pin is_clock]} { dict set model_clocks [get_name $pin] 1 }
    }
    compare_ports $title $ports
    set handle [open $library_file]
    set supplies_found [regexp -all -inline {pg_pin\("(\w+)"\)} [read $handle]]
    close $handle
    if {[lsort [lmap {all name} $supplies_found { set name }]] ne {VDD VSS}} {
        fail "$title does not have exactly the supply pins VDD and VSS"
    }
}
# CLOCK PINS
# A chip's tree builder and router take the clocks from the pins' use in the abstract.
set abstract_clocks {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} { lappend abstract_clocks [$mterm getName] }
}
foreach name [lsort [dict keys $model_clocks]] {
    if {$name ni $abstract_clocks} {
        fail "clock pin $name is not USE CLOCK in the abstract, the timing models make it a clock"
    }
}
foreach name $abstract_clocks {
    if {![dict exists $model_clocks $name]} {
        fail "pin $name is USE CLOCK in the abstract but no clock of the timing models"
    }
}
if {![dict size $model_clocks]} {
    fail "the timing models mark no pin as a clock"
}
puts $report "clock pins: [lsort $abstract_clocks] in the abstract, [lsort [dict keys $model_clocks]] in the timing models"
puts $report "ports: [dict size $directions] signal pins and VDD, VSS in the abstract, both netlists and the functional and shift-mode Liberty views at [join $corners {, }]"

close $report
puts [exec cat $report_file]
if {[llength $failures]} {
    puts "ABSTRACT CHECK FAILED: [llength $failures] faults"
    exit 1
}
puts "ABSTRACT CHECK PASSED"
