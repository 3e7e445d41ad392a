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
write_db $stage_dir/bdet.odb
write_def $stage_dir/bdet.def
write_verilog -remove_cells $fill_cells $stage_dir/bdet.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $stage_dir/bdet_power.v

# STAGE FIGURES
set figures [open $stage_dir/figures.txt w]
puts $figures "router violations $markers"
puts $figures "antenna violations $antennas"
close $figures
with_output_to_variable area_text { report_design_area }
puts $area_text
