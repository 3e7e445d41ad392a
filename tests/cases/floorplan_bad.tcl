# Turns partial magnitudes 0 by MY, moves partial magnitudes 1 two rows down (the band of
# a netlist that shrank) and moves s_axis_tvalid from the west edge to the east.
set block [ord::get_db_block]
set sram [lindex [lsort [lmap cell [get_cells -filter "ref_name == RM_IHPSG13_1P_256x48_c2_bm_bist" *u_combiner*] { get_full_name $cell }]] 0]
set inst [$block findInst $sram]
$inst setPlacementStatus PLACED
$inst setOrient MY
set lower [$block findInst [lindex [lsort [lmap cell [get_cells -filter "ref_name == RM_IHPSG13_1P_256x48_c2_bm_bist" *u_combiner*] { get_full_name $cell }]] 1]]
lassign [$lower getLocation] x y
$lower setPlacementStatus PLACED
$lower setLocation $x [expr {$y - round(2 * 3.78 * [$block getDbUnitsPerMicron])}]

set die [$block getDieArea]
foreach pin [[$block findBTerm s_axis_tvalid] getBPins] {
    foreach shape [$pin getBoxes] {
        set layer [$shape getTechLayer]
        set width [expr {[$shape xMax] - [$shape xMin]}]
        set y_min [$shape yMin]
        set y_max [$shape yMax]
        $pin setPlacementStatus NONE
        odb::dbBox_destroy $shape
        odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y_min [$die xMax] $y_max
    }
}
