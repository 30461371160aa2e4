source [file join [file dirname [info script]] top_common.tcl]
top_open $top_build/synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLIST
set tie_low [get_lib_pins */sg13g2_tielo/L_LO]
set tie_high [get_lib_pins */sg13g2_tiehi/L_HI]
repair_tie_fanout [lindex $tie_low 0]
repair_tie_fanout [lindex $tie_high 0]
remove_buffers

# Scan flops go in before the power grid, because scan_replace crashes on IHP once the grid exists.
scan_replace

# ENGINES BY MASTER
set engines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "azc_engine"} { lappend engines $inst }
}
if {[llength $engines] != 4} { error "expected 4 engines, found [llength $engines]" }
set engines [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $engines]
set engine_master [[lindex $engines 0] getMaster]
set engine_width [expr {[$engine_master getWidth] / double($dbu)}]
set engine_height [expr {[$engine_master getHeight] / double($dbu)}]

foreach library [[ord::get_db] getLibs] {
    if {[$library findSite CoreSite] ne "NULL"} { set site [$library findSite CoreSite] }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
proc on_grid {value} { expr {round($value / 0.005) * 0.005} }
proc sites {value} { expr {ceil($value / $::site_width - 1e-6) * $::site_width} }
proc rows {value} { expr {ceil($value / $::row_height - 1e-6) * $::row_height} }

# OUTLINE
# The west part holds the 2 x 2 engine array with the hub spine between the columns and the row
# channel between the rows. The core edge follows the engines, and a margin of 10 to 15 um lies
# between the core and the die, rounded to whole sites across and whole rows up.
set margin_x [sites 12.0]
set margin_y [rows 11.0]
# The spine holds about 128,000 um2 of placed and repaired cells, the pixel merge's FIFOs most of
# it, and the buses between the engine ports and the merge run along it. At 80 um the cells would
# fill 74% of its rows, and the placer pushed part of the merge into the east third. At 120 um they
# fitted, but global routing overflowed in the spine and onto the engines beside it.
set array_width [sites [expr {2 * $engine_width + 200.0}]]
set spine [expr {$array_width - 2 * $engine_width}]
set west_width [expr {$array_width + 2 * $margin_x}]

# The channel is at most 40 um, cut down so that the engine array is a whole number of rows tall.
set array_height [expr {floor((2 * $engine_height + 40.0) / $row_height + 1e-6) * $row_height}]
set channel [expr {$array_height - 2 * $engine_height}]
set die_height [on_grid [expr {$array_height + 2 * $margin_y}]]

# The notch for the frame-memory controller takes the east third of the width and 40% of the
# height. Its bottom edge is set on a row boundary of the core.
set die_width [expr {$margin_x + [sites [expr {1.5 * $west_width - 2 * $margin_x}]] + $margin_x}]
set notch_width [expr {$die_width - $west_width}]
set notch_core_bottom [expr {$margin_y + floor((0.6 * $die_height - 2 * $margin_y) / $row_height) * $row_height}]
set notch_bottom [expr {$notch_core_bottom + $margin_y}]
set notch_height [expr {$die_height - $notch_bottom}]

set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$die_width - $margin_x}]
set core_top [expr {$die_height - $margin_y}]
set notch_core_left [expr {$west_width - $margin_x}]

# OpenROAD takes the L as a polygon: rows, placement and pins follow it.
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width 0 $die_width $notch_bottom $west_width $notch_bottom \
                   $west_width $die_height 0 $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_bottom $core_right $notch_core_bottom \
                    $notch_core_left $notch_core_bottom $notch_core_left $core_top $core_left $core_top]
puts [format "outline: die %.2f x %.2f um, notch %.2f x %.2f um, engine %.2f x %.2f um" \
    $die_width $die_height $notch_width $notch_height $engine_width $engine_height]
puts [format "outline: spine %.2f um, channel %.2f um, margins %.2f um across and %.2f um up" \
    $spine $channel $margin_x $margin_y]

