source [file join [file dirname [info script]] top_common.tcl]
top_open $top_build/pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPINE REGISTERS
# The registers that serve the engines are set by script into the spine, fixed for global placement,
# so that their logic follows them there. Left free, the placer spread the pixel merge over the
# spine and the east third, and four copies of each engine bus crossed the row channel.
set engines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "azc_engine"} { lappend engines $inst }
}
set engines [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $engines]
set engine_boxes [lmap inst $engines {$inst getBBox}]
set spine_left [tcl::mathfunc::min {*}[lmap box $engine_boxes {$box xMax}]]
set spine_right [tcl::mathfunc::max {*}[lmap box $engine_boxes {$box xMin}]]
set channel_bottom [tcl::mathfunc::min {*}[lmap box $engine_boxes {$box yMax}]]
set channel_top [tcl::mathfunc::max {*}[lmap box $engine_boxes {$box yMin}]]
set channel_centre [expr {($channel_bottom + $channel_top) / 2}]

set spine_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $spine_left && [$box xMax] <= $spine_right} { lappend spine_rows $row }
}
set spine_low [tcl::mathfunc::min {*}[lmap row $spine_rows {[$row getBBox] yMin}]]
set spine_high [tcl::mathfunc::max {*}[lmap row $spine_rows {[$row getBBox] yMax}]]
set site_width [[[lindex $spine_rows 0] getSite] getWidth]

# Centre of an engine's pins whose names match a pattern, in database units.
proc port_band {engine pattern} {
    set ys {}
    foreach iterm [$engine getITerms] {
        if {![regexp $pattern [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![llength $ys]} { error "[$engine getName] has no pins matching $pattern" }
    expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}
}

# The database keeps the netlist's backslash before each bracket of a name; patterns see none.
proc cells_named {pattern} {
    set cells {}
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} { lappend cells $inst }
    }
    if {![llength $cells]} { error "no cells match $pattern" }
    lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $cells
}

# Fill the free rows nearest to centre, between low and high and within left and right, one row at
# a time: the first list from the west end and the second from the east end, so that each engine's
# registers lie on its side. Registers take every other row, and the rows between are left to
# their logic. A cell keeps a site free on each side for the placement padding.
set row_height [[[lindex $spine_rows 0] getSite] getHeight]
set used_rows [dict create]
proc place_band {rows band_left band_right centre low high west {east {}}} {
    set free {}
    foreach row $rows {
        set y [[$row getBBox] yMin]
        if {(($y - $::spine_low) / $::row_height) % 2 || [dict exists $::used_rows [$row getName]]} continue
        if {$y >= $low && $y < $high} { lappend free [list $row [expr {abs($y - $centre)}]] }
    }
    foreach entry [lsort -integer -index 1 $free] {
        if {![llength $west] && ![llength $east]} break
        set row [lindex $entry 0]
        set box [$row getBBox]
        set left [expr {max($band_left, [$box xMin])}]
        set right [expr {min($band_right, [$box xMax])}]
        set placed 1
        while {$placed} {
            set placed 0
            if {[llength $west]} {
                set width [expr {[[[lindex $west 0] getMaster] getWidth] + 2 * $::site_width}]
                if {$left + $width <= $right} {
                    [lindex $west 0] setOrient [$row getOrient]
                    [lindex $west 0] setLocation [expr {$left + $::site_width}] [$box yMin]
                    [lindex $west 0] setPlacementStatus FIRM
                    set west [lrange $west 1 end]
                    set left [expr {$left + $width}]
                    set placed 1
                }
            }
            if {[llength $east]} {
                set width [expr {[[[lindex $east 0] getMaster] getWidth] + 2 * $::site_width}]
                if {$left + $width <= $right} {
                    [lindex $east 0] setOrient [$row getOrient]
                    [lindex $east 0] setLocation [expr {$right - $width + $::site_width}] [$box yMin]
                    [lindex $east 0] setPlacementStatus FIRM
                    set east [lrange $east 1 end]
                    set right [expr {$right - $width}]
                    set placed 1
                }
            }
        }
        dict set ::used_rows [$row getName] 1
    }
    if {[llength $west] || [llength $east]} { error "no room for [expr {[llength $west] + [llength $east]}] registers" }
}

