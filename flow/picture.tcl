source flow/settings.tcl
set layout_def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build_dir/eco/bdet.def"}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$build_dir/picture/bdet.png"}]
file mkdir [file dirname $picture]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $layout_def

# An image saved before the view is fitted comes out empty.
gui::fit

# Fill, the cells' own shapes and the supply straps would hide the routing at this scale.
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

set picture_width 1000                      ;# pixels
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $units} }]
set resolution [expr {([lindex $area 2] - [lindex $area 0]) / $picture_width}]
save_image -area $area -resolution $resolution [file normalize $picture]
