# BUFFER CENSUS
# Counts the cells that layout added, by the name prefix of the step that added them, and
# for every buffer tree the buffers that a fanout limit of 8 alone would need: a net with
# N sinks needs at least ceil((N - 8) / 7) buffers below its driver.
proc census_prefix {name} {
    if {[regexp {^(rebuffer|fanout|load_slew|wire|split|input|output|hold|clone|max_length|clkbuf|sram_clock_buffer|sram_clock_repeater|gate_clock_delay|axil_clock_delay)\d} $name -> prefix]} {
        return $prefix
    }
    if {[regexp {^(clkbuf|clkload|delaybuf|reset_tree)_} $name -> prefix]} {
        return $prefix
    }
    return netlist
}

proc census_is_buffer {inst} {
    regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc buffer_census {file label} {
    set block [ord::get_db_block]
    set counts [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        dict incr counts [census_prefix [$inst getName]]
    }

    # Buffer trees, each from a driver that is not a buffer
    set trees 0
    set tree_buffers 0
    set fanout_buffers 0
    set widest 0
    foreach inst [$block getInsts] {
        if {[census_is_buffer $inst] || [[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
            set nets [list [$iterm getNet]]
            set sinks 0
            set buffers 0
            while {[llength $nets]} {
                set nets [lassign $nets net]
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set cell [$load getInst]
                    if {[census_is_buffer $cell]} {
                        incr buffers
                        set out [[$cell findITerm X] getNet]
                        if {$out ne "NULL"} {
                            lappend nets $out
                        }
                    } else {
                        incr sinks
                    }
                }
                incr sinks [llength [$net getBTerms]]
            }
            if {$buffers == 0} continue
            incr trees
            incr tree_buffers $buffers
            if {$sinks > 8} {
                incr fanout_buffers [expr {($sinks - 8 + 6) / 7}]
            }
            set widest [expr {max($widest, $sinks)}]
        }
    }
    set out [open $file a]
    puts $out "$label cells [tcl::mathop::+ {*}[dict values $counts]]"
    foreach prefix [lsort [dict keys $counts]] {
        puts $out "$label added_by $prefix [dict get $counts $prefix]"
    }
    puts $out "$label buffer_trees $trees buffers $tree_buffers fanout_bound $fanout_buffers widest $widest"
    close $out
}
