set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set work_dir $build_dir/unit_paths
set input_dir $work_dir/input
set corner $::env(UNIT_PATHS_CORNER)

proc fail {text} {
    puts "Error: unit_paths: $text"
    exit 1
}

# Setup is reported at the slow corner and hold at the fast corner.
set corner_checks {
    slow_1p08V_125C {setup max slow}
    fast_1p32V_m40C {hold  min fast}
}
if {![dict exists $corner_checks $corner]} {
    fail "no check is reported at corner $corner"
}
lassign [dict get $corner_checks $corner] check side role

# Unit, instance prefix, extra
set units {
    input        u_input        0
    polyphase    u_polyphase    0
    transform    u_transform    0
    correlator   u_correlator   0
    combiner     u_combiner     0
    CFAR         u_cfar         0
    cluster      u_cluster      0
    "report FIFO" u_report_fifo 0
    registers    u_registers    0
    BIST         u_bist         0
    counters     u_counters     1
    control      u_control      1
}
set unit_of_prefix {}
foreach {name prefix extra} $units {
    dict set unit_of_prefix $prefix $name
}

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

# Sign-off's parasitics name pins with a slash, as the database does.
set spef [open $spef_file]
set divider ""
while {[gets $spef line] >= 0 && $divider eq ""} {
    regexp {^\*DIVIDER\s+(\S+)} $line -> divider
}
close $spef
if {$divider ne "/"} {
    fail "$spef_file has divider '$divider', and the script reads only '/'"
}

# DESIGN
foreach file $liberty_files {
    read_liberty $file
}
read_db $database_file
read_spef $spef_file

# Every cell with signal pins must have a timing view, or its paths would go unseen.
set masters {}
foreach instance [[ord::get_db_block] getInsts] {
    dict set masters [[$instance getMaster] getName] [$instance getMaster]
}
dict for {name master} $masters {
    if {[$master getType] eq "CORE_ANTENNACELL"} continue
    set signals [lmap terminal [$master getMTerms] {
        if {[$terminal getSigType] in {POWER GROUND}} continue
        set terminal
    }]
    if {[llength $signals] && ![llength [get_lib_cells -quiet */$name]]} {
        fail "cell $name has no Liberty view at $corner"
    }
}

