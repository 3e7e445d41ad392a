# Usage: tclsh scan_chains.tcl NETLIST CHAIN_LIST PLUSARGS

lassign $argv netlist_file chains_file plusargs_file
set chain_count 8
set chain_clocks {clk clk clk clk clk clk clk axil_clk}

proc net_name {text} {
    string trim [string trimleft [string trim $text] "\\"]
}

# READ NETLIST
set handle [open $netlist_file r]
set text [read $handle]
close $handle

set driver [dict create]
set flops [dict create]
set unscanned {}
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
        dict set driver [net_name $left] [list assign [net_name $right]]
        continue
    }
    if {![regexp {^(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell instance body]} {
        continue
    }
    set instance [net_name $instance]
    set pins [dict create]
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
        dict set pins $pin [net_name $net]
    }
    if {[regexp {^sg13g2_(buf|dlygate4sd\d|inv)_} $cell -> kind]} {
        set kind [expr {$kind eq "inv" ? "inv" : "buf"}]
        set output [expr {$kind eq "buf" ? "X" : "Y"}]
        if {[dict exists $pins $output]} {
            dict set driver [dict get $pins $output] [list $kind [dict get $pins A]]
        }
    } elseif {[regexp {^sg13g2_sdfrbpq?_} $cell]} {
        dict set flops $instance $pins
        if {[dict exists $pins Q] && [dict get $pins Q] ne ""} {
            dict set driver [dict get $pins Q] [list flop $instance]
        }
        if {[dict exists $pins Q_N] && [dict get $pins Q_N] ne ""} {
            dict set driver [dict get $pins Q_N] [list flop_n $instance]
        }
    } elseif {[string match sg13g2_slgcp_* $cell]} {
        dict set driver [dict get $pins GCLK] [list gate [dict get $pins CLK]]
    } elseif {[dict exists $pins CLK] || [dict exists $pins GATE]} {
        lappend unscanned "$cell $instance"
    }
}
puts "scan flops in netlist: [dict size $flops]"

foreach cell $unscanned {
    puts "ERROR: sequential cell without scan: $cell"
}
set problems [llength $unscanned]

# BACKWARD TRACE
# Returns {kind name inverted}: kind is flop, port or other.
proc source_of {net} {
    global driver
    set inverted 0
    while {[dict exists $driver $net]} {
        lassign [dict get $driver $net] kind from
        switch $kind {
            flop { return [list flop $from $inverted] }
            flop_n { return [list flop $from [expr {!$inverted}]] }
            inv { set inverted [expr {!$inverted}] }
        }
        set net $from
    }
    if {[regexp {^(scan_in\[\d+\]|clk|axil_clk)$} $net]} {
        return [list port $net $inverted]
    }
    return [list other $net $inverted]
}

# SUCCESSORS
set next [dict create]
dict for {instance pins} $flops {
    lassign [source_of [dict get $pins SCD]] kind from inverted
    if {$kind eq "other"} {
        puts "ERROR: $instance SCD comes from $from"
        incr problems
        continue
    }
    if {[dict exists $next $from]} {
        puts "ERROR: $from feeds both [lindex [dict get $next $from] 0] and $instance"
        incr problems
    }
    dict set next $from [list $instance $inverted]
}

# WALK CHAINS
# Each line of the chain list holds the chain, its length, its inversion and its flops
# from scan_in to scan_out.
set chains_handle [open $chains_file w]
set plusargs_handle [open $plusargs_file w]
set seen 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [source_of "scan_out\[$chain\]"] end_kind end_flop end_inverted
    set clock [lindex $chain_clocks $chain]
    set order {}
    set parity 0
    set current "scan_in\[$chain\]"
    while {[dict exists $next $current]} {
        lassign [dict get $next $current] current inverted
        set parity [expr {$parity ^ $inverted}]
        lappend order $current
        lassign [source_of [dict get $flops $current CLK]] clock_kind clock_net
        if {$clock_net ne $clock} {
            puts "ERROR: chain $chain flop $current is clocked from $clock_net"
            incr problems
        }
        if {$current eq $end_flop || [llength $order] > [dict size $flops]} {
            break
        }
    }
    if {$end_kind ne "flop" || [lindex $order end] ne $end_flop} {
        puts "ERROR: chain $chain does not reach scan_out\[$chain\]"
        incr problems
    }
    set parity [expr {$parity ^ $end_inverted}]
    set length [llength $order]
    incr seen $length
    puts [format "chain %d  %-8s %5d flops  %s" $chain $clock $length [expr {$parity ? "inverting" : ""}]]
    puts $chains_handle "$chain $length $parity [join $order]"
    puts $plusargs_handle "+chain_length_$chain=$length"
    puts $plusargs_handle "+chain_inverted_$chain=$parity"
}
close $chains_handle
close $plusargs_handle

# COVERAGE
if {$seen != [dict size $flops]} {
    puts "ERROR: [expr {[dict size $flops] - $seen}] scan flops are on no chain"
    incr problems
}
if {$problems > 0} {
    puts "FAIL: $problems scan stitching problems"
    exit 1
}
puts "PASS: $seen flops on $chain_count chains"
