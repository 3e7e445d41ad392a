source flow/settings.tcl

set work_dir [expr {[info exists ::env(FILL_WORK)] ? $::env(FILL_WORK) : "$build_dir/fill"}]
set step $::env(FILL_STEP)
if {$step ni {fill extract time}} {
    error "fill_timing.tcl: FILL_STEP must be fill, extract or time, not '$step'"
}
file mkdir $work_dir

# TECHNOLOGY AND CELLS
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}

# FILL
# The block's own fill (FILL_SHAPES, written with its GDS) is put on the routed layout.
# Every layout goes through the same DEF writer, so that the three extractions differ only
# in their fill. Front-end fill has no layer in the LEF, and the extractor would not see it.
if {$step eq "fill"} {
    set input_def [expr {[info exists ::env(FILL_DEF)] ? $::env(FILL_DEF) : "$build_dir/eco/bdet.def"}]
    set shapes_file [expr {[info exists ::env(FILL_SHAPES)] ? $::env(FILL_SHAPES) : "$build_dir/eco/fill_shapes.txt"}]
    read_def $input_def
    set block [ord::get_db_block]
    if {[llength [$block getFills]]} {
        error "fill_timing.tcl: $input_def already holds fill"
    }
    write_def $work_dir/unfilled.def

    set tech [ord::get_db_tech]
    set units [$block getDbUnitsPerMicron]
    set counts {}
    set listing [open $shapes_file]
    set number 0
    while {[gets $listing line] >= 0} {
        incr number
        if {[scan $line "%s %f %f %f %f" name x1 y1 x2 y2] != 5} {
            error "fill_timing.tcl: $shapes_file:$number: cannot read '$line'"
        }
        if {$name in {Activ GatPoly}} {
            dict incr counts $name
            continue
        }
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "fill_timing.tcl: $shapes_file:$number: no layer $name"
        }
        odb::dbFill_create $block 0 0 $layer [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
            [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]
        dict incr counts $name
    }
    close $listing
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        if {![dict exists $counts $layer]} {
            error "fill_timing.tcl: no fill on $layer"
        }
    }
    dict for {layer count} $counts {
        puts "FILL $layer $count"
    }
    write_def $work_dir/floating.def

    # The extractor passes over fill objects, so the floating layout extracts exactly as
    # the unfilled one. The grounded layout holds the same rectangles as FILLWIRE shapes
    # of VSS, which it does see. Grounded fill couples more than floating fill, so this is
    # the pessimistic case.
    set vss [$block findNet VSS]
    if {$vss eq "NULL"} {
        error "fill_timing.tcl: no VSS net in the layout"
    }
    set fill_wire [odb::dbSWire_create $vss ROUTED]
    foreach fill [$block getFills] {
        set rect [$fill getRect]
        odb::dbSBox_create $fill_wire [$fill getTechLayer] \
            [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
        odb::dbFill_destroy $fill
    }
    write_def $work_dir/grounded.def
}

# EXTRACTION
# Sign-off extracts once and writes each corner's wire capacitance scale into C_UNIT.
set corner_scales {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88}
set rules_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
if {$step eq "extract"} {
    set layout $::env(FILL_LAYOUT)
    read_def $work_dir/$layout.def

    # Via resistances come from the technology LEF, as in sign-off.
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "CUT"} continue
        puts "CUT [$layer getName] [$layer getResistance]"
        if {[$layer getResistance] <= 0} {
            error "fill_timing.tcl: cut layer [$layer getName] has no resistance"
        }
    }

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules_file
    write_spef $work_dir/$layout.spef

    set raw [open $work_dir/$layout.spef]
    set text [read $raw]
    close $raw
    dict for {corner scale} $corner_scales {
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
            error "fill_timing.tcl: no '*C_UNIT 1 PF' line in $work_dir/$layout.spef"
        }
        set output [open $work_dir/${layout}_$corner.spef w]
        puts -nonewline $output $scaled
        close $output
    }
}

# TIMING
# Sign-off reads the platform's standard-cell Liberty and SRAM Liberty equal to the kit's.
# The platform's own SRAM files give max_capacitance in farads, which the timer reads as
# a limit of zero.
set library_corners {
    slow_1p08V_125C {slow_1p08V_125C slow_1p08V_125C}
    fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_m55C}
}
if {$step eq "time"} {
    set layout $::env(FILL_LAYOUT)
    set corner $::env(SIGNOFF_CORNER)
    set mode $::env(SIGNOFF_MODE)
    lassign [dict get $library_corners $corner] cell_corner sram_corner
    set libraries [list $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib]
    foreach kind $sram_kinds {
        lappend libraries $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_${kind}_c2_bm_bist_$sram_corner.lib
    }
    foreach lib $libraries {
        read_liberty $lib
    }
    read_def $work_dir/unfilled.def

    # Floating fill adds to each net between nothing and its grounded capacitance. The
    # bounded layout times early paths without fill and late paths with grounded fill,
    # so that setup and hold each take the side that hurts them.
    switch $layout {
        unfilled - grounded { set parasitics [list {} $work_dir/${layout}_$corner.spef] }
        bounded {
            set parasitics [list -min $work_dir/unfilled_$corner.spef -max $work_dir/grounded_$corner.spef]
        }
        default { error "fill_timing.tcl: FILL_LAYOUT must be unfilled, grounded or bounded, not '$layout'" }
    }
    foreach {side spef} $parasitics {
        read_spef {*}$side $spef
    }
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1

    # The port delays asked the timer for clock arrivals, after which it keeps each net's
    # reduced model. Reading the parasitics again makes the output loads count.
    foreach {side spef} $parasitics {
        read_spef {*}$side $spef
    }

    set report_dir $work_dir/timing/${mode}_${corner}_$layout
    file mkdir $report_dir
    report_parasitic_annotation > $report_dir/annotation.rpt
    set annotation [exec cat $report_dir/annotation.rpt]
    if {![regexp {Found (\d+) unannotated} $annotation -> bare]
        || ![regexp {Found (\d+) partially} $annotation -> partial]} {
        error "fill_timing.tcl: cannot read $report_dir/annotation.rpt"
    }
    if {$partial > 0} {
        error "fill_timing.tcl: $partial drivers are partly without parasitics in [dict values $parasitics]"
    }
    set summary [open $report_dir/summary.txt w]
    foreach {check side} {setup max hold min} {
        puts $summary [format "%s %s %s %s WNS %.6f TNS %.6f" $mode $corner $layout $check \
            [worst_slack -$side] [total_negative_slack -$side]]
        report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
            -format end -digits 6 > $report_dir/${check}_endpoints.rpt
        report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 4 > $report_dir/$check.rpt
    }
    close $summary
    puts [exec cat $report_dir/summary.txt]
    report_check_types -max_slew -max_capacitance -max_fanout -digits 4 > $report_dir/limits.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 >> $report_dir/limits.rpt

    # Paths to the endpoints that the comparison named, in full
    if {[info exists ::env(FILL_TRACE)]} {
        foreach {check pin} $::env(FILL_TRACE) {
            set side [dict get {setup max hold min} $check]
            set target [get_pins -quiet $pin]
            if {![llength $target]} {
                set target [get_ports -quiet $pin]
            }
            if {![llength $target]} {
                error "fill_timing.tcl: no pin or port $pin to trace"
            }
            report_checks -path_delay $side -to $target -format full_clock_expanded \
                -fields {slew cap fanout} -digits 4 >> $report_dir/traced.rpt
        }
    }
}
