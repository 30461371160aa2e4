source [file join [file dirname [info script]] top_common.tcl]
top_open $top_build/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on Metal1 rise to TopMetal1 straps, which TopMetal2 straps cross. TopMetal2 carries the
# block's supply pins. One TopMetal1 pair is centred on the hub spine, whose rows would otherwise
# depend on where the pitch happens to fall.
set spine_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "azc_engine"} {
        lappend spine_edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
}
set spine_edges [lsort -integer -unique $spine_edges]
set spine_centre [expr {([lindex $spine_edges 1] + [lindex $spine_edges 2]) / 2.0 / $dbu}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]

set strap_width 2.2
set strap_spacing 4.0
set strap_pitch 75.6
set pair_left [expr {$spine_centre - $strap_width - $strap_spacing / 2 - $core_left}]
set strap_offset [expr {$pair_left - floor($pair_left / $strap_pitch) * $strap_pitch}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset [format %.2f $strap_offset]
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ENGINE GRID
# The engines bring their supply pins up on TopMetal1, under the top's TopMetal2 straps, so their
# grid is only the via between the two.
define_pdn_grid -macro -name engine -cells azc_engine -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid engine -layers {TopMetal1 TopMetal2}

pdngen

# The row for pixel_ready's port buffer keeps its rails and only its first 16 sites.
foreach row [$block getRows] {
    if {[$row getName] ne "pixel_ready_mouth"} continue
    set site [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block pixel_ready_mouth $site {*}$origin $orient HORIZONTAL 16 [$site getWidth]
}

top_check_supplies -floorplanning

write_db $top_build/pdn.odb
