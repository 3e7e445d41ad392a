source flow/settings.tcl
set work_dir $build_dir/handoff/work
file mkdir $work_dir

# DESIGN
# The layout comes from the DEF with the kit's LEFs, as sign-off reads it. The layout
# database holds the platform's RC settings instead, whose cut resistances are a tenth
# of the kit's (Via1 to Via4 at 2 ohms against 20), and the extraction reads them there.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $build_dir/eco/bdet.def

set expected {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {name ohms} $expected {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL" || abs([$layer getResistance] - $ohms) > 1e-6} {
        error "extract: $name has no resistance of $ohms ohms in the technology LEF"
    }
}

# EXTRACTION
# One extraction at the rules' first model. Each corner's view scales its capacitance.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $work_dir/extracted.spef
