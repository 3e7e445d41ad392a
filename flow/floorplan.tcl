source flow/load.tcl
source flow/scan.tcl

read_verilog $build_dir/synth/bdet.v
link_design bdet
read_sdc $sdc_file
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# AREA ON THE SCAN NETLIST
# Flops are counted at the size of their scan twins, which replace them below.
proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}
set scan_twin [dict create {*}$scan_pairs]
set cell_area 0.0
set macro_area 0.0
set combiner_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set name [$master getName]
    if {[dict exists $scan_twin $name]} {
        set master [$db findMaster [dict get $scan_twin $name]]
    }
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    if {[string match $combiner_pattern [$inst getName]]} {
        set combiner_area [expr {$combiner_area + $area}]
    }
}

# OUTLINE
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_urx + $core_llx}] [expr {$core_ury + $core_lly}]] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "FLOORPLAN cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100.0 * $utilization}]]
set report [open $build_dir/floorplan/report.txt w]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "sram_area_um2 %.0f" $macro_area]
puts $report [format "core_um %.2f %.2f" $core_width $core_height]
puts $report [format "utilization_pct %.2f" [expr {100.0 * $utilization}]]
close $report

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SCAN FLOPS
swap_scan_flops $scan_pairs scan_en

# SRAMS
set srams {}
foreach {role master pattern orients} $sram_roles {
    set found [lsort [get_cells -filter "ref_name == $master" $pattern]]
    if {[llength $found] != [llength $orients]} {
        error "floorplan: role $role wants [llength $orients] of $master under $pattern, found [llength $found]"
    }
    foreach cell $found orient $orients {
        lappend srams $role [get_full_name $cell] $orient
    }
}
proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}
set sram_names [dict create]
foreach {role name orient} $srams {
    dict lappend sram_names $role $name
}

# South row: channelizer history at the west end, CFAR rows at the east end
set channelizer [dict get $sram_names channelizer_history]
set cfar [dict get $sram_names cfar_rows]
lassign [macro_size $cfar] cfar_width
place_macro -macro_name $channelizer -location [list $core_llx $core_lly] -orientation MX -exact
place_macro -macro_name $cfar -location [list [expr {$core_urx - $cfar_width}] $core_lly] -orientation MX -exact

# North row: correlator history and state side by side against the east end
lassign [dict get $sram_names correlator_history] history
lassign [dict get $sram_names correlator_state] state
lassign [macro_size $history] history_width history_height
lassign [macro_size $state] state_width state_height
set state_x [expr {$core_urx - $state_width}]
set history_x [expr {$state_x - 2 * $macro_halo - $history_width}]
place_macro -macro_name $state -location [list $state_x [expr {$core_ury - $state_height}]] -orientation R0 -exact
place_macro -macro_name $history -location [list $history_x [expr {$core_ury - $history_height}]] -orientation R0 -exact

# Quad of partial magnitudes with the combiner band between its rows.
# The band keeps release 1.3's height, and the combiner's cells must fit it at their own
# density, plus the halos.
lassign [dict get $sram_names magnitude] magnitude0 magnitude1 magnitude2 magnitude3
lassign [macro_size $magnitude0] quad_width quad_height
set quad_span [expr {2 * $quad_width + $quad_channel}]
set quad_x [expr {min($core_llx + $core_width * $channelizer_share, $core_urx - $quad_span)}]
set quad_x [expr {floor($quad_x / $site_width) * $site_width}]
if {$quad_x < $core_llx + $core_width / 4} {
    error "floorplan: the quad ($quad_span um) leaves too little room for the channelizer"
}
set band_need [expr {$combiner_area / ($combiner_density * $quad_span) + 2 * $macro_halo}]
set band_height [expr {$combiner_band_rows * $row_height}]
if {$band_need > $band_height} {
    error [format "floorplan: the combiner needs a band of %.2f um at density %.2f, over the %d rows (%.2f um) that the outline keeps" \
        $band_need $combiner_density $combiner_band_rows $band_height]
}
puts [format "COMBINER BAND %d rows, %.2f um; the cells need %.2f um at density %.2f" \
    $combiner_band_rows $band_height $band_need $combiner_density]
set band_lly [expr {$core_lly + round(($core_height - $band_height) / 2 / $row_height) * $row_height}]
set band_ury [expr {$band_lly + $band_height}]
set east_x [expr {$quad_x + $quad_width + $quad_channel}]
place_macro -macro_name $magnitude0 -location [list $quad_x $band_ury] -orientation R0 -exact
place_macro -macro_name $magnitude1 -location [list $east_x $band_ury] -orientation R0 -exact
place_macro -macro_name $magnitude2 -location [list $quad_x [expr {$band_lly - $quad_height}]] -orientation MX -exact
place_macro -macro_name $magnitude3 -location [list $east_x [expr {$band_lly - $quad_height}]] -orientation MX -exact
foreach {role name orient} $srams {
    [$block findInst $name] setPlacementStatus FIRM
}

# Channels between the quad SRAMs
# The BIST and read-data buses cross both quad rows here, and cells placed in the
# channels would take the vertical tracks that those buses need.
foreach row_lly [list [expr {$band_lly - $quad_height}] $band_ury] {
    odb::dbBlockage_create $block [expr {round(($quad_x + $quad_width) * $dbu)}] [expr {round($row_lly * $dbu)}] \
        [expr {round($east_x * $dbu)}] [expr {round(($row_lly + $quad_height) * $dbu)}]
}

# Halos around every SRAM
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# COMBINER REGION
set region [odb::dbRegion_create $block combiner]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($quad_x * $dbu)}] [expr {round($band_lly * $dbu)}] \
    [expr {round(($quad_x + $quad_span) * $dbu)}] [expr {round($band_ury * $dbu)}]
set group [odb::dbGroup_create $region combiner]
set members 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [string match $combiner_pattern [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
puts [format "COMBINER REGION %.2f %.2f %.2f %.2f um, %d cells, %.0f um2" \
    $quad_x $band_lly [expr {$quad_x + $quad_span}] $band_ury $members $combiner_area]

# BIST REGION
# The BIST unit drives and reads all eight SRAMs, north, south and in the band at once.
# Left to itself it sits by its pins in the south, and its buses to the north SRAMs then
# cross both quad rows through the two channels. Its region lies west of the band, where
# the ways north, south and into the band pass no SRAM row.
if {[info exists bist_region]} {
    lassign $bist_region x1 y1 x2 y2
    set bist [odb::dbRegion_create $block bist]
    $bist setRegionType INCLUSIVE
    odb::dbBox_create $bist [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set bist_group [odb::dbGroup_create $bist bist]
    set bist_members 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [string match $bist_pattern [$inst getName]]} {
            $bist_group addInst $inst
            incr bist_members
        }
    }
    puts [format "BIST REGION %.2f %.2f %.2f %.2f um, %d cells" $x1 $y1 $x2 $y2 $bist_members]
}

# PINS
# Every pin keeps its place, layer and size in the abstract that the chip integrated
# (release 1.3). The table was generated from that abstract; a port that it lacks stops
# the floorplan.
source flow/pin_places.tcl
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: [llength $unplaced] ports have no place in the pin table, first [lindex $unplaced 0]"
}

# POWER GRID
source flow/pdn.tcl

write_db $build_dir/floorplan/bdet.odb
write_def $build_dir/floorplan/bdet.def
write_sdc $build_dir/floorplan/bdet.sdc
