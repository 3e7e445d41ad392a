# Spare clusters, inserted after global placement and legalized with the rest
# (specification, section Spare cells).

# SITES
# A site is valid when the cluster's box lies in the core, clear of SRAMs with their
# halos and of placement blockages, and wholly inside or outside each region. A grid point that is not valid takes the nearest valid
# point within spare_search_reach, or has no cluster.
proc spare_site_valid {x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign $::spare_cluster_box half_width half_height
    set llx [expr {round(($x - $half_width) * $dbu)}]
    set lly [expr {round(($y - $half_height) * $dbu)}]
    set urx [expr {round(($x + $half_width) * $dbu)}]
    set ury [expr {round(($y + $half_height) * $dbu)}]
    set keep [expr {round(($::macro_halo + $::spare_sram_clearance) * $dbu)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$urx > [$box xMin] - $keep && $llx < [$box xMax] + $keep
                && $ury > [$box yMin] - $keep && $lly < [$box yMax] + $keep} {
            return 0
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {$urx > [$box xMin] && $llx < [$box xMax] && $ury > [$box yMin] && $lly < [$box yMax]} {
            return 0
        }
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            set inside [expr {$llx >= [$box xMin] && $urx <= [$box xMax] && $lly >= [$box yMin] && $ury <= [$box yMax]}]
            set outside [expr {$urx <= [$box xMin] || $llx >= [$box xMax] || $ury <= [$box yMin] || $lly >= [$box yMax]}]
            if {!$inside && !$outside} {
                return 0
            }
        }
    }
    set core [$block getCoreArea]
    expr {$llx >= [$core xMin] && $urx <= [$core xMax] && $lly >= [$core yMin] && $ury <= [$core yMax]}
}

proc spare_sites {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set llx [expr {double([$core xMin]) / $dbu}]
    set lly [expr {double([$core yMin]) / $dbu}]
    set pitch_x [expr {double([$core dx]) / $dbu / $::spare_columns}]
    set pitch_y [expr {double([$core dy]) / $dbu / $::spare_rows}]
    set step $::spare_search_step
    set sites {}
    for {set row 0} {$row < $::spare_rows} {incr row} {
        for {set column 0} {$column < $::spare_columns} {incr column} {
            set x0 [expr {$llx + ($column + 0.5) * $pitch_x}]
            set y0 [expr {$lly + ($row + 0.5) * $pitch_y}]
            set best {}
            set reach [expr {int($::spare_search_reach / $step)}]
            for {set i -$reach} {$i <= $reach} {incr i} {
                for {set j -$reach} {$j <= $reach} {incr j} {
                    set x [expr {$x0 + $i * $step}]
                    set y [expr {$y0 + $j * $step}]
                    set distance [expr {abs($i) + abs($j)}]
                    if {$best ne "" && $distance >= [lindex $best 0]} continue
                    if {[spare_site_valid $x $y]} {
                        set best [list $distance $x $y]
                    }
                }
            }
            if {$best ne ""} {
                lappend sites [list [format "%02d_%02d" $column $row] [lindex $best 1] [lindex $best 2]]
            }
        }
    }

    # The combiner band takes rows of its own, spread between the halos of the quad rows,
    # because the grid's rows there would lie along the SRAMs' pin edges.
    set band [$block findRegion combiner]
    if {$band ne "NULL"} {
        set box [lindex [$band getBoundaries] 0]
        set band_llx [expr {double([$box xMin]) / $dbu}]
        set band_urx [expr {double([$box xMax]) / $dbu}]
        set band_lly [expr {double([$box yMin]) / $dbu + $::macro_halo}]
        set band_ury [expr {double([$box yMax]) / $dbu - $::macro_halo}]
        set kept {}
        foreach site $sites {
            lassign $site label x y
            if {$x < $band_llx || $x >= $band_urx || $y < $band_lly - $::macro_halo || $y >= $band_ury + $::macro_halo} {
                lappend kept $site
            }
        }
        set sites $kept
        set pitch [expr {($band_ury - $band_lly) / $::spare_band_rows}]
        for {set column 0} {$column < $::spare_columns} {incr column} {
            set x [expr {$llx + ($column + 0.5) * $pitch_x}]
            if {$x < $band_llx || $x >= $band_urx} continue
            for {set row 0} {$row < $::spare_band_rows} {incr row} {
                set y [expr {$band_lly + ($row + 0.5) * $pitch}]
                if {[spare_site_valid $x $y]} {
                    lappend sites [list [format "%02d_b%d" $column $row] $x $y]
                }
            }
        }
    }
    return $sites
}

# DOMAINS
# The clusters nearest the axil_clk registers take that clock for their flops, the rest
# take clk. Each spare flop gets the clock, reset and scan enable nets of a reference
# register of its domain, so that the tree, the reset tree and the chains take it in.
proc spare_reference {pattern} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "spares: no reference register matches $pattern"
}

proc spare_domains {sites} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach cell [all_registers -clock axil_clk -cells] {
        lassign [[$block findInst [get_full_name $cell]] getLocation] x y
        lappend xs [expr {double($x) / $dbu}]
        lappend ys [expr {double($y) / $dbu}]
    }
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set ranked [lsort -real -index 1 [lmap site $sites {
        list [lindex $site 0] [expr {abs([lindex $site 1] - $cx) + abs([lindex $site 2] - $cy)}]
    }]]
    set domains {}
    foreach site $sites {
        dict set domains [lindex $site 0] clk
    }
    foreach item [lrange $ranked 0 [expr {$::spare_axil_clusters - 1}]] {
        dict set domains [lindex $item 0] axil_clk
    }
    return $domains
}

