source flow/settings.tcl
set def_file [expr {[info exists ::env(EXTRACT_DEF)] ? $::env(EXTRACT_DEF) : "$build_dir/eco/bdet.def"}]
set spef_file [expr {[info exists ::env(EXTRACT_SPEF)] ? $::env(EXTRACT_SPEF) : "$build_dir/handoff/work/extracted.spef"}]
file mkdir [file dirname $spef_file]

# DESIGN
# The layout comes from the DEF with the kit's LEFs, as sign-off reads it, so the cuts
# carry the technology LEF's resistance. The platform's RC script would give them a tenth
# of it (Via1 to Via4 at 2 ohms against 20).
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $def_file

set expected {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {name ohms} $expected {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL" || abs([$layer getResistance] - $ohms) > 1e-6} {
        error "extract: $name has no resistance of $ohms ohms in the technology LEF"
    }
}

# EXTRACTION
# One extraction at the rules' first model. Each corner's timing scales its capacitance.
# The SPEF is written under a temporary name and renamed, so that a failed run leaves none.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file.part
file rename -force $spef_file.part $spef_file
