source flow/settings.tcl

set work_dir [expr {[info exists ::env(FILL_WORK)] ? $::env(FILL_WORK) : "$build_dir/fill"}]
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "$build_dir/signoff/bdet"}]
set layout $::env(FILL_LAYOUT)
if {$layout ni {unfilled grounded}} {
    error "fill_power.tcl: FILL_LAYOUT must be unfilled or grounded, not '$layout'"
}

# LIBRARIES AT TYPICAL
# The platform's files where it has them, as in sign-off's power figure.
set corner typ_1p20V_25C
read_liberty [platform_or_kit $platform_dir/lib/sg13g2_stdcell_$corner.lib \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]

# The timer drops the workload activity of the SRAM outputs, whose arc from A_CLK is
# clocked, and of every pin behind them. A run-time copy of each SRAM Liberty gives that
# arc as combinational, so that the activity holds. It is the only clocked arc of the file.
# Each layout's session writes its own copies, because the two run side by side.
set power_dir $work_dir/power
set library_dir $power_dir/$layout
file mkdir $library_dir
foreach kind $sram_kinds {
    set name RM_IHPSG13_1P_${kind}_c2_bm_bist_$corner.lib
    set source [open [platform_or_kit $platform_dir/lib/$name $kit_dir/sg13g2_sram/lib/$name]]
    set text [read $source]
    close $source
    set count [regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational ;} text]
    if {$count != 1} {
        error "fill_power.tcl: $name has $count clocked arcs, expected one"
    }
    set copy [open $library_dir/$name w]
    puts -nonewline $copy $text
    close $copy
    read_liberty $library_dir/$name
}

# DESIGN AND PARASITICS
# The extraction is the fill timing's, whose capacitance is unscaled at typical.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $work_dir/unfilled.def
set spef $work_dir/$layout.spef
if {![regexp -line {^\*C_UNIT 1 PF$} [exec head -20 $spef]]} {
    error "fill_power.tcl: $spef is not the unscaled extraction"
}
read_spef $spef

# LOADS
# The constraints are not read. Their clocks would pass through the SRAMs' combinational
# arcs and replace the workload's activity behind them with the clock's.
set_load 0.020 [all_outputs]                ;# as in the constraints

# ACTIVITY
# The sustained workload's activity of every pin, as the sign-off run recorded it from the
# testbench. Every pin with a cell behind it must have one, or the figure would mix in the
# timer's default activity.
set activity $signoff_dir/activity/activity.tcl
if {![file exists $activity]} {
    error "fill_power.tcl: no workload activity in $activity"
}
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
    error "fill_power.tcl: pins without the workload's activity ($sources)"
}

# POWER
set report $power_dir/power_$layout.rpt
report_power -digits 6 > $report
puts [exec cat $report]