# CLUSTERS
proc insert_spares {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set sites [spare_sites]
    set domains [spare_domains $sites]
    set enable [[$block findBTerm scan_en] getNet]
    set references {}
    dict for {domain pattern} $::spare_references {
        set reference [spare_reference $pattern]
        dict set references $domain [list [[$reference findITerm CLK] getNet] [[$reference findITerm RESET_B] getNet]]
    }
    set tie_master [$db findMaster $::spare_tie_cell]
    set row_height_dbu [expr {round($::row_height * $dbu)}]
    set cells 0
    set area 0.0
    foreach site $sites {
        lassign $site label x y
        set domain [dict get $domains $label]
        lassign [dict get $references $domain] clock_net reset_net
        set members {}
        foreach {master_name count} $::spare_mix {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no master $master_name"
            }
            for {set index 0} {$index < $count} {incr index} {
                set short [string map {sg13g2_ ""} $master_name]
                lappend members [odb::dbInst_create $block $master spare_${label}_${short}_$index]
            }
        }

        # Inputs go to tie cells, at most spare_tie_fanout each.
        set inputs {}
        foreach inst $members {
            set master_name [[$inst getMaster] getName]
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {![$iterm isInputSignal] || [[$inst getMaster] getName] eq $::spare_diode_cell} continue
                if {[string match *dfrbp* $master_name]} {
                    switch -- $pin {
                        CLK     { $iterm connect $clock_net; continue }
                        RESET_B { $iterm connect $reset_net; continue }
                        SCE     { $iterm connect $enable; continue }
                        SCD     { $iterm connect [odb::dbNet_create $block [$inst getName]_scan_q]; continue }
                    }
                }
                lappend inputs $iterm
            }
            if {[string match *dfrbp* $master_name]} {
                [$inst findITerm Q] connect [$block findNet [$inst getName]_scan_q]
            }
        }
        set ties {}
        for {set start 0} {$start < [llength $inputs]} {incr start $::spare_tie_fanout} {
            set tie [odb::dbInst_create $block $tie_master spare_${label}_tie_[llength $ties]]
            set net [odb::dbNet_create $block spare_${label}_low_[llength $ties]]
            [$tie findITerm L_LO] connect $net
            foreach iterm [lrange $inputs $start [expr {$start + $::spare_tie_fanout - 1}]] {
                $iterm connect $net
            }
            $net setDoNotTouch 1
            lappend ties $tie
        }

        # A cluster inside a region joins the region's group, or the legalizer pushes its
        # cells out to the region's edge.
        set group NULL
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                if {[$box xMin] <= round($x * $dbu) && round($x * $dbu) < [$box xMax]
                        && [$box yMin] <= round($y * $dbu) && round($y * $dbu) < [$box yMax]} {
                    set group [lindex [$region getGroups] 0]
                }
            }
        }
        if {$group ne "NULL"} {
            foreach inst [concat $members $ties] {
                $group addInst $inst
            }
        }

        # The cluster's cells start in rows of about equal width around the site, and
        # detailed placement legalizes them with the rest.
        set all [concat $members $ties]
        set width 0
        foreach inst $all {
            incr width [[$inst getMaster] getWidth]
        }
        set row_width [expr {$width / $::spare_cluster_rows}]
        set x0 [expr {round($x * $dbu) - $row_width / 2}]
        set y0 [expr {round($y * $dbu) - $::spare_cluster_rows * $row_height_dbu / 2}]
        set cursor 0
        set row 0
        foreach inst $all {
            $inst setLocation [expr {$x0 + $cursor}] [expr {$y0 + $row * $row_height_dbu}]
            $inst setPlacementStatus PLACED
            if {![string match *dfrbp* [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
            }
            incr cursor [[$inst getMaster] getWidth]
            if {$cursor >= $row_width && $row < $::spare_cluster_rows - 1} {
                set cursor 0
                incr row
            }
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
            incr cells
        }
    }
    set axil [llength [lsearch -all [dict values $domains] axil_clk]]
    puts [format "SPARES %d clusters (%d on axil_clk), %d cells with ties, %.0f um2" \
        [llength $sites] $axil $cells $area]
}

# The flops take dont_touch once the chains and the reset tree hold them, and lose it
# only while the tree builder runs.
proc spare_flops_touch {value} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [string match *dfrbp* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch $value
        }
    }
}

# SPARE LIST
# One line a spare: name, master, place in um, cluster and clock domain.
proc write_spare_list {path} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set domains {}
    foreach clock {clk axil_clk} {
        foreach cell [all_registers -clock $clock -cells] {
            dict set domains [get_full_name $cell] $clock
        }
    }
    set out [open $path w]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^spare_(\d+_b?\d+)_} $name -> label]} continue
        set master [[$inst getMaster] getName]
        if {$master eq $::spare_tie_cell} continue
        lassign [$inst getLocation] x y
        set domain [expr {[dict exists $domains $name] ? [dict get $domains $name] : "-"}]
        puts $out [format "%s %s %.3f %.3f %s %s" $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $label $domain]
    }
    close $out
}
