source flow/settings.tcl

# TECHNOLOGY AND CELLS
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}

# STAGE PARASITICS
# Sign-off times the slow corner with 1.12 and the fast one with 0.88 times the extracted
# capacitance, by the C_UNIT of each corner's SPEF. The stages' extraction is read the same
# way, one copy a corner. The SDC is then read again, because its port delays count from a
# reference register that it picks on the parasitics loaded at the time, as sign-off's does.
proc read_corner_spefs {spef} {
    foreach {corner scale} $::capacitance_scale {
        set copy [file rootname $spef]_$corner.spef
        set source [open $spef]
        set target [open $copy w]
        while {[gets $source line] >= 0} {
            if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line match value unit]} {
                puts $target "*C_UNIT [expr {$value * $scale}] $unit"
                break
            }
            puts $target $line
        }
        fcopy $source $target
        close $source
        close $target
        read_spef -corner $corner $copy
    }
    read_sdc $::sdc_file
    set_propagated_clock [all_clocks]
}

# CLOCK ARRIVALS
# Late arrival of the rising edge at each register clock pin of a clock, SRAMs left out.
proc register_arrivals {clock scene} {
    set block [ord::get_db_block]
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {[[[$block findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} continue
        with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
        if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text match late]} {
            lappend arrivals $late
        }
    }
    return $arrivals
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