# CONSTRAINTS
# The constraints read the mode and corner as sign-off sets them, and with the tree built
# their port delays refer to the mean clock arrival of the layout.
foreach {name value} [list SIGNOFF_MODE func SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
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

# The port delays measure clock arrivals before set_load. Sign-off then reads the
# parasitics again, so that no net model reduced before the loads is kept, and so do we.
read_spef $spef_file

# A multicycle path would still end in an ordinary check, so none may be set.
set effective_sdc $work_dir/effective_$corner.sdc
write_sdc -no_timestamp $effective_sdc
set constraints [open $effective_sdc]
set multicycles [regexp -all -line {^set_multicycle_path} [read $constraints]]
close $constraints
if {$multicycles} {
    fail "the constraints set $multicycles multicycle paths"
}

# SANITY CHECK
# The worst slack of every path must be sign-off's own figure of this mode and corner.
set figures [open $figures_file]
set report [read $figures]
close $figures
foreach {kind worst_side} {setup max hold min} {
    set key ${kind}_slack_func_${corner}_ns
    if {![regexp "\"$key\":\\s*(\[-0-9.eE+\]+)" $report -> signoff_slack]} {
        fail "$figures_file has no $key"
    }
    set own_slack [worst_slack -$worst_side]
    set line [format "SANITY %s %s worst slack %+.4f ns, sign-off %+.4f ns" $kind $corner $own_slack $signoff_slack]
    if {abs($own_slack - $signoff_slack) > 0.001} {
        fail "$line, more than 1 ps apart"
    }
    puts $line
}

# REGISTER-TO-REGISTER PATHS
# One path to each endpoint, the worst from any register clock pin. Ports start no path
# here, and recovery, removal, path delay and output checks are counted and left out.
proc unit_of {pin} {
    set instance [get_full_name [$pin instance]]
    set prefix [lindex [split $instance .] 0]
    if {[dict exists $::unit_of_prefix $prefix]} {
        return [dict get $::unit_of_prefix $prefix]
    }
    return ""
}

set registers {}
foreach instance [all_registers -cells] {
    set cell [get_property $instance ref_name]
    dict set registers [get_full_name $instance] [expr {[string match RM_IHPSG13_* $cell] ? "SRAM" : "flop"}]
}

set path_ends [find_timing_paths -path_delay $side -from [all_registers -clock_pins] \
    -group_path_count 100000000 -endpoint_path_count 1]
if {![llength $path_ends]} {
    fail "no path from a register at $corner"
}

# Each unit's worst path to each kind of end: a flop's data input, its scan input (SCD),
# which func mode still times, or an SRAM pin.
set left_out {}
set outside {}
set worst {}
set endpoints {}
foreach path_end $path_ends {
    if {![$path_end is_check] || [$path_end check_role] ne $check} {
        if {[$path_end is_path_delay]} {
            set reason "under set_max_delay or set_min_delay"
        } elseif {[$path_end is_output_delay]} {
            set reason "at output ports"
        } elseif {[$path_end is_gated_clock]} {
            set reason "with clock gating checks"
        } else {
            set reason "with [$path_end check_role] checks"
        }
        dict incr left_out $reason
        continue
    }
    set end_pin [$path_end pin]
    set start_pin [get_property $path_end startpoint]
    if {[$start_pin is_top_level_port]} {
        fail "path from port [get_full_name $start_pin] in a search from register clock pins"
    }
    set slack [expr {[$path_end slack] * 1e9}]
    set end_instance [get_full_name [$end_pin instance]]
    set unit [unit_of $end_pin]
    if {$unit eq "" || ![dict exists $registers $end_instance]} {
        if {$unit eq ""} {
            set key "registers of [lindex [split $end_instance .] 0]"
        } else {
            set key "[get_property [$end_pin instance] ref_name] cells of the $unit unit"
        }
        if {![dict exists $outside $key] || $slack < [dict get $outside $key]} {
            dict set outside $key $slack
        }
        continue
    }
    set kind [dict get $registers $end_instance]
    if {$kind eq "flop" && [get_property $end_pin lib_pin_name] eq "SCD"} {
        set kind scan
    }
    dict incr endpoints "$unit $kind"
    if {![dict exists $worst $unit $kind] || $slack < [dict get $worst $unit $kind slack]} {
        dict set worst $unit $kind [dict create slack $slack path_end $path_end]
    }
}

# PATH DETAILS
# Path end objects live only until the next search, so everything is read from them first.
set details {}
dict for {unit kinds} $worst {
    dict for {kind entry} $kinds {
        set path_end [dict get $entry path_end]
        set path [$path_end path]
        set start_pin [get_property $path_end startpoint]
        set pins [lreverse [$path pins]]
        set launch_pin [lindex $pins [lsearch -exact $pins $start_pin]-1]
        if {$launch_pin eq "" || ![get_property $launch_pin is_register_clock]} {
            fail "no register clock pin ahead of [get_full_name $start_pin]"
        }
        set cells 0
        set buffers 0
        set wire 0.0
        set slowest 0.0
        set previous {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne ""} {
                lassign $previous previous_pin previous_arrival
                if {[$previous_pin instance] ne [$pin instance]} {
                    set wire [expr {$wire + $arrival - $previous_arrival}]
                } else {
                    set slowest [expr {max($slowest, $arrival - $previous_arrival)}]
                }
            }
            if {$pin eq $start_pin} {
                set start_arrival $arrival
            } elseif {[sta::pin_direction $pin] eq "output"} {
                incr cells
                set cell [[$pin instance] liberty_cell]
                if {[$cell is_buffer] || [$cell is_inverter]} {
                    incr buffers
                }
            }
            set previous [list $pin $arrival]
        }
        dict set details $unit $kind [dict create \
            slack [dict get $entry slack] \
            start [get_full_name $launch_pin] \
            start_unit [unit_of $launch_pin] \
            end [get_full_name [$path_end pin]] \
            arrival [expr {[$path_end data_arrival_time] * 1e9}] \
            required [expr {[$path_end data_required_time] * 1e9}] \
            cells $cells \
            buffers $buffers \
            wire $wire \
            slowest $slowest \
            start_arrival $start_arrival \
            launch_pin $launch_pin]
    }
}

# Clock-to-output of the start register, against its clock pin's arrival on the same side.
dict for {unit kinds} $details {
    dict for {kind entry} $kinds {
        set vertex [lindex [[dict get $entry launch_pin] vertices] 0]
        set clock_path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$clock_path eq "NULL"} {
            fail "no clock arrival at [dict get $entry start]"
        }
        set clock_to_output [expr {[dict get $entry start_arrival] - [$clock_path arrival] * 1e9}]
        dict set details $unit $kind clock_to_output $clock_to_output
    }
}

# TABLES
set title [dict get {setup "Worst register-to-register setup path of each unit, func mode, slow corner"
                    hold  "Worst register-to-register hold path of each unit, func mode, fast corner"} $check]
