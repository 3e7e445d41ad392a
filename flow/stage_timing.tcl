source flow/load.tcl
set_thread_count $threads
set stage $::env(STAGE)
set stage_dir $build_dir/$stage

# DESIGN AND PARASITICS
# The stage's database with openroad's extraction of its DEF, as sign-off extracts it.
read_db $stage_dir/bdet.odb
set ::clock_tree_built 1
source flow/rc.tcl
read_corner_spefs $stage_dir/bdet.spef

# FLOW MODE
# The ECO stage gives its slack before the repair beside the slack after it.
set summary [open $stage_dir/timing.rpt.part w]
if {$stage eq "eco"} {
    set handle [open $stage_dir/before.txt]
    set before {}
    foreach line [split [string trim [read $handle]] \n] {
        lassign $line corner side wns tns
        dict set before $corner$side [list $wns $tns]
    }
    close $handle
    puts $summary [format "%-5s %-5s %9s %9s %9s %9s" corner check "WNS" "TNS" "WNS" "TNS"]
    puts $summary [format "%-5s %-5s %19s %19s" "" "" "before (ns)" "after (ns)"]
    foreach corner {slow fast} {
        foreach {check side} {setup -max hold -min} {
            lassign [dict get $before $corner$side] wns tns
            puts $summary [format "%-5s %-5s %9.3f %9.3f %9.3f %9.3f" $corner $check $wns $tns \
                [worst_slack $side -corner $corner] [total_negative_slack $side -corner $corner]]
        }
    }
} else {
    foreach corner {slow fast} {
        foreach {check side} {setup -max hold -min} {
            puts $summary [format "%-5s %-5s WNS %7.3f ns  TNS %9.3f ns" $corner $check \
                [worst_slack $side -corner $corner] [total_negative_slack $side -corner $corner]]
        }
    }
}

# FUNCTIONAL MODE
# Sign-off's functional mode holds scan_en and test_mode low, and its shift mode runs at
# 50 MHz. The flow's own mode times the shift paths at the functional period, so its worst
# setup can lie on scan_en. The functional figures are given apart for the comparison.
set ::SIGNOFF_MODE func
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach {corner check side} {slow setup -max fast hold -min} {
    puts $summary [format "func  %-5s %-5s WNS %7.3f ns" $corner $check [worst_slack $side -corner $corner]]
}
foreach clock {clk axil_clk} {
    puts $summary [format "%-8s mean arrival  slow %.4f ns  fast %.4f ns" $clock \
        {*}[lmap scene {slow fast} { mean_clock_arrival $clock $scene }]]
}

# STAGE FIGURES
set handle [open $stage_dir/figures.txt]
puts -nonewline $summary [read $handle]
close $handle
close $summary
file rename -force $stage_dir/timing.rpt.part $stage_dir/timing.rpt
puts [exec cat $stage_dir/timing.rpt]
