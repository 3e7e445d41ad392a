# Usage: tclsh abstract_bad.tcl ABSTRACT OUTPUT
# Moves s_axis_tvalid to the east edge, gives VDD a shape on Metal5, blocks TopMetal2,
# drops scan_out[7] and declares clk USE SIGNAL.

lassign $argv abstract_file output_file

set handle [open $abstract_file r]
set lines [split [read $handle] \n]
close $handle

set width ""
foreach line $lines {
    if {[regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} break
}
if {$width eq ""} {
    puts "ERROR: $abstract_file gives no SIZE"
    exit 1
}

set output {}
set pin ""
set edits {}
foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        if {$pin eq "scan_out\[7\]"} { dict set edits dropped 1 }
    }
    if {$pin eq "scan_out\[7\]"} {
        if {[regexp {^\s*END\s+scan_out\[7\]} $line]} { set pin "" }
        continue
    }
    if {$pin eq "s_axis_tvalid" && [regexp {^(\s*RECT\s+)0\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)(.*)$} $line -> head y_min depth y_max tail]} {
        set line "$head[expr {$width - $depth}] $y_min $width $y_max$tail"
        dict set edits moved 1
    }
    if {$pin eq "clk" && [regsub {^(\s*USE) CLOCK ;} $line {\1 SIGNAL ;} line]} {
        dict set edits signal 1
    }
    if {$pin eq "VDD" && ![dict exists $edits supply] && [regexp {^\s*LAYER\s+TopMetal1} $line]} {
        lappend output "      LAYER Metal5 ;" "        RECT  100 100 102 102 ;"
        dict set edits supply 1
    }
    lappend output $line
    if {[regexp {^\s*OBS\s*$} $line]} {
        lappend output "    LAYER TopMetal2 ;" "     RECT  0 0 $width $height ;"
        dict set edits blocked 1
    }
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} { set pin "" }
}
foreach edit {moved supply blocked dropped signal} {
    if {![dict exists $edits $edit]} {
        puts "ERROR: $abstract_file did not take the edit '$edit'"
        exit 1
    }
}

set handle [open $output_file w]
puts -nonewline $handle [join $output \n]
close $handle
