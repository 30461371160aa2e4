source [file join [file dirname [info script]] engine_common.tcl]
engine_open $engine_build/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on Metal1 rise to the TopMetal1 straps, which are also the block's supply pins. One strap
# pair is centred on the trunk gaps between the banks, where no rows are left.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_1024x32_c2_bm_bist"} {
        lappend bank_edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
}
set bank_edges [lsort -integer -unique $bank_edges]
set gap_centre [expr {([lindex $bank_edges 1] + [lindex $bank_edges 2]) / 2.0 / $dbu}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set top_width 2.2
set top_spacing 4.0
set top_pitch 75.6
set pair_left [expr {$gap_centre - $top_width - $top_spacing / 2 - $core_left}]
set top_offset [expr {$pair_left - floor($pair_left / $top_pitch) * $top_pitch}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -spacing $top_spacing -pitch $top_pitch \
    -offset [format %.2f $top_offset]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRID
# The SRAMs' VDD!, VDDARRAY! and VSS! pins run upright on Metal4 under the Metal5 straps, which
# join the TopMetal1 straps. A pitch of 30.24 um crosses the shortest VDD! pin (38.8 um, on the
# table) at least once, and leaves about 90% of Metal5 over the macros for signals and the clock.
set strap_width 1.6
set strap_pitch 30.24
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
    -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $strap_width -pitch $strap_pitch -offset 4.0 \
    -spacing [expr {$strap_pitch / 2 - $strap_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

engine_check_supplies -floorplanning

write_db $engine_build/pdn.odb
