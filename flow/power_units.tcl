source flow/settings.tcl

# INPUTS
# A sign-off run's folder gives the layout, the typical extraction, the workload activity
# and the figures to hold the totals to. Each can be named apart.
if {![info exists ::env(SIGNOFF_DIR)]} {
    error "power_units.tcl: SIGNOFF_DIR is not set"
}
set signoff_dir $::env(SIGNOFF_DIR)
proc input_file {variable default} {
    expr {[info exists ::env($variable)] ? $::env($variable) : $default}
}
set layout [input_file POWER_LAYOUT $signoff_dir/layout/final.odb]
set spef [input_file POWER_SPEF $signoff_dir/parasitics/typ_1p20V_25C.spef]
set activity [input_file POWER_ACTIVITY $signoff_dir/activity/activity.tcl]
set reference [input_file POWER_REFERENCE $signoff_dir/report.json]
set out_dir [input_file POWER_UNITS_DIR $build_dir/power_units]
file mkdir $out_dir

set failures {}
foreach {role path} [list layout $layout parasitics $spef activity $activity "sign-off figures" $reference] {
    if {![file isfile $path]} {
        lappend failures "no $role file $path"
    }
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    puts "POWER UNITS FAILED: [llength $failures] faults"
    exit 1
}

# LIBRARIES AT TYPICAL
# The SRAM's clocked arc to A_DOUT would make the timer drop the workload activity of the
# read data and of every pin behind it, so a copy of each SRAM Liberty gives that arc as
# combinational. It is the only clocked arc of the file.
set corner typ_1p20V_25C
read_liberty [platform_or_kit $platform_dir/lib/sg13g2_stdcell_$corner.lib \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]
set library_dir $out_dir/liberty
file mkdir $library_dir
foreach kind $sram_kinds {
    set name RM_IHPSG13_1P_${kind}_c2_bm_bist_$corner.lib
    set source [open [platform_or_kit $platform_dir/lib/$name $kit_dir/sg13g2_sram/lib/$name]]
    set text [read $source]
    close $source
    set count [regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational ;} text]
    if {$count != 1} {
        error "power_units.tcl: $name has $count clocked arcs, expected one"
    }
    set copy [open $library_dir/$name w]
    puts -nonewline $copy $text
    close $copy
    read_liberty $library_dir/$name
}

# LAYOUT AND PARASITICS
if {[file extension $layout] eq ".def"} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_def $layout
} else {
    read_db $layout
}
if {[info exists ::env(POWER_EDIT)]} {
    source $::env(POWER_EDIT)
}
if {![regexp -line {^\*C_UNIT 1 PF$} [exec head -20 $spef]]} {
    error "power_units.tcl: $spef is not in pF"
}
read_spef $spef
set_load 0.020 [all_outputs]                ;# as in the constraints

# ACTIVITY
# Every pin with a cell behind it must carry the workload's activity, or the figure would
# mix in the timer's default.
namespace eval ::so {}                      ;# the activity file's own namespace
source $activity
set sources {}
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[[$pin instance] liberty_cell] eq "NULL"} continue
    dict incr sources [lindex [get_property $pin activity] 2]
}
puts "ACTIVITY $sources"
if {[dict keys $sources] ne "user"} {
    lappend failures "pins without the workload's activity ($sources)"
}

# CLOCK NETWORK
# Walked back from every register and SRAM clock pin through buffers, inverters and clock
# gates to the ports. Any other driver on the way is reported, since its power would fall
# into the combinational group.
set clock_cells [dict create]
set clock_gates [dict create]
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set clock_pins {}
foreach inst [concat [all_registers -cells] $srams] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            lappend clock_pins $pin
        }
    }
}
puts "CLOCK PINS [llength $clock_pins] of [llength [all_registers -cells]] registers and [llength $srams] SRAMs"
set visited [dict create]
for {set index 0} {$index < [llength $clock_pins]} {incr index} {
    set net [get_nets -quiet -of_objects [lindex $clock_pins $index]]
    if {$net eq "" || [dict exists $visited [get_full_name $net]]} continue
    dict set visited [get_full_name $net] $net
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [$driver instance]
        set cell [$inst liberty_cell]
        set name [get_full_name $inst]
        if {[get_property $inst ref_name] in {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
            dict set clock_gates $name 1
            dict set clock_cells $name 1
            lappend clock_pins [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
        } elseif {$cell ne "NULL" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            dict set clock_cells $name 1
            lappend clock_pins {*}[get_pins -of_objects $inst -filter "direction == input"]
        } else {
            lappend failures "clock net [get_full_name $net] is driven by $name ([get_property $inst ref_name])"
        }
    }
}

# Buffers hanging on a clock net that reach no clock pin belong to the trees too.
set nets [dict values $visited]
set dangling 0
for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach load [get_pins -quiet -of_objects [lindex $nets $index] -filter "direction == input"] {
        set inst [$load instance]
        set cell [$inst liberty_cell]
        if {[dict exists $clock_cells [get_full_name $inst]] || $cell eq "NULL"} continue
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} continue
        dict set clock_cells [get_full_name $inst] 1
        incr dangling
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
            set net [get_nets -quiet -of_objects $output]
            if {$net ne ""} {
                lappend nets $net
            }
        }
    }
}
puts "CLOCK NETWORK [dict size $clock_cells] cells, [dict size $clock_gates] clock gates, $dangling reaching no clock pin"