# Window writes and command stages beside their engine's pins, the west column from the west.
set fixed {}
foreach {west_engine east_engine} $engines {
    set w [string index [$west_engine getName] end]
    set e [string index [$east_engine getName] end]
    set writes_west [cells_named "^u_line_dist\\.(gen_write\\\[$w\\\]\\.|win_write\\\[$w\\\])"]
    set writes_east [cells_named "^u_line_dist\\.(gen_write\\\[$e\\\]\\.|win_write\\\[$e\\\])"]
    place_band $spine_rows $spine_left $spine_right [port_band $west_engine {^win_}] $spine_low $spine_high $writes_west $writes_east
    set stage_west [cells_named "^u_command_stage$w\\."]
    set stage_east [cells_named "^u_command_stage$e\\."]
    place_band $spine_rows $spine_left $spine_right [port_band $west_engine {^(tap_|table_write)}] $spine_low $spine_high $stage_west $stage_east
    lappend fixed {*}$writes_west {*}$writes_east {*}$stage_west {*}$stage_east
}

# The merge sits where the spine crosses the row channel, so that the pixel bus runs straight west
# along the channel. Its FIFOs lie between it and their engines' outputs.
set fifos {}
set merge {}
foreach inst [cells_named {^u_pixel_merge\.}] {
    if {[regexp {^u_pixel_merge\.gen_fifo\\?\[(\d)} [$inst getName] -> e]} {
        dict lappend fifos $e $inst
    } else {
        lappend merge $inst
    }
}
place_band $spine_rows $spine_left $spine_right $channel_centre $spine_low $spine_high $merge
place_band $spine_rows $spine_left $spine_right $channel_centre $channel_centre $spine_high [dict get $fifos 0] [dict get $fifos 1]
place_band $spine_rows $spine_left $spine_right $channel_centre $spine_low $channel_centre [dict get $fifos 2] [dict get $fifos 3]
lappend fixed {*}$merge {*}[concat {*}[dict values $fifos]]

# CORE SIDE
# The AHB slave sits at the spine's south end beside its ports, and the core registers and the
# sequencer halfway between it and the window ports of engines 2 and 3, in the part of the spine
# that the engines' registers leave free. Beside the channel crossing, among the merge's FIFOs,
# they overflowed the spine's vertical tracks in global routing. In the east third their table,
# command and status buses crossed the row channel's east half on about 100 nets of 1.4 mm or more,
# where no row can take a repeater.
set bus_cells [cells_named {^u_ahb_slave\.}]
place_band $spine_rows $spine_left $spine_right $spine_low $spine_low $channel_centre $bus_cells
set core_cells [concat [cells_named {^u_sequencer\.}] [cells_named {^u_core_regs\.}]]
set core_centre [expr {($spine_low + [port_band [lindex $engines 2] {^win_}]) / 2}]
place_band $spine_rows $spine_left $spine_right $core_centre $spine_low $channel_centre $core_cells
lappend fixed {*}$bus_cells {*}$core_cells

# LINE HANDSHAKE
# The line handshake and line count registers stay beside the range-line ports at the notch edge,
# because line_valid reaches line_ready through the count's decrement within its 3.5 ns port
# budget only there. With the count in the spine the path crossed the row channel twice and missed
# by 1.35 ns at global route.
set channel_right [tcl::mathfunc::max {*}[lmap box $engine_boxes {$box xMax}]]
set east_rows {}
foreach row [$block getRows] {
    if {[[$row getBBox] xMin] >= $channel_right} { lappend east_rows $row }
}
set east_left [tcl::mathfunc::min {*}[lmap row $east_rows {[$row getBBox] xMin}]]
set east_top [tcl::mathfunc::max {*}[lmap row $east_rows {[$row getBBox] yMax}]]
set handshake_cells [cells_named {^u_line_dist\.(line_ready|line_credit|lines_left)}]
place_band $east_rows $east_left [expr {$east_left + round(240 * $dbu)}] $east_top $spine_low $east_top $handshake_cells
lappend fixed {*}$handshake_cells
puts "registers: [llength $fixed] cells fixed in [dict size $used_rows] rows"

# GLOBAL PLACEMENT
# The placement is timing driven at a target density of 0.6. At 0.75 the spine's cells packed
# between the south engines' ports and the merge, and its vertical tracks overflowed there. The
# cells that feed the engines start on top of them and are pushed out late, when the wire length
# jumps. At the default
# max_phi_coef of 1.05 the placer took that for divergence and kept a snapshot with cells still
# inside an engine, so the density penalty grows more slowly here.
set mouth_row {}
foreach row [$block getRows] {
    if {[$row getName] eq "pixel_ready_mouth"} { set mouth_row $row }
}
if {$mouth_row eq ""} { error "the floorplan has no row for pixel_ready's port buffer" }
set mouth_box [$mouth_row getBBox]
set mouth_keepout [odb::dbBlockage_create $block [$mouth_box xMin] [$mouth_box yMin] [$mouth_box xMax] [$mouth_box yMax]]
global_placement -density 0.6 -pad_left 1 -pad_right 1 -max_phi_coef 1.0 -timing_driven
odb::dbBlockage_destroy $mouth_keepout

# The fixed registers are legalized with the rest.
foreach inst $fixed { $inst setPlacementStatus PLACED }

# SCAN CHAINS
# The engines bring their own chains to their ports. The top's flops go on the scan ports that
# the RTL leaves free, stitched by location, with each chain on one clock.
proc clock_root {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL"} { return [clock_root [$inst findITerm CLK]] }
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} { lappend inputs $pin }
        }
        if {[llength $inputs] == 1} { return [clock_root [lindex $inputs 0]] }
    }
    return ""
}

