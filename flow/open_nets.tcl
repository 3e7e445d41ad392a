# ROUTES THAT EXTRACT OPEN
# The extractor has cut a routed net's wire off its driver (a spare tie net of release 1.6,
# whose parasitics sign-off then failed), although the router and the DRC found it whole.
# A stage's DEF is extracted as sign-off extracts it, and each net whose resistors do not
# join its pins is routed again, up to three times.
proc reroute_open_nets {stage_dir} {
    set block [ord::get_db_block]
    file delete $stage_dir/drc_open.rpt
    for {set round 1} {$round <= 3} {incr round} {
        write_def $stage_dir/open_check.def
        set ::env(EXTRACT_DEF) $stage_dir/open_check.def
        set ::env(EXTRACT_SPEF) $stage_dir/open_check.spef
        exec openroad -threads $::threads -exit -no_splash -log $stage_dir/open_check.log flow/extract.tcl >@ stdout
        set names [split [string trim [exec python3 flow/open_nets.py $stage_dir/open_check.spef 2>@ stderr]] \n]
        set names [lsearch -all -inline -not -exact $names ""]
        puts "open extraction, round $round: [llength $names] nets"
        if {![llength $names]} {
            break
        }
        if {$round == 3} {
            error "[llength $names] nets still extract open: [join $names {, }]"
        }
        global_route -start_incremental
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net eq "NULL"} {
                error "open extraction: no net $name in the layout"
            }
            puts "open extraction: routing $name again"
            $net setDoNotTouch 0
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $stage_dir/drc_open.rpt -droute_end_iter 40 -verbose 0
    }
    file delete $stage_dir/open_check.def $stage_dir/open_check.spef
    unset ::env(EXTRACT_DEF) ::env(EXTRACT_SPEF)
}
