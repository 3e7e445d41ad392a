source flow/settings.tcl
set_thread_count $threads
set view_dir $build_dir/handoff
set corner $::env(ARC_CORNER)
set arc_dir $::env(ARC_DIR)
switch $corner {
    slow { set libraries $slow_libs }
    typ {
        set libraries [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
        foreach kind $sram_kinds {
            lappend libraries $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_${kind}_c2_bm_bist_typ_1p20V_25C.lib
        }
    }
    fast { set libraries $fast_libs }
    default { error "arc_ports: unknown corner $corner" }
}

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach library $libraries {
    read_liberty $library
}
read_verilog $view_dir/bdet.v
link_design bdet

# CONSTRAINTS AND PARASITICS
# The stand-alone constraints keep the driving cells and loads of the ports. The SPEF
# pair is read as the views read it.
read_sdc $view_dir/bdet_func_$corner.sdc
read_spef $view_dir/bdet_$corner.spef
read_spef -max $view_dir/bdet_${corner}_fill.spef

# PORT PATHS
set report [open $arc_dir/ports_$corner.rpt w]
foreach port $::env(ARC_OUTPUTS) {
    foreach side {max min} {
        foreach edge {rise fall} {
            puts $report "PORT $port output $side $edge"
            with_output_to_variable text {
                report_checks -to [get_ports $port] -${edge}_to [get_ports $port] -path_delay $side \
                    -format full_clock_expanded -fields {slew cap} -digits 5
            }
            puts $report $text
        }
    }
}
foreach port $::env(ARC_INPUTS) {
    foreach side {max min} {
        foreach edge {rise fall} {
            puts $report "PORT $port input $side $edge"
            with_output_to_variable text {
                report_checks -from [get_ports $port] -${edge}_from [get_ports $port] -path_delay $side \
                    -format full_clock_expanded -fields {slew cap} -digits 5
            }
            puts $report $text
        }
    }
}
close $report
