source flow/load.tcl

read_db $build_dir/floorplan/bdet.odb
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}
proc microns {value} {
    expr {double($value) / $::dbu}
}

# OUTLINE
set core [$block getCoreArea]
set die [$block getDieArea]
set want_core [list $core_llx $core_lly [expr {$core_llx + $core_width}] [expr {$core_lly + $core_height}]]
set want_die [list 0 0 [expr {2 * $core_llx + $core_width}] [expr {2 * $core_lly + $core_height}]]
foreach {what box want} [list core $core $want_core die $die $want_die] {
    set have [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
    foreach value $have wanted $want {
        if {abs($value - $wanted) > 0.001} {
            fail "$what is $have, not the frozen $want"
            break
        }
    }
}
if {abs(double([$core dx]) / [$core dy] - $aspect_ratio) > 0.01} {
    fail [format "core aspect %.3f, not %.2f" [expr {double([$core dx]) / [$core dy]}] $aspect_ratio]
}

# UTILIZATION OF THE SCAN NETLIST
# The floorplan holds the synthesized netlist with its scan flops and nothing that
# placement adds, so every instance counts.
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$used / ([microns [$core dx]] * [microns [$core dy]])}]
puts [format "scan netlist utilization %.2f%% (%.0f um2)" [expr {100 * $utilization}] $used]
# A netlist may shrink inside the frozen outline, but never grow past the tolerance.
if {$utilization - $target_utilization > $utilization_tolerance} {
    fail [format "scan netlist utilization %.2f%% lies above %.1f%% + %.1f points" \
        [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
}

if {[llength $failures]} {
    puts "OUTLINE CHECK FAILED: [llength $failures] faults"
    exit 1
}
puts "OUTLINE CHECK PASSED"
