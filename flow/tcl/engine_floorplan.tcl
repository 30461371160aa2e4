source [file join [file dirname [info script]] engine_common.tcl]
engine_open $engine_build/synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLIST
set tie_low [get_lib_pins */sg13g2_tielo/L_LO]
set tie_high [get_lib_pins */sg13g2_tiehi/L_HI]
repair_tie_fanout [lindex $tie_low 0]
repair_tie_fanout [lindex $tie_high 0]

if {$::env(REMOVE_ABC_BUFFERS)} { remove_buffers }

# Scan flops go in before the power grid, because scan_replace crashes on IHP once the grid exists.
scan_replace

# MACROS BY MASTER
set banks {}
set tables {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        RM_IHPSG13_2P_1024x32_c2_bm_bist { lappend banks $inst }
        RM_IHPSG13_1P_256x64_c2_bm_bist { lappend tables $inst }
    }
}
if {[llength $banks] != 4 || [llength $tables] != 1} {
    error "expected 4 window banks and 1 trajectory table, found [llength $banks] and [llength $tables]"
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
set table [lindex $tables 0]

# The two banks that share their read row address (one line parity, read by one tap lane) form a row.
set rows {}
foreach bank $banks {
    dict lappend rows [[[$bank findITerm {A_ADDR[9]}] getNet] getName] $bank
}
if {[dict size $rows] == 2} {
    set banks {}
    foreach net [lsort [dict keys $rows]] { lappend banks {*}[dict get $rows $net] }
} else {
    utl::warn FLW 2 "the banks do not share read addresses in pairs, so they are placed in name order"
}

set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set table_width [expr {[[$table getMaster] getWidth] / double($dbu)}]
set table_height [expr {[[$table getMaster] getHeight] / double($dbu)}]
set macro_area [expr {4 * $bank_width * $bank_height + $table_width * $table_height}]

# OUTLINE
# The outline is the one fixed at RTL freeze: a die of 1406.40 x 1202.04 um, which is a core of
# 1391.04 x 1186.92 um inside margins of 16 sites and 2 rows. The core is as wide as two banks and the
# trunk gap, and its height gave the frozen netlist 52% utilization (standard cells over the core less
# the macros), up to whole rows. The band between the bank rows is what remains after the two rows.
# Placement adds buffers and resizes cells, which the floorplan check's placed figure allows for. A
# netlist that would need more than the frozen height at 52% stops the stage.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
foreach library [[ord::get_db] getLibs] {
    if {[$library findSite CoreSite] ne "NULL"} { set site [$library findSite CoreSite] }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set utilization 0.52
set frozen_core_height 1186.92
set trunk_gap 20.0
set core_width [expr {ceil((2 * $bank_width + $trunk_gap) / $site_width) * $site_width}]
set rows [expr {round($frozen_core_height / $row_height)}]
if {abs($rows * $row_height - $frozen_core_height) > 0.001} {
    error "the frozen core height of $frozen_core_height um is not a whole number of rows"
}
set core_height $frozen_core_height
set band [expr {$core_height - 2 * $bank_height}]
set band_needed [expr {($cell_area / $utilization + $macro_area) / $core_width - 2 * $bank_height}]
if {$band_needed > $band} {
    error [format "the netlist needs a band of %.1f um at 52%% utilization, more than the frozen outline's %.1f um" \
        $band_needed $band]
}

# The table sits in the south half of the band, so that half must at least hold it and a strip of logic.
set band_minimum [expr {2 * ($table_height + 60.0)}]
if {$band < $band_minimum} {
    error [format "the frozen band of %.1f um is below the %.1f um that the table needs" $band $band_minimum]
}

set margin_x [expr {16 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um, band %.2f um, cell area %.0f um2 (%.1f%%)" \
    $die_width $die_height [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $band $cell_area \
    [expr {100 * $cell_area / (($core_right - $core_left) * ($core_top - $core_bottom) - $macro_area)}]]

# TRACKS
# Metal1 to Metal5 follow the cells' grid (0.48 um across, 0.42 um up) instead of the platform's tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# WINDOW BANKS
# North row in R0 with the pins facing down, south row in MX with the pins facing up, and the
# trunk gap between the two banks of each row.
proc on_grid {value} { expr {floor($value / 0.005 + 1e-6) * 0.005} }
set west_x [on_grid $core_left]
set east_x [on_grid [expr {$core_right - $bank_width}]]
set north_y [on_grid [expr {$core_top - $bank_height}]]
set south_y [on_grid $core_bottom]
lassign $banks north_west north_east south_west south_east
place_macro -macro_name [$north_west getName] -location [list $west_x $north_y] -orientation R0 -exact
place_macro -macro_name [$north_east getName] -location [list $east_x $north_y] -orientation R0 -exact
place_macro -macro_name [$south_west getName] -location [list $west_x $south_y] -orientation MX -exact
place_macro -macro_name [$south_east getName] -location [list $east_x $south_y] -orientation MX -exact

# TRAJECTORY TABLE
# Against the west edge, away from the ports, with its pin edge on the band's centre line.
set band_bottom [expr {$south_y + $bank_height}]
set band_top $north_y
set band_centre [expr {($band_bottom + $band_top) / 2}]
set table_y [on_grid [expr {$core_bottom + floor(($band_centre - $table_height - $core_bottom) / $row_height) * $row_height}]]
place_macro -macro_name [$table getName] -location [list $west_x $table_y] -orientation MX -exact

engine_check_macros

# ROWS
# Rows left in the trunk gaps are narrower than the gap and are dropped, so no cell sits on the trunk.
cut_rows -halo_width_x 2.0 -halo_width_y 2.0 -row_min_width $trunk_gap

# KEEP-OUTS
# Each pin edge holds about 380 Metal2 pins, so the strip in front of it is kept for their access.
# The blockages are set at half density, but the legalizer keeps every cell out of them, so the
# strips stay empty and the capture registers stand beyond them.
set strip 20.0
create_blockage -max_density 50 -region [list $core_left [expr {$band_top - $strip}] $core_right $band_top]
create_blockage -max_density 50 -region [list $core_left $band_bottom $core_right [expr {$band_bottom + $strip}]]
set table_top [expr {$table_y + $table_height}]
create_blockage -max_density 50 -region [list $west_x $table_top [expr {$west_x + $table_width}] [expr {$table_top + $strip}]]

# PORTS
# Every port is on the band's east edge, facing the top's hub, in one group for each interface.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return $names
}
set groups [list \
    [port_names {win_*}] \
    [port_names {tap_*}] \
    [port_names {clk rst_n}] \
    [port_names {table_*}] \
    [port_names {acc_*}] \
    [port_names {scan_* test_mode}]]
set grouped 0
foreach group $groups { incr grouped [llength $group] }
if {$grouped != [llength [get_ports *]]} { error "[expr {[llength [get_ports *]] - $grouped}] ports are in no group" }

set edge_bottom [expr {$band_bottom + $strip}]
set edge_top [expr {$band_top - $strip}]
set slots [expr {$grouped + 2 * [llength $groups]}]
set pitch [expr {($edge_top - $edge_bottom) / $slots}]
set top $edge_top
foreach group $groups {
    set bottom [expr {$top - ([llength $group] + 2) * $pitch}]
    set_io_pin_constraint -pin_names $group -region [format "right:%.2f-%.2f" [expr {$bottom + $pitch}] [expr {$top - $pitch}]]
    set top $bottom
}
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4}

write_db $engine_build/floorplan.odb
