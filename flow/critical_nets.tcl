source flow/load.tcl
set_thread_count $threads

# FINAL LAYOUT IN FUNCTIONAL MODE
read_db $build_dir/eco/bdet.odb
set ::clock_tree_built 1
source flow/rc.tcl
read_corner_spefs $build_dir/eco/bdet.spef
set ::SIGNOFF_MODE func
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# NETS OF THE WORST PATHS
# The fill keeps the clock nets' gaps from these nets, because on them the fill's coupling
# costs the setup that its limit counts.
set nets {}
set endpoints 0
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $fill_critical_slack \
        -group_path_count 100000 -endpoint_path_count 1] {
    incr endpoints
    foreach point [get_property $path points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {$net ne ""} {
            dict set nets [string map {\\ {}} [get_full_name $net]] 1
        }
    }
}
set handle [open $build_dir/eco/critical_nets.txt w]
foreach net [lsort [dict keys $nets]] {
    puts $handle $net
}
close $handle
puts "critical nets: [dict size $nets] on $endpoints endpoints below $fill_critical_slack ns at slow"