# GROUPS AND UNITS
# A unit is the instance name up to its first dot. Cells that layout added carry no unit
# prefix: the clock trees' buffers get their own row, the spare cells and their ties the row
# 'spares', the other buffers and repair cells the row 'layout-added', and the top level's
# own synthesized cells the row 'top level'.
set registers [dict create]
foreach inst [all_registers -cells] {
    dict set registers [get_full_name $inst] 1
}
proc unit_of {name group} {
    if {[regexp {^\\?([^.]+)\.} $name -> unit]} {
        return $unit
    }
    if {[string match spare_* $name]} {
        return spares
    }
    if {$group eq "clock"} {
        return "clock tree"
    }
    if {[regexp {^_\d+_$} $name]} {
        return "top level"
    }
    return layout-added
}

set scene [sta::cmd_scene]
set instances {}
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {[$inst liberty_cell] eq "NULL"} {
        lappend failures "no Liberty cell for [get_full_name $inst] ($cell)"
        continue
    }
    set name [string map {\\ {}} [get_full_name $inst]]
    if {[regexp {^RM_IHPSG13_} $cell]} {
        set group sram
    } elseif {[dict exists $clock_cells [get_full_name $inst]]} {
        set group clock
    } elseif {[dict exists $registers [get_full_name $inst]]} {
        set group register
    } else {
        set group combinational
    }
    set unit [unit_of $name $group]
    if {[regexp {^sg13g2_(fill|decap|antenna)} $cell] && $unit ne "spares"} {
        set unit "fill and diodes"
    }
    lappend instances [list $inst $name $cell $group $unit {*}[sta::instance_power $inst $scene]]
}
puts "POWER [llength $instances] instances"

# CLOCK-PIN SHARE
# A register's power once more with every pin but its clock held still (duty kept, no
# transitions), so only the clock pin's internal power is left.
# Every duty is read before the first change, because each read after a change
# propagates the activity through the whole design again.
set held_pins {}
foreach inst [all_registers -cells] {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [get_property $pin is_clock]} continue
        lappend held_pins $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $held_pins {
    sta::set_power_pin_activity $pin 0 $duty
}
set clock_pin_power [dict create]
foreach inst [all_registers -cells] {
    dict set clock_pin_power [get_full_name $inst] [lindex [sta::instance_power $inst $scene] 0]
}

# TABLES
set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tgroup\tunit\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tclock_pin_mw"
set group_sums [dict create]
set unit_sums [dict create]
foreach row $instances {
    lassign $row inst name cell group unit internal switching leakage total
    set clock_pin 0.0
    if {$group eq "register"} {
        set clock_pin [dict get $clock_pin_power [get_full_name $inst]]
    }
    set values [list $internal $switching $leakage $total]
    puts $table [join [list $name $cell $group $unit {*}[lmap value [concat $values $clock_pin] {format %.9g [expr {$value * 1e3}]}]] \t]
    dict update group_sums $group entry {
        if {![info exists entry]} {
            set entry {0 0.0 0.0 0.0 0.0}
        }
        set entry [list [expr {[lindex $entry 0] + 1}] {*}[lmap old [lrange $entry 1 end] new $values {expr {$old + $new * 1e3}}]]
    }
    # unit: cells, total, registers, register power, clock-pin power, clock gates, SRAMs
    dict update unit_sums $unit entry {
        if {![info exists entry]} {
            set entry {0 0.0 0 0.0 0.0 0.0 0.0}
        }
        lassign $entry cells unit_total count register_power clock_power gate_power sram_power
        incr cells
        set unit_total [expr {$unit_total + $total * 1e3}]
        if {$group eq "register"} {
            incr count
            set register_power [expr {$register_power + $total * 1e3}]
            set clock_power [expr {$clock_power + $clock_pin * 1e3}]
        } elseif {$group eq "clock" && [dict exists $clock_gates [get_full_name $inst]]} {
            set gate_power [expr {$gate_power + $total * 1e3}]
        } elseif {$group eq "sram"} {
            set sram_power [expr {$sram_power + $total * 1e3}]
        }
        set entry [list $cells $unit_total $count $register_power $clock_power $gate_power $sram_power]
    }
}
close $table

set report [open $out_dir/power_units.rpt w]
proc out {text} {
    puts $text
    puts $::report $text
}

# By group, against sign-off's figures
set json [exec cat $reference]