# TRACKS
# Metal1 to Metal5 follow the cells' grid (0.48 um across, 0.42 um up) instead of the platform's tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ENGINES
# Engines 0 and 1 form the north row, 2 and 3 the south row. Every engine has its ports on its
# east edge, so the east column is mirrored (MY) and all four port edges face the spine.
set west_x [on_grid $core_left]
set east_x [on_grid [expr {$core_left + $engine_width + $spine}]]
set south_y [on_grid $core_bottom]
set north_y [on_grid [expr {$core_bottom + $engine_height + $channel}]]
lassign $engines engine0 engine1 engine2 engine3
place_macro -macro_name [$engine0 getName] -location [list $west_x $north_y] -orientation R0 -exact
place_macro -macro_name [$engine1 getName] -location [list $east_x $north_y] -orientation MY -exact
place_macro -macro_name [$engine2 getName] -location [list $west_x $south_y] -orientation R0 -exact
place_macro -macro_name [$engine3 getName] -location [list $east_x $south_y] -orientation MY -exact

top_check_macros

# KEEP-OUTS
# The row channel carries the range lines, the pixels, the crossing into the core and the clock
# trunk across the engine array, so it holds no cells.
set channel_bottom [expr {$south_y + $engine_height}]
set channel_top $north_y
set spine_left [expr {$west_x + $engine_width}]
set spine_right $east_x
# The west blockage starts after the 16 sites that hold pixel_ready's port buffer (see the ports).
create_blockage -region [list [expr {$core_left + 16 * $site_width}] $channel_bottom $spine_left $channel_top]
create_blockage -region [list $spine_right $channel_bottom $notch_core_left $channel_top]

# ROWS
# Rows are cut at the engines and at the channel, which then has no rails or supply vias in the
# way of its tracks. The halo leaves room to reach the engine pins from the spine.
set halo_x [sites 4.8]
set halo_y $row_height
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Rows at the channel's height keep only their pieces in the spine and in the east third.
proc keep_row_piece {row name left right} {
    set box [$row getBBox]
    set site [$row getSite]
    set step [$site getWidth]
    set start [expr {[$box xMin] + (($left - [$box xMin] + $step - 1) / $step) * $step}]
    set count [expr {(min($right, [$box xMax]) - $start) / $step}]
    if {$count > 0} {
        odb::dbRow_create [ord::get_db_block] $name $site $start [$box yMin] [$row getOrient] HORIZONTAL $count $step
    }
}

foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $channel_bottom * $dbu || [$box yMax] > $channel_top * $dbu} continue
    keep_row_piece $row [$row getName]_spine [expr {round(($spine_left + $halo_x) * $dbu)}] \
        [expr {round(($spine_right - $halo_x) * $dbu)}]
    keep_row_piece $row [$row getName]_east [expr {round(($notch_core_left + $halo_x) * $dbu)}] [$box xMax]
    odb::dbRow_destroy $row
}

# PORTS
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return [lsort -dictionary -unique $names]
}

# Place a group of ports one after the other along an edge, starting at (x, y) and stepping by (dx, dy).
proc place_port_row {names layer x y dx dy args} {
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] {*}$args
        set x [expr {$x + $dx}]
        set y [expr {$y + $dy}]
    }
}

set line_ports [concat [port_names {clk rst_n}] [port_names {line_valid line_last line_ready}] [port_names {line_data*}]]
set pixel_ports [concat [port_names {pixel_valid pixel_ready pixel_last}] [port_names {pixel_exponent*}] \
                     [port_names {pixel_data*}]]
set test_ports [concat [port_names {scan_en test_mode}] [port_names {scan_in*}] [port_names {scan_out*}]]
set bus_ports [concat [port_names {hclk hresetn hsel hready hwrite}] [port_names {htrans* hsize* hburst* hprot*}] \
                   [port_names {haddr*}] [port_names {hwdata*}] [port_names {hreadyout hresp irq}] \
                   [port_names {hrdata*}]]
set placed [concat $line_ports $pixel_ports $test_ports $bus_ports]
if {[llength $placed] != [llength [get_ports *]]} {
    error "[expr {[llength [get_ports *]] - [llength $placed]}] ports are in no group"
}

