source flow/load.tcl
set_thread_count $threads

# FINAL LAYOUT
read_db $build_dir/eco/bdet.odb
set ::clock_tree_built 1
source flow/rc.tcl
read_corner_spefs $build_dir/eco/bdet.spef
set ::SIGNOFF_MODE func
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set reset_pins [get_pins -hierarchical */RESET_B]
set report [open $build_dir/eco/reset_reach.rpt w]
puts $report "reset pins [llength $reset_pins]"

# PORT TO SYNCHRONIZER
# The timer stops at the synchronizers' reset pins, since it does not propagate through
# a flop's clear arc, so the assertion is timed only up to them.
foreach port {rst_n axil_rst_n} {
    foreach path [find_timing_paths -from [get_ports $port] -to $reset_pins -unconstrained -path_delay max -corner slow] {
        puts $report [format "%-11s to %-40s %.3f ns at slow" $port [get_full_name [get_property $path endpoint]] [get_property $path arrival]]
    }
}

# SYNCHRONIZER TO THE FARTHEST FLOP
# The release runs the same tree from each synchronizer's output, timed by the recovery
# checks. Its delay is the worst arrival less the output's own.
foreach synchronizer {u_reset_sync u_axil_reset_sync} {
    set output [get_pins "$synchronizer.stages\\\[1\\\]\$_DFF_PN0_/Q"]
    set path [lindex [find_timing_paths -through $output -to $reset_pins -path_delay max -corner slow] 0]
    set start 0.0
    foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq [get_full_name $output]} {
            set start [get_property $point arrival]
        }
    }
    puts $report [format "%-17s output to %-48s %.3f ns at slow, recovery slack %.3f ns" $synchronizer \
        [get_full_name [get_property $path endpoint]] [expr {[get_property $path arrival] - $start}] [get_property $path slack]]
}
close $report
