source flow/settings.tcl
set_thread_count $threads
set view_dir $build_dir/handoff
set work_dir $view_dir/work
file mkdir $work_dir
set corner $::env(VIEW_CORNER)
set view $::env(VIEW_KIND)

# Removes the writer's stamp from the first line, so that a committed view changes only
# when its content does.
proc drop_stamp {file_name} {
    set handle [open $file_name]
    set text [read $handle]
    close $handle
    set first [string first \n $text]
    if {[string match "*generated-by:*" [string range $text 0 $first]]} {
        set handle [open $file_name w]
        puts -nonewline $handle [string range $text $first+1 end]
        close $handle
    }
}

# The abstract writer gives every signal pin USE SIGNAL, and chip tools look for USE CLOCK
# on clock pins to build their trees.
proc mark_clock_pins {file_name pins} {
    set handle [open $file_name]
    set lines [split [read $handle] \n]
    close $handle
    set pin ""
    set marked {}
    set result {}
    foreach line $lines {
        if {[regexp {^\s*PIN (\S+)\s*$} $line -> name]} { set pin $name }
        if {$pin in $pins && [regsub {^(\s*USE) SIGNAL ;} $line {\1 CLOCK ;} line]} {
            lappend marked $pin
        }
        if {[regexp {^\s*END (\S+)\s*$} $line -> name] && $name eq $pin} { set pin "" }
        lappend result $line
    }
    if {[lsort $marked] ne [lsort $pins]} {
        error "views: marked [lsort $marked] as clock pins in $file_name, expected [lsort $pins]"
    }
    set handle [open $file_name w]
    puts -nonewline $handle [join $result \n]
    close $handle
}

# CORNER
# One corner a session, because with several loaded every view takes the slow corner's
# clock to output and hides hold at the top. Sign-off times the slow corner with 1.12
# and the fast one with 0.88 times the extracted wire capacitance, and the views do the same.
switch $corner {
    slow {
        set libraries $slow_libs
        set capacitance_scale 1.12
    }
    typ {
        set libraries [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
        foreach kind $sram_kinds {
            lappend libraries $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_${kind}_c2_bm_bist_typ_1p20V_25C.lib
        }
        set capacitance_scale 1.0
    }
    fast {
        set libraries $fast_libs
        set capacitance_scale 0.88
    }
    default { error "views: unknown corner $corner" }
}
if {$view ni {model shift_model func shift}} {
    error "views: unknown view $view"
}

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach library $libraries {
    read_liberty $library
}
read_db $build_dir/eco/bdet.odb
set ::clock_tree_built 1

# CONSTRAINTS
# The timing model would count the port's driving cell into every arc, so the models read
# a copy of the constraints without set_driving_cell. The stand-alone constraints keep it,
# as sign-off does. The shift model also leaves scan_en free, because it changes between
# shift and capture and the chip times it to every scan mux. test_mode stays held.
if {$view in {model shift_model}} {
    set mode [expr {$view eq "model" ? "func" : "shift"}]
    set source [open $sdc_file]
    set copy [open $work_dir/${view}_$corner.sdc w]
    set lifted 0
    foreach line [split [read $source] \n] {
        if {[regexp {^\s*set_driving_cell\M} $line]} continue
        if {$view eq "shift_model" && [regexp {^\s*set_case_analysis 1 \[get_ports scan_en\]} $line]} {
            incr lifted
            continue
        }
        puts $copy $line
    }
    close $source
    close $copy
    if {$view eq "shift_model" && $lifted != 1} {
        error "views: found $lifted case analysis lines on scan_en for shift mode, expected one"
    }
    set ::SIGNOFF_MODE $mode
    read_sdc $work_dir/${view}_$corner.sdc
} else {
    set ::SIGNOFF_MODE $view
    read_sdc $sdc_file
}
set_propagated_clock [all_clocks]

# PARASITICS
# Two extractions of the DEF with the kit's cut resistances, as sign-off extracts it: the
# layout alone, and the layout with its fill drawn as grounded metal. The delivered fill
# floats and adds to each net between nothing and its grounded capacitance, so early
# paths take the unfilled extraction and late paths the grounded one. Each has its wire
# capacitance scaled for the corner.
proc scale_parasitics {source_file target_file scale} {
    set source [open $source_file]
    set target [open $target_file w]
    fconfigure $source -buffersize 1048576
    fconfigure $target -buffersize 1048576
    set in_capacitance 0
    while {[gets $source line] >= 0} {
        if {$in_capacitance && [string index $line 0] ne "*"} {
            set at [string last " " $line]
            set value [expr {[string range $line $at+1 end] * $scale}]
            puts $target "[string range $line 0 $at][format %.6g $value]"
            continue
        }
        if {[string match {\*D_NET *} $line]} {
            set at [string last " " $line]
            set value [expr {[string range $line $at+1 end] * $scale}]
            set line "[string range $line 0 $at][format %.6g $value]"
        }
        set in_capacitance [expr {$line eq "*CAP"}]
        puts $target $line
    }
    close $source
    close $target
}
set unfilled_spef $view_dir/bdet_$corner.spef
set fill_spef $view_dir/bdet_${corner}_fill.spef
if {$view eq "model"} {
    scale_parasitics $work_dir/extracted.spef $unfilled_spef $capacitance_scale
    scale_parasitics $work_dir/fill/grounded.spef $fill_spef $capacitance_scale
}
read_spef $unfilled_spef

# The parasitics check holds the mean clock arrival without fill to sign-off's.
if {$view in {func shift}} {
    set unfilled_mean {}
    foreach clock {clk axil_clk} {
        dict set unfilled_mean $clock [mean_clock_arrival $clock]
    }
}
read_spef -max $fill_spef

# TIMING MODEL, ABSTRACT AND NETLISTS
if {$view eq "model"} {
    write_timing_model -library_name bdet_$corner -cell_name bdet $view_dir/bdet_$corner.lib
    drop_stamp $view_dir/bdet_$corner.lib
    if {$corner eq "typ"} {
        write_abstract_lef -bloat_occupied_layers $view_dir/bdet.lef
        drop_stamp $view_dir/bdet.lef
        mark_clock_pins $view_dir/bdet.lef {clk axil_clk}
        set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        write_verilog -remove_cells $fill_cells $view_dir/bdet.v
        write_verilog -include_pwr_gnd -remove_cells $fill_cells $view_dir/bdet_pg.v
    }
    exit
}

if {$view eq "shift_model"} {
    write_timing_model -library_name bdet_shift_$corner -cell_name bdet $view_dir/bdet_shift_$corner.lib
    drop_stamp $view_dir/bdet_shift_$corner.lib
    exit
}

# CLOCK ARRIVAL
# The port budgets count from the mean clock arrival at the registers, as sign-off's
# mean_clock_arrival measures it: rising-edge flops, without macros and clock gates.
# The early and late means stand for the derated arrival at a reference register, so
# that the numbers below time the ports as the reference pins do.
set latency [open $work_dir/latency_${view}_$corner.txt w]
puts $latency "# clock early_ns mean_ns late_ns earliest_ns latest_ns unfilled_mean_ns"
set arrival {}
foreach clock {clk axil_clk} {
    set early 0.0
    set late 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
        set late [expr {$late + [get_property $pin arrival_max_rise]}]
        incr count
    }
    set early [expr {$early / $count}]
    set late [expr {$late / $count}]
    set mean [mean_clock_arrival $clock]
    if {abs(($early + $late) / 2 - $mean) > 0.0005} {
        error "views: $clock arrives at [expr {($early + $late) / 2}] ns on average, mean_clock_arrival says $mean ns"
    }
    dict set arrival $clock [list $early $late]

    with_output_to_variable text { report_clock_latency -clock $clock -digits 4 }
    set rising [string range $text [string first "rise -> rise" $text] end]
    if {![regexp -line {^\s*([\d.]+)\s+([\d.]+) latency$} $rising -> earliest latest]} {
        error "views: no latency of $clock in the report"
    }
    puts $latency [format "%s %.4f %.4f %.4f %.4f %.4f %.4f" $clock $early $mean $late $earliest $latest \
        [dict get $unfilled_mean $clock]]
}
close $latency