# The core clock and reset enter beside the range lines on the notch edge. The line registers
# there have the tightest budget (3.5 ns), and from there the clock follows the lines along the
# channel to the spine, which lies halfway between the four engine clock pins.
# place_pin centres a pin on its location and can snap only to the bounding box of the die, so the
# notch row is set half a pin length below the notch edge by hand.
set metal2 [[ord::get_db_tech] findLayer Metal2]
set pin_length [expr {[$metal2 getArea] / ([$metal2 getWidth] / double($dbu))}]
set pin_pitch [expr {4 * 0.48}]
place_port_row $line_ports Metal2 [expr {$west_width + 20 * 0.48}] [expr {$notch_bottom - $pin_length / 2}] $pin_pitch 0

# Pixels leave on the west edge, centred on the row channel that brings them from the spine.
set pixel_pitch [expr {2 * 0.42}]
set pixel_start [expr {($channel_bottom + $channel_top) / 2 - ([llength $pixel_ports] - 1) * $pixel_pitch / 2}]
place_port_row $pixel_ports Metal3 0 $pixel_start 0 $pixel_pitch -force_to_die_boundary

# Test and AHB-Lite ports share the south edge under the spine, which holds the AHB slave and the
# core side. Under the east third the engine chains' outputs ran 3.6 mm from engine 0 and missed the
# functional budget by 1.0 ns at the tree, and the core side's buses crossed the row channel.
place_port_row $test_ports Metal2 [expr {$spine_left + 20 * 0.48}] 0 $pin_pitch 0 -force_to_die_boundary

# The AHB-Lite pins take every other Metal2 track. They skip the spine's TopMetal1 straps, whose via
# stacks close the Metal2 tracks above them in every row, and hclk keeps a free position on either
# side for its trunk rule. The power stage sets a strap pair of 2.2 um at 4.0 um every 75.6 um,
# with the first strap's centre 4.2 um west of the spine's centre.
set bus_pitch [expr {2 * 0.48}]
set spine_centre [expr {($spine_left + $spine_right) / 2}]
set strap_centres {}
foreach pair {-1 0 1} {
    set first [expr {$spine_centre - 4.2 + $pair * 75.6}]
    lappend strap_centres $first [expr {$first + 2.2 + 4.0}]
}
proc under_strap {x} {
    foreach centre $::strap_centres {
        if {abs($x - $centre) < 1.1 + 0.5} { return 1 }
    }
    return 0
}
set x [expr {$spine_left + 20 * 0.48 + [llength $test_ports] * $pin_pitch + 10 * 0.48}]
foreach name $bus_ports {
    while {[under_strap $x]} { set x [expr {$x + $bus_pitch}] }
    place_pin -pin_name $name -layer Metal2 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + ($name eq "hclk" ? 2 : 1) * $bus_pitch}]
}
if {$x > $spine_right - 20 * 0.48} { error "the test and AHB-Lite ports do not fit on the spine's south edge" }

# PIXEL_READY PORT BUFFER ROW
# pixel_ready is the one input among the pixel ports, 1.4 mm from the spine's rows. A row piece at
# the channel's west mouth, on the row nearest its pin but a row clear of the engines, holds its
# port buffer, so that the external driver sees only the pin's stub. The piece reaches 96 um into
# the channel, past a whole TopMetal1 strap pitch, so that the grid joins its rails; the power
# stage then cuts it back to its first 16 sites. The channel keeps its width, and the rest of its
# length stays free of cells.
set ready_box [[$block findBTerm pixel_ready] getBBox]
set ready_y [expr {([$ready_box yMin] + [$ready_box yMax]) / 2}]
set mouth_row {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < ($channel_bottom + $row_height) * $dbu || [$box yMax] > ($channel_top - $row_height) * $dbu} continue
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $ready_y)}]
    if {![llength $mouth_row] || $distance < [lindex $mouth_row 0]} { set mouth_row [list $distance $row] }
}
set spine_piece [lindex $mouth_row 1]
set mouth_x [expr {round($core_left * $dbu)}]
set mouth_sites [expr {int(ceil(84.0 / $site_width))}]
odb::dbRow_create $block pixel_ready_mouth [$spine_piece getSite] $mouth_x [[$spine_piece getBBox] yMin] \
    [$spine_piece getOrient] HORIZONTAL $mouth_sites [[$spine_piece getSite] getWidth]
puts [format "pixel_ready row: x %.2f um, y %.2f um, %d sites" $core_left [expr {[[$spine_piece getBBox] yMin] / double($dbu)}] \
    $mouth_sites]

write_db $top_build/floorplan.odb
