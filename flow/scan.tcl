# Replaces each plain flop by its scan twin under the same name. The scan input is looped
# back to the flop's own output until the chains are stitched after global placement.
proc swap_scan_flops {pairs enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm $enable_port] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $pairs $plain]} continue
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        if {![dict exists $nets Q]} {
            dict set nets Q [odb::dbNet_create $block "${name}_scan_q"]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster [dict get $pairs $plain]] $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable
        [$scan findITerm SCD] connect [dict get $nets Q]
        incr count
    }
    puts "SCAN swapped $count flops"
}

# Orders flops along a U through their strip: up the west half, down the east half, so
# that both ends of a chain lie near the south edge.
proc order_strip {insts} {
    set xs [lmap inst $insts { lindex [$inst getLocation] 0 }]
    set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set up {}
    set down {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        if {$x <= $middle} {
            lappend up [list $y $inst]
        } else {
            lappend down [list $y $inst]
        }
    }
    concat [lmap item [lsort -integer -index 0 $up] { lindex $item 1 }] \
        [lmap item [lsort -integer -decreasing -index 0 $down] { lindex $item 1 }]
}

# Puts the first stage of every synchronizer right before its second stage, so that no
# chain ends on it and its output reaches only its own second stage.
proc keep_synchronizers_together {order first_pattern} {
    set firsts {}
    set rest {}
    foreach inst $order {
        if {[string match $first_pattern [$inst getName]]} {
            lappend firsts $inst
        } else {
            lappend rest $inst
        }
    }
    foreach first $firsts {
        set second_name [string map {stages[0] stages[1]} [$first getName]]
        set at [lsearch -exact [lmap inst $rest { $inst getName }] $second_name]
        if {$at < 0} {
            error "scan: no second stage $second_name for [$first getName]"
        }
        set rest [linsert $rest $at $first]
    }
    return $rest
}

proc connect_chain {index order} {
    set block [ord::get_db_block]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $in_net
    }
    set previous $in_net
    foreach inst $order {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # The RTL ties scan_out low through a tie cell and, after synthesis, a buffer. Once the
    # port moves to the chain, that driver chain reads nothing, so it goes, net by net.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] <= 1} {
        set next_net "NULL"
        foreach iterm [$old_net getITerms] {
            set driver [$iterm getInst]
            if {![regexp {^sg13g2_(tie|buf_|inv_)} [[$driver getMaster] getName]]} {
                break
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set next_net [$input getNet]
                }
            }
            odb::dbInst_destroy $driver
        }
        if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
        set old_net $next_net
    }
}

# Stitches the chains by location: the last chain takes the axil_clk flops and the others
# share the clk flops in vertical strips from west to east.
proc stitch_scan_chains {chains axil_chain first_pattern} {
    set block [ord::get_db_block]
    set axil_flops [lmap cell [all_registers -clock axil_clk -cells] { $block findInst [get_full_name $cell] }]
    set clk_flops [lmap cell [all_registers -clock clk -cells] { $block findInst [get_full_name $cell] }]
    set axil_flops [lsearch -all -inline -not -exact [lmap inst $axil_flops { expr {[$inst findITerm SCD] eq "NULL" ? "" : $inst} }] ""]
    set clk_flops [lsearch -all -inline -not -exact [lmap inst $clk_flops { expr {[$inst findITerm SCD] eq "NULL" ? "" : $inst} }] ""]

    set by_x [lmap item [lsort -integer -index 0 [lmap inst $clk_flops { list [lindex [$inst getLocation] 0] $inst }]] { lindex $item 1 }]
    set clk_chains [expr {$chains - 1}]
    set total [llength $by_x]
    set start 0
    set lengths {}
    for {set index 0} {$index < $clk_chains} {incr index} {
        set end [expr {($index + 1) * $total / $clk_chains}]
        set strip [lrange $by_x $start [expr {$end - 1}]]
        set order [keep_synchronizers_together [order_strip $strip] $first_pattern]
        connect_chain $index $order
        lappend lengths [llength $order]
        set start $end
    }
    set order [keep_synchronizers_together [order_strip $axil_flops] $first_pattern]
    connect_chain $axil_chain $order
    lappend lengths [llength $order]
    puts "SCAN chain lengths $lengths"
}
