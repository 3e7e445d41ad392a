source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $build_dir/place/bdet.def

# The view must be fitted before the first picture, or the image comes out empty.
gui::fit
gui::set_display_controls "Nets/*" visible false
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image -area $area -resolution 1.4 [file normalize $build_dir/place/bdet.png]

# SPARE CLUSTERS
gui::set_display_controls "Instances/StdCells/*" visible false
select -type Inst -name spare_* -highlight 0
save_image -area $area -resolution 1.4 [file normalize $build_dir/place/spares.png]