# Order flops in a serpentine over vertical strips, so that each link is short. Over horizontal
# strips, a chain that held flops of both the spine and the east third crossed engine 3 in every
# strip, and those links overflowed the routing there.
proc serpentine {flops strip} {
    set ordered {}
    set strips [dict create]
    foreach inst $flops {
        lassign [$inst getLocation] x y
        dict lappend strips [expr {$x / $strip}] [list $inst $y]
    }
    set direction -increasing
    foreach index [lsort -integer [dict keys $strips]] {
        foreach entry [lsort -integer $direction -index 1 [dict get $strips $index]] {
            lappend ordered [lindex $entry 0]
        }
        set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
    }
    return $ordered
}

set free_chains {}
foreach name [lsort -dictionary [lmap port [get_ports scan_out*] {get_full_name $port}]] {
    set index [string range $name [string first \[ $name] end]
    set out [$block findBTerm $name]
    set in [$block findBTerm "scan_in$index"]
    set tie [lindex [[$out getNet] getITerms] 0]
    if {[llength [[$in getNet] getITerms]] == 0 && [llength [[$out getNet] getITerms]] == 1
        && [[[$tie getInst] getMaster] getName] eq "sg13g2_tielo"} {
        lappend free_chains [list $in $out]
    }
}

set domains [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SCD] getNet] ne "NULL"} continue
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
}
if {[dict size $domains] > [llength $free_chains]} {
    error "[dict size $domains] clock domains of unstitched flops, but [llength $free_chains] free scan chains"
}

# Every domain gets one chain, and each spare chain goes to the domain with the longest chains.
# The largest domain takes the lowest free ports, which is how the SDC times them.
set by_size [lsort -integer -decreasing -index 2 [lmap {clock flops} $domains {list $clock $flops [llength $flops]}]]
set domains [dict create]
foreach entry $by_size { dict set domains [lindex $entry 0] [lindex $entry 1] }
set shares [dict create]
dict for {clock flops} $domains { dict set shares $clock 1 }
for {set spare [expr {[llength $free_chains] - [dict size $domains]}]} {$spare > 0} {incr spare -1} {
    set longest ""
    dict for {clock flops} $domains {
        if {$longest eq "" || [llength $flops] / [dict get $shares $clock]
            > [llength [dict get $domains $longest]] / [dict get $shares $longest]} {
            set longest $clock
        }
    }
    dict incr shares $longest
}

