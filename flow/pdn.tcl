# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Block supply pins are the TopMetal1 straps. TopMetal2 stays free for the chip.
# Metal5 runs along the rails. The grid generator drops the stack of a rail that lies
# under a Metal5 strap of its own net, and with no Metal1 to Metal5 connect that rail is
# left open. The core straps therefore lie in the middle of a row, clear of the Metal5
# landings of both rails' stacks, and join TopMetal1 only.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $core_strap_width -pitch $core_strap_pitch \
    -offset $core_strap_offset -spacing [expr {$core_strap_pitch / 2 - $core_strap_width}] -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
    -offset $top_strap_offset -spacing [expr {$top_strap_pitch / 2 - $top_strap_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAM supplies are upright Metal4 stripes (VDD!, VDDARRAY!, VSS!), which only
# horizontal Metal5 straps cross. Every SRAM therefore stays R0 or MX.
set sram_masters {}
foreach {role master pattern orients} $sram_roles {
    lappend sram_masters $master
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] \
    -halo [list $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset $sram_strap_offset -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -failed_via_report $build_dir/floorplan/grid_failed_vias.rpt

# CONNECTIVITY
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $build_dir/floorplan/grid_$net.rpt} message]} {
        puts "ERROR power grid $net: $message"
        exit 1
    }
}
