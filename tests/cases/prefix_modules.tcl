# Usage: tclsh prefix_modules.tcl SOURCE_DIR OUTPUT_DIR PREFIX

lassign $argv source_dir output_dir prefix

# MODULES DEFINED
set files [lsort [glob -directory $source_dir *.v]]
set texts [dict create]
set modules {}
foreach file $files {
    set handle [open $file r]
    set text [read $handle]
    close $handle
    dict set texts $file $text
    foreach {match name} [regexp -all -inline -line {^\s*module\s+(\w+)} $text] {
        lappend modules $name
    }
}
if {[llength $modules] == 0} {
    puts "ERROR: no module in $source_dir"
    exit 1
}

# RENAMED COPIES
# Only whole identifiers are replaced, so kit cells and SRAM macros keep their names.
file mkdir $output_dir
set pattern "\\m([join $modules |])\\M"
foreach file $files {
    set text [regsub -all $pattern [dict get $texts $file] "${prefix}\\1"]
    set handle [open [file join $output_dir ${prefix}[file tail $file]] w]
    puts -nonewline $handle $text
    close $handle
}
puts "[llength $modules] modules renamed with the prefix $prefix"