set scan_enable [[$block findBTerm scan_en] getNet]
set strip [expr {30 * $dbu}]
set chain 0
set list_file [open $top_build/scan_chains.txt w]
puts $list_file "chain\torder\tinstance"
dict for {clock flops} $domains {
    set count [dict get $shares $clock]
    set flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
    set length [expr {([llength $flops] + $count - 1) / $count}]
    for {set part 0} {$part < $count} {incr part} {
        set members [serpentine [lrange $flops [expr {$part * $length}] [expr {($part + 1) * $length - 1}]] $strip]
        # A chain must not end on a synchronizer's first stage, so such a flop moves one place up.
        if {[llength $members] > 1 && [string match *first_stage* [[lindex $members end] getName]]} {
            set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
        }
        lassign [lindex $free_chains $chain] in out
        set previous [$in getNet]
        set order 0
        foreach inst $members {
            puts $list_file "$chain\t$order\t[$inst getName]"
            incr order
            [$inst findITerm SCE] connect $scan_enable
            [$inst findITerm SCD] connect $previous
            set previous [[$inst findITerm Q] getNet]
        }
        # The RTL ties the free scan_out low; the tie goes once the chain drives the port.
        set tie_net [$out getNet]
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        $out disconnect
        $out connect $previous
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
        puts "scan chain [$in getName]: [llength $members] flops on $clock"
        incr chain
    }
}

close $list_file

# Each stitched chain must start on the clock that the SDC gives its scan_in port.
foreach pair [lrange $free_chains 0 [expr {$chain - 1}]] {
    set in [[lindex $pair 0] getName]
    set path [lindex [find_timing_paths -from [get_ports $in] -path_delay max] 0]
    set from [get_full_name [get_property $path startpoint_clock]]
    set to [get_full_name [get_property $path endpoint_clock]]
    if {$from ne $to} { error "scan chain $in is timed from $from but its flops are on $to" }
}

top_check_constraints

# PORT BUFFERS
# Every data port drives or is driven by one buffer beside its pin. The clock ports get theirs
# after the tree.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# pixel_ready's buffer takes the row at the channel's west mouth, and a buf_8 drives the channel
# to the merge. Every other port buffer is legalized into the rows nearest its pin.
set ready_loads [[[$block findBTerm pixel_ready] getNet] getITerms]
if {[llength $ready_loads] != 1} { error "pixel_ready drives [llength $ready_loads] pins, not its port buffer alone" }
set ready_buffer [[lindex $ready_loads 0] getInst]
$ready_buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
$ready_buffer setOrient [$mouth_row getOrient]
$ready_buffer setLocation [expr {[$mouth_box xMin] + [[$mouth_row getSite] getWidth]}] [$mouth_box yMin]
$ready_buffer setPlacementStatus FIRM

# REPAIR
# Long wires across the die get buffered here, before legalization.
estimate_parasitics -placement
repair_design
report_design_area

# The pixel outputs' port buffers, and repair's buffers on their wires, start in the row channel's
# west half, where only pixel_ready's row lies, and the legalizer gives up on them there. They go
# to the spine's west edge at their own height first, and so do those that reach into the channel
# from over an engine. Repair's buffers in the east half go to the nearer of the spine's east edge
# and the east third.
set moved_west 0
set moved_east 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {[[$inst getBBox] yMax] <= $channel_bottom || $y >= $channel_top} continue
    if {$x < $spine_left} {
        $inst setLocation [expr {$spine_left + round(6 * $dbu)}] $y
        incr moved_west
    } elseif {$x >= $spine_right && $x < $channel_right} {
        set width [[$inst getMaster] getWidth]
        if {$x - $spine_right < $channel_right - $x} {
            $inst setLocation [expr {$spine_right - $width - round(6 * $dbu)}] $y
        } else {
            $inst setLocation [expr {$channel_right + round(18 * $dbu)}] $y
        }
        incr moved_east
    }
}
puts "channel: $moved_west cells moved to the spine's west edge, $moved_east out of the east half"

# DETAILED PLACEMENT
# No mirroring pass here. Four runs of this stage from one floorplan (the clean builds C2 and C3 and
# two reruns) placed every cell at the same spot, but optimize_mirroring gave 2 to 12 cells another
# orientation in each pair of runs, and from there the whole top differed between clean builds. The
# pass gains under 0.1% of wire. Without it two runs write the same database.
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

# TIMING AT PLACEMENT
estimate_parasitics -placement
report_tns -digits 3
report_wns -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $top_reports/place_slow_max.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $top_reports/place_fast_min.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $top_reports/place_drv.rpt

top_write_summary $top_reports/place_summary.txt

top_check_supplies

# PICTURE
# Without the GUI only save_image's own display options apply. Layers are hidden, so the cells show.
save_image -resolution 2.0 -display_option {Layers/* false} -display_option {Nets/* false} $top_build/place.png

write_db $top_build/place.odb
