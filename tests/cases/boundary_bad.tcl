# Usage: tclsh boundary_bad.tcl LIBERTY OUTPUT
# Makes every clock-to-output delay of m_axis_tvalid 4 ns longer, which breaks its 3.3 ns
# budget.

lassign $argv library_file output_file
set pin_name m_axis_tvalid
set added 4.0

set handle [open $library_file r]
set lines [split [read $handle] \n]
close $handle

set output {}
set depth -1
set in_delay 0
set changed 0
foreach line $lines {
    if {$depth < 0 && [string match "*pin(\"$pin_name\")*" $line]} {
        set depth 0
    }
    if {$depth >= 0} {
        if {[regexp {^\s*cell_(rise|fall)\(} $line]} { set in_delay 1 }
        if {$in_delay && [regexp {^(.*?")([^"]*)(".*)$} $line -> head numbers tail]} {
            set numbers [join [lmap value [split $numbers ,] { format %.5f [expr {$value + $added}] }] ,]
            set line "$head$numbers$tail"
            incr changed
        }
        if {$in_delay && [regexp {^\s*\}\s*$} $line]} { set in_delay 0 }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth <= 0 && [string first "\}" $line] >= 0} { set depth -1 }
    }
    lappend output $line
}
if {!$changed} {
    puts "ERROR: no clock-to-output delay of $pin_name in $library_file"
    exit 1
}

set handle [open $output_file w]
puts -nonewline $handle [join $output \n]
close $handle