# Sign-off's total and SRAM figures carry each macro's counted addition (MACRO_POWER), which
# this computation leaves out, so the addition is taken off them before they are compared.
set addition 0.0
if {[info exists ::env(MACRO_POWER)]} {
    set handle [open $::env(MACRO_POWER)]
    foreach line [split [read $handle] \n] {
        if {[regexp {^macro_mw\.(\S+)\s*=\s*(\S+)$} [string trim $line] -> cell value]} {
            set instances [llength [get_cells -quiet -filter "ref_name == $cell" *]]
            if {$instances == 0} {
                lappend failures "macro $cell of $::env(MACRO_POWER) has no instance"
            }
            set addition [expr {$addition + $value * $instances}]
        }
    }
    close $handle
    out [format "Sign-off's total and SRAM figures less the counted SRAM addition of %.3f mW" $addition]
}
proc figure {key} {
    if {![regexp "\"$key\":\\s*(\[-0-9.eE+\]+)" $::json -> value]} {
        lappend ::failures "no $key in $::reference"
        return ""
    }
    if {$key in {power_mw macro_power_mw}} {
        set value [expr {$value - $::addition}]
    }
    return $value
}
set grand {0 0.0 0.0 0.0 0.0}
foreach group {clock register combinational sram} {
    if {![dict exists $group_sums $group]} {
        dict set group_sums $group {0 0.0 0.0 0.0 0.0}
    }
    set grand [lmap total $grand part [dict get $group_sums $group] {expr {$total + $part}}]
}
set names {clock "clock network" register registers combinational combinational sram SRAMs}
set keys {clock clock_power_mw register sequential_power_mw combinational combinational_power_mw sram macro_power_mw}
out "Workload power at typical by group (mW), against sign-off's figure"
out [format "%-16s %7s %9s %9s %9s %9s %6s %9s %8s" group cells internal switching leakage total share sign-off diff]
set total_power [lindex $grand 4]
proc compare {label value key} {
    set expected [figure $key]
    if {$expected eq ""} {
        return [format "%9s %8s" - -]
    }
    set share [expr {$expected == 0 ? ($value == 0 ? 0.0 : 1.0) : $value / $expected - 1}]
    if {abs($share) > 0.01} {
        lappend ::failures [format "%s %.3f mW lies %+.2f%% from sign-off's %.3f mW (limit 1%%)" $label $value [expr {100 * $share}] $expected]
    }
    format "%9.3f %+7.2f%%" $expected [expr {100 * $share}]
}
foreach group {clock register combinational sram} {
    lassign [dict get $group_sums $group] count internal switching leakage total
    if {$count == 0} {
        lappend failures "group [dict get $names $group] is empty"
    }
    out [format "%-16s %7d %9.3f %9.3f %9.4f %9.3f %5.1f%% %s" [dict get $names $group] $count $internal $switching $leakage $total \
        [expr {$total_power > 0 ? 100 * $total / $total_power : 0}] [compare [dict get $names $group] $total [dict get $keys $group]]]
}
lassign $grand count internal switching leakage total
out [format "%-16s %7d %9.3f %9.3f %9.4f %9.3f %5.1f%% %s" total $count $internal $switching $leakage $total 100.0 [compare total $total power_mw]]
out [format "%-16s %7s %9s %9s %9s %9s %6s %s" "" "" "" "" "" "" internal [compare internal $internal internal_power_mw]]
out [format "%-16s %7s %9s %9s %9s %9s %6s %s" "" "" "" "" "" "" switching [compare switching $switching switching_power_mw]]
out ""

# By unit
out "Workload power at typical by unit (mW); clock gates and SRAMs are in their units"
out [format "%-22s %7s %9s %6s %9s %9s %9s %6s %9s %9s" unit cells total share registers "reg power" "clock pin" "pin %" "gates" SRAMs]
set unit_rows {}
dict for {unit entry} $unit_sums {
    lappend unit_rows [list $unit {*}$entry]
}
if {[llength [lsearch -all -regexp [lmap row $unit_rows {lindex $row 0}] {^u_}]] == 0} {
    lappend failures "no unit instance (u_*) in the layout"
}
foreach row [lsort -real -decreasing -index 2 $unit_rows] {
    lassign $row unit cells unit_total count register_power clock_power gate_power sram_power
    set pin_share [expr {$register_power > 0 ? [format "%5.1f%%" [expr {100 * $clock_power / $register_power}]] : "-"}]
    out [format "%-22s %7d %9.3f %5.1f%% %9d %9.3f %9.3f %6s %9.3f %9.3f" $unit $cells $unit_total \
        [expr {$total_power > 0 ? 100 * $unit_total / $total_power : 0}] $count $register_power $clock_power $pin_share $gate_power $sram_power]
}
set register_power [lindex [dict get $group_sums register] 4]
set clock_power [tcl::mathop::+ 0.0 {*}[dict values $clock_pin_power]]
out [format "%-22s %7d %9.3f %6s %9d %9.3f %9.3f %5.1f%%" total [lindex $grand 0] $total_power "" \
    [dict size $clock_pin_power] $register_power [expr {1e3 * $clock_power}] \
    [expr {$register_power > 0 ? 100 * 1e3 * $clock_power / $register_power : 0}]]
out ""

foreach failure $failures {
    out "FAIL $failure"
}
close $report
if {[llength $failures]} {
    puts "POWER UNITS FAILED: [llength $failures] faults"
    exit 1
}
puts "POWER UNITS PASSED"
