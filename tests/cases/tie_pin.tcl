# Usage: tclsh tie_pin.tcl NETLIST OUTPUT INSTANCE PIN VALUE

lassign $argv netlist_file output_file instance pin value

set handle [open $netlist_file r]
set text [read $handle]
close $handle

# A flop may be named with or without the suffix that synthesis adds ($_DFF_PP0_).
regsub -all {[][\\.$^*+?(){}|]} $instance {\\&} quoted
set header "\n\\s*sg13g2_\\w+\\s+\\\\?${quoted}(\\$\\S*)?\\s*\\("
if {![regexp -indices $header $text span]} {
    puts "ERROR: instance $instance not found"
    exit 1
}
set start [lindex $span 0]
set end [string first ";" $text $start]
set statement [string range $text $start $end]

if {![regexp -indices "\\.$pin\\(\[^()\]*\\)" $statement span]} {
    puts "ERROR: $instance has no pin $pin"
    exit 1
}
set old [string range $statement {*}$span]
set statement [string replace $statement {*}$span ".$pin\($value\)"]
set text [string replace $text $start $end $statement]

set handle [open $output_file w]
puts -nonewline $handle $text
close $handle
puts "tied $instance $old to $value"
