source flow/load.tcl
set_thread_count $threads
set stage_dir $build_dir/final
file mkdir $stage_dir

# DESIGN
read_db $build_dir/route/bdet.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/rc.tcl

# FILL
# Plain fill cells only, because the decap cells break rule M1.b next to some cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $stage_dir/grid_$net.rpt
}

# CHECKS
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
drt::check_drc -output_file $stage_dir/drc.rpt
set markers [regexp -all -line {^\s*violation type} [exec cat $stage_dir/drc.rpt]]

# OUTPUTS
# The database and DEF are written before extraction, which drops the router's patches.
write_db $stage_dir/bdet.odb
write_def $stage_dir/bdet.def
write_verilog -remove_cells $fill_cells $stage_dir/bdet.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $stage_dir/bdet_power.v

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/bdet.spef
read_corner_spefs $stage_dir/bdet.spef
set summary [open $stage_dir/timing.rpt w]
foreach corner {slow fast} {
    foreach {check side} {setup -max hold -min} {
        puts $summary [format "%-5s %-5s WNS %7.3f ns  TNS %9.3f ns" $corner $check \
            [worst_slack $side -corner $corner] [total_negative_slack $side -corner $corner]]
    }
}
puts $summary "router violations $markers"
puts $summary "antenna violations $antennas"
close $summary
puts [exec cat $stage_dir/timing.rpt]
with_output_to_variable area_text { report_design_area }
puts $area_text