# STAND-ALONE CONSTRAINTS
# Port delays that count from a register's clock pin become plain numbers, counted from
# the clock at its port. An input delay grows by the late arrival for setup and by the
# early one for hold, and an output delay shrinks by the early arrival for setup and by
# the late one for hold.
write_sdc -digits 6 $work_dir/written_${view}_$corner.sdc
set source [open $work_dir/written_${view}_$corner.sdc]
set lines [split [read $source] \n]
close $source
set target [open $view_dir/bdet_${view}_$corner.sdc w]
puts $target "# bdet, mode $view, corner $corner: stand-alone constraints written by make views"
puts $target "# from constraints/bdet.sdc. Port delays hold the mean clock arrival at the registers"
puts $target "# (early without fill and late with grounded fill, ns):"
dict for {clock times} $arrival {
    puts $target [format "#   %s %.4f %.4f" $clock {*}$times]
}
set pattern {^(set_input_delay|set_output_delay) ([-\d.]+) -clock \[get_clocks \{(\w+)\}\](.*) -reference_pin \[get_pins \{[^\}]*\}\](.*)$}
foreach line $lines {
    if {[regexp {^# (generated-by|libraries):} $line]} continue
    if {[regexp $pattern $line -> command delay clock before after]} {
        lassign [dict get $arrival $clock] early late
        set side [expr {[regexp {\s-max\M} $before] ? "max" : [regexp {\s-min\M} $before] ? "min" : ""}]
        switch $command,$side {
            set_input_delay,max { set delay [expr {$delay + $late}] }
            set_input_delay,min { set delay [expr {$delay + $early}] }
            set_output_delay,max { set delay [expr {$delay - $early}] }
            set_output_delay,min { set delay [expr {$delay - $late}] }
            default { error "views: '$line' gives neither -max nor -min" }
        }
        set line [format "%s %.6f -clock \[get_clocks {%s}\]%s%s" $command $delay $clock $before $after]
    }
    if {[regexp {reference_pin|^\s*source\M} $line]} {
        error "views: stand-alone constraints keep '$line'"
    }
    puts $target $line
}
close $target
