source flow/settings.tcl

set input_def $::env(COST_DEF)
set shapes_file $::env(COST_SHAPES)
set output_spef $::env(COST_SPEF)

# TECHNOLOGY AND LAYOUT
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $input_def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# FILL AS GROUNDED METAL
# The extractor passes over fill objects, so the trial fill goes in as FILLWIRE shapes of
# VSS, as in the fill timing.
set vss [$block findNet VSS]
if {$vss eq "NULL"} {
    error "fill_cost.tcl: no VSS net in $input_def"
}
set fill_wire [odb::dbSWire_create $vss ROUTED]
set count 0
set listing [open $shapes_file]
while {[gets $listing line] >= 0} {
    if {[scan $line "%s %f %f %f %f" name x1 y1 x2 y2] != 5} {
        error "fill_cost.tcl: $shapes_file: cannot read '$line'"
    }
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "fill_cost.tcl: $shapes_file: no layer $name"
    }
    odb::dbSBox_create $fill_wire $layer [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
        [expr {round($x2 * $units)}] [expr {round($y2 * $units)}] FILLWIRE
    incr count
}
close $listing
puts "COST shapes $count"

# EXTRACTION
# Same rules file, model index and cut resistances as sign-off, without the corner scale
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $output_spef