if {$check eq "setup"} {
    set header {Unit {End at} Start {Start unit} End {Slack (ns)} {Arrival (ns)} {Required (ns)} Cells Buffers
                {Clock to output (ns)} {Slowest cell (ns)} {Wire (ns)} Endpoints}
} else {
    set header {Unit {End at} Start {Start unit} End {Slack (ns)} Cells Buffers {Clock to output (ns)}
                {Slowest cell (ns)} {Wire (ns)} Endpoints}
}
# A unit's worst path comes first. The worst at a flop's data input follows where a scan
# input or an SRAM had the worst, and each unit with SRAMs also shows its worst SRAM end.
set kind_labels {flop "flop" scan "flop, scan input" SRAM "SRAM"}
set rows {}
set missing {}
foreach {name prefix extra} $units {
    set label "$name ($prefix)[expr {$extra ? ", extra" : ""}]"
    if {![dict exists $details $name]} {
        lappend missing $name
        lappend rows [concat [list $label "no path"] [lrepeat [expr {[llength $header] - 2}] ""]]
        continue
    }
    set kinds [dict get $details $name]
    set shown [lindex [lsort -real -stride 2 -index 1 [dict map {kind entry} $kinds {
        dict get $entry slack
    }]] 0]
    if {$shown ne "flop"} {
        if {[dict exists $kinds flop]} {
            lappend shown flop
        } else {
            lappend missing "$name (flop data input)"
        }
    }
    if {[dict exists $kinds SRAM] && "SRAM" ni $shown} {
        lappend shown SRAM
    }
    foreach kind $shown {
        set entry [dict get $kinds $kind]
        set start_unit [dict get $entry start_unit]
        if {$start_unit eq $name} {
            set start_unit ""
        } elseif {$start_unit eq ""} {
            set start_unit "outside the units"
        }
        set row [list [expr {$kind eq [lindex $shown 0] ? $label : ""}] [dict get $kind_labels $kind] \
            [dict get $entry start] $start_unit [dict get $entry end] [format %+.3f [dict get $entry slack]]]
        if {$check eq "setup"} {
            lappend row [format %.3f [dict get $entry arrival]] [format %.3f [dict get $entry required]]
        }
        lappend row [dict get $entry cells] [dict get $entry buffers] \
            [format %.3f [dict get $entry clock_to_output]] [format %.3f [dict get $entry slowest]] \
            [format %.3f [dict get $entry wire]] \
            [dict get $endpoints "$name $kind"]
        lappend rows $row
    }
}

set notes {}
lappend notes "Timed with sign-off's constraints, Liberty files and parasitics of the signed-off layout, copied to $input_dir."
lappend notes "SRAM macros count as registers. A path ends at a flop's data input (flop), at its scan input SCD, which func mode also times (flop, scan input), or at an SRAM pin (SRAM)."
lappend notes "Start is the launching register's clock pin, and Start unit is given where it differs from the unit."
lappend notes "Cells counts the combinational cells on the data path, of which Buffers are buffers and inverters. Clock to output is the start register's delay from its clock pin, and Slowest cell is the largest delay of one combinational cell. Wire is the sum of the net delays on the data path, and the wire's capacitance also shows in the delay of the cell that drives it."
lappend notes "Endpoints counts the unit's register inputs of that kind that a register reaches."
dict for {reason count} $left_out {
    lappend notes "Left out: $count endpoints $reason."
}
dict for {key slack} $outside {
    lappend notes [format "Not in a unit: %s, worst %s slack %+.3f ns." $key $check $slack]
}

# Plain text
set widths [lmap cell $header { string length $cell }]
foreach row $rows {
    set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
}
set rule [join [lmap width $widths { string repeat - $width }] "  "]
set text [open $work_dir/${check}_$corner.txt w]
puts $text $title
puts $text ""
puts $text [join [lmap width $widths cell $header { format %-${width}s $cell }] "  "]
puts $text $rule
foreach row $rows {
    puts $text [string trimright [join [lmap width $widths cell $row { format %-${width}s $cell }] "  "]]
}
puts $text ""
foreach note $notes {
    puts $text $note
}
puts $text ""
close $text

# reStructuredText
proc literal {cell} {
    if {[regexp {^[A-Za-z0-9 ().,+-]*$} $cell]} {
        return $cell
    }
    if {[regexp {^([A-Za-z ]+)\((u_\w+)\)([a-z ,]*)$} $cell -> name prefix rest]} {
        return "$name\(``$prefix``)$rest"
    }
    return "``$cell``"
}
set document [open $work_dir/${check}_$corner.rst w]
puts $document ".. list-table:: $title"
puts $document "   :header-rows: 1"
puts $document ""
foreach row [concat [list $header] $rows] {
    set first 1
    foreach cell $row {
        if {$cell ne ""} {
            set cell [literal $cell]
        }
        puts $document [string trimright "   [expr {$first ? "*" : " "}] - $cell"]
        set first 0
    }
}
puts $document ""
foreach note $notes {
    puts $document "- $note"
}
puts $document ""
close $document

if {[llength $missing]} {
    fail "no register-to-register $check path in [join $missing {, }]"
}
puts "UNIT PATHS $check at $corner written to $work_dir/${check}_$corner.txt"
