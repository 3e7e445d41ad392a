set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set work_dir [expr {[info exists ::env(RESET_REACH_DIR)] ? $::env(RESET_REACH_DIR) : "$build_dir/reset_reach"}]
set input_dir $build_dir/reset_reach/input
set corner $::env(RESET_REACH_CORNER)
set reach_bound [expr {[info exists ::env(RESET_BOUND)] ? $::env(RESET_BOUND) : 5.0}]
set reach_ports [expr {[info exists ::env(RESET_PORTS)] ? $::env(RESET_PORTS) : {rst_n axil_rst_n}}]
set roles {slow_1p08V_125C slow typ_1p20V_25C typical fast_1p32V_m40C fast}
file mkdir $work_dir
set report [open $work_dir/$corner.rpt w]

proc fail {text} {
    puts $::report "FAIL $::corner: $text"
    close $::report
    puts "FAIL $::corner: $text"
    exit 1
}

if {![dict exists $roles $corner]} {
    fail "no sign-off corner of that name"
}
puts $report "corner $corner, func mode, bound $reach_bound ns"

# INPUTS
set database_file $input_dir/final.odb
set spef_file $input_dir/$corner/$corner.spef
set figures_file $input_dir/report.json
foreach file [list $database_file $spef_file $figures_file] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}
set liberty_files [lsort [glob -nocomplain $input_dir/$corner/*.lib]]
if {![llength $liberty_files]} {
    fail "no Liberty file in $input_dir/$corner"
}

# DESIGN
foreach file $liberty_files {
    read_liberty $file
}
read_db $database_file
read_spef $spef_file

# CONSTRAINTS
# Functional mode, as sign-off reads it at this corner. Its test_mode case selects the
# synchronizers' outputs, and the SPEF is read again after the port delays, as sign-off does.
foreach {name value} [list SIGNOFF_MODE func SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get $roles $corner]] {
    set ::$name $value
    set ::env($name) $value
}
set ::clock_tree_built 1
source constraints/bdet.sdc
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef_file

# SANITY CHECK
# Before the clear arcs are turned on, the worst slacks must be sign-off's own.
set figures [open $figures_file]
set signoff_report [read $figures]
close $figures
foreach {kind side} {setup max hold min} {
    set key ${kind}_slack_func_${corner}_ns
    if {![regexp "\"$key\":\\s*(\[-0-9.eE+\]+)" $signoff_report -> signoff_slack]} {
        fail "$figures_file has no $key"
    }
    set own_slack [worst_slack -$side]
    set line [format "sanity %s worst slack %+.4f ns, sign-off %+.4f ns" $kind $own_slack $signoff_slack]
    if {abs($own_slack - $signoff_slack) > 0.001} {
        fail "$line, more than 1 ps apart"
    }
    puts $report $line
}

# ASSERTION PATHS
# With the clear arcs on, the falling edge of each port runs through its synchronizers'
# clear to their outputs and down the reset tree. One path is kept to each reset pin.
set sta_preset_clear_arcs_enabled 1
set reset_pins [get_pins -hierarchical */RESET_B]
if {![llength $reset_pins]} {
    fail "no flop reset pin in the layout"
}
puts $report "reset pins [llength $reset_pins]"

set reached {}
set worst_arrival -1.0
foreach port $reach_ports {
    if {![llength [get_ports -quiet $port]]} {
        fail "no port $port"
    }
    set path_ends [find_timing_paths -fall_from [get_ports $port] -fall_to $reset_pins -path_delay max \
        -unconstrained -group_path_count 100000000 -endpoint_path_count 1]
    if {![llength $path_ends]} {
        fail "no assertion path from $port to a reset pin"
    }
    set port_worst -1.0
    foreach path_end $path_ends {
        set pin [get_full_name [$path_end pin]]
        set arrival [expr {[$path_end data_arrival_time] * 1e9}]
        dict set reached $pin 1
        if {$arrival > $port_worst} {
            set port_worst $arrival
            set port_pin $pin
            set port_pin_object [$path_end pin]
            set port_points [get_property $path_end points]
        }
    }

    # The worst path split at the synchronizer: port to its reset pin, the clear arc, the tree.
    set synchronizer_input ""
    set synchronizer_output ""
    foreach point $port_points {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        if {[string match */RESET_B $name] && $synchronizer_input eq ""} {
            set synchronizer_input [list $name [get_property $point arrival]]
        } elseif {[llength $synchronizer_input] && $synchronizer_output eq ""} {
            set synchronizer_output [list $name [get_property $point arrival]]
        }
    }
    puts $report [format "%-10s pins reached %5d, worst arrival %.3f ns at %s, margin %+.3f ns against %.3f ns" \
        $port [llength $path_ends] $port_worst $port_pin [expr {$reach_bound - $port_worst}] $reach_bound]
    if {[llength $synchronizer_output]} {
        lassign $synchronizer_input input_pin input_arrival
        lassign $synchronizer_output output_pin output_arrival
        puts $report [format "%-10s   %s at %.3f ns, %s at %.3f ns, tree %.3f ns" $port \
            $input_pin $input_arrival $output_pin $output_arrival [expr {$port_worst - $output_arrival}]]
    }
    report_checks -fall_from [get_ports $port] -fall_to $port_pin_object -path_delay max -unconstrained \
        -format full -fields {fanout cap slew} -digits 3 > $work_dir/${corner}_$port.path

    if {$port_worst > $worst_arrival} {
        set worst_arrival $port_worst
        set worst_port $port
        set worst_pin $port_pin
    }
}

# Every flop must be reached by one of the resets.
set missed [lmap pin $reset_pins {
    if {[dict exists $reached [get_full_name $pin]]} continue
    get_full_name $pin
}]
if {[llength $missed]} {
    fail "[llength $missed] reset pins reached by no reset port, the first [lindex $missed 0]"
}

# RESULT
set margin [expr {$reach_bound - $worst_arrival}]
set result [format "REACH %s %s %.3f %+.3f %s" $corner $worst_port $worst_arrival $margin $worst_pin]
puts $report $result
if {$margin < 0} {
    fail [format "the assertion of %s reaches %s at %.3f ns, %.3f ns over the bound of %.3f ns" \
        $worst_port $worst_pin $worst_arrival [expr {-$margin}] $reach_bound]
}
close $report
puts $result
