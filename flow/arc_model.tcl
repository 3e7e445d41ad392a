source flow/settings.tcl
set_thread_count $threads
set view_dir $build_dir/handoff
set corner $::env(ARC_CORNER)
set parasitics $::env(ARC_PARASITICS)
set arc_dir $::env(ARC_DIR)
file mkdir $arc_dir

# CORNER
switch $corner {
    slow { set libraries $slow_libs }
    typ {
        set libraries [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
        foreach kind $sram_kinds {
            lappend libraries $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_${kind}_c2_bm_bist_typ_1p20V_25C.lib
        }
    }
    fast { set libraries $fast_libs }
    default { error "arc_model: unknown corner $corner" }
}
if {$parasitics ni {unfilled grounded pair}} {
    error "arc_model: unknown parasitics $parasitics"
}

# DESIGN
# The hand-off netlist stands in for the ECO database that the views read. It leaves out
# the fill cells, which have no timing.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach library $libraries {
    read_liberty $library
}
read_verilog $view_dir/bdet.v
link_design bdet
set ::clock_tree_built 1

# CONSTRAINTS
# Functional constraints without set_driving_cell, as the delivered model reads them.
set source [open $sdc_file]
set copy [open $arc_dir/model_${corner}_$parasitics.sdc w]
foreach line [split [read $source] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    puts $copy $line
}
close $source
close $copy
set ::SIGNOFF_MODE func
read_sdc $arc_dir/model_${corner}_$parasitics.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The SPEF files of the hand-off folder already carry the corner's capacitance scale.
set unfilled_spef $view_dir/bdet_$corner.spef
set fill_spef $view_dir/bdet_${corner}_fill.spef
switch $parasitics {
    unfilled { read_spef $unfilled_spef }
    grounded { read_spef $fill_spef }
    pair {
        read_spef $unfilled_spef
        read_spef -max $fill_spef
    }
}

# TIMING MODEL
# The writer's stamp on the first line is removed as the views rule removes it, so that
# the pair's model can be compared byte for byte with the delivered one.
set model $arc_dir/bdet_${corner}_$parasitics.lib
write_timing_model -library_name bdet_$corner -cell_name bdet $model
set handle [open $model]
set text [read $handle]
close $handle
set first [string first \n $text]
if {[string match "*generated-by:*" [string range $text 0 $first]]} {
    set handle [open $model w]
    puts -nonewline $handle [string range $text $first+1 end]
    close $handle
}

# SLEWS AND PORT PATHS
# With the SPEF pair the timer bounds the slews of many pins by both extractions, so a pair
# arc can lie beyond its single model where the fill lowers a slew. Every session writes
# the slews of every driver pin, and the pair's session the pins of each output's early and
# late path, which the compare needs to tell that case apart.
set slews [open $arc_dir/slews_${corner}_$parasitics.txt w]
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set values {}
    foreach property {slew_min_rise slew_max_rise slew_min_fall slew_max_fall} {
        lappend values [get_property $pin $property]
    }
    puts $slews "[get_full_name $pin] [join $values]"
}
close $slews

if {$parasitics eq "pair"} {
    set paths [open $arc_dir/paths_$corner.txt w]
    foreach port [get_ports -filter "direction == output" *] {
        foreach side {min max} {
            foreach edge {rise fall} {
                with_output_to_variable text {
                    report_checks -path_delay $side -${edge}_to $port -format full_clock_expanded -digits 5
                }
                puts $paths "PATH [get_full_name $port] $side $edge"
                foreach line [split $text \n] {
                    if {[string match "*data arrival time*" $line]} break
                    if {[regexp {^\s*(?:[-\d.]+\s+)+([\^v]) (\S+) \(\S+\)$} $line -> sign name]} {
                        puts $paths "$name [expr {$sign eq "^" ? "rise" : "fall"}]"
                    }
                }
            }
        }
    }
    close $paths
}
