source flow/settings.tcl
set_thread_count $threads
set stage_dir $build_dir/views
file mkdir $stage_dir
set corner $::env(VIEW_CORNER)

# LIBRARIES
# One corner a session, because with several loaded every view takes the slow corner's
# clock to output and hides hold at the top.
switch $corner {
    slow { set libraries $slow_libs }
    fast { set libraries $fast_libs }
    typ {
        set libraries [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
        foreach kind $sram_kinds {
            lappend libraries $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_${kind}_c2_bm_bist_typ_1p20V_25C.lib
        }
    }
    default { error "views: unknown corner $corner" }
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach library $libraries {
    read_liberty $library
}
read_db $build_dir/eco/bdet.odb

# CONSTRAINTS
# The model would count the port's driving cell into every arc, so the copy read here
# leaves set_driving_cell out. Views are of the functional mode.
set source [open $sdc_file]
set copy [open $stage_dir/bdet_$corner.sdc w]
foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} { puts $copy $line }
}
close $source
close $copy
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $stage_dir/bdet_$corner.sdc
set_propagated_clock [all_clocks]

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/bdet_$corner.spef
read_spef $stage_dir/bdet_$corner.spef

# VIEWS
write_timing_model -library_name bdet_$corner -cell_name bdet $stage_dir/bdet_$corner.lib
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/bdet.lef
}
