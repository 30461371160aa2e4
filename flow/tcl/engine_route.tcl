source [file join [file dirname [info script]] engine_common.tcl]
source [file join [file dirname [info script]] engine_reports.tcl]
engine_open $engine_build/cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
engine_read_constraints
set dbu [$block getDbUnitsPerMicron]

# MACRO EDGE DIODES
# check_antennas sees neither the wire nor the gates inside a bank or the table, and a macro's own
# wire takes up to 41% of the limit on an input, so repair_antennas can leave a macro input over
# the limit in the GDS, and a new route moves such faults to other nets. Every macro input gets a
# diode beside its pin, every gate that a macro output drives gets one beside it, and so does
# every gate that an engine input other than clk drives, whose wire goes on into the top. A macro
# input held by a tie cell gets none, since the tie cell's diffusion joins the net on Metal1 as a
# diode's would; the placement leaves such a tie cell a median of 37 um from its pin, one in ten
# over 50 um. A clock trunk net keeps to its rule and gets none.
#
# No cell stands in the half-density strip in front of a pin edge, which the legalizer keeps as a
# blockage, and the rows beyond it are full, so the legalizer put a new diode up to 200 um from its
# pin. Each macro input's diode therefore takes a site of its own at the strip's edge and stays
# fixed while the legalizer moves the cells that it overlaps: on the clock tree's database, setup
# at the placement estimate goes from 0.642 to 0.571 ns. Diodes fixed beside gates the same way
# pushed datapath cells out of their rows and took it to -1.25 ns, so a gate's diode goes to the
# nearest free site.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set edge_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend edge_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
# The legalizer keeps every cell out of a placement blockage, the half-density strips in front of the
# pin edges included, so an edge cell does too.
set edge_blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend edge_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set edge_taken [dict create]
set edge_cells {}
set edge_counts [dict create macro_input 0 macro_load 0 port_load 0]

# The free site nearest (x, y), in database units, in a row below y, above y or either, for a cell of
# the width
proc edge_slot {x y width side} {
    set candidates {}
    foreach row $::edge_rows {
        lassign $row bottom top left right orient site
        if {$side eq "below" && $top > $y} continue
        if {$side eq "above" && $bottom < $y} continue
        if {$x < $left - 10000 || $x > $right + 10000} continue
        lappend candidates [list [expr {min(abs($bottom - $y), abs($top - $y))}] $row]
    }
    foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 19] {
        lassign [lindex $candidate 1] bottom top left right orient site
        set start [expr {$left + int(round(double(min(max($x, $left), $right - $width) - $left) / $site)) * $site}]
        set taken [expr {[dict exists $::edge_taken $bottom] ? [dict get $::edge_taken $bottom] : {}}]
        for {set step 0} {$step < 80} {incr step} {
            set slot_x [expr {$start + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
            if {$slot_x < $left || $slot_x + $width > $right} continue
            set free 1
            foreach box $::edge_blockages {
                lassign $box box_left box_bottom box_right box_top
                if {$slot_x < $box_right && $slot_x + $width > $box_left && $bottom < $box_top && $top > $box_bottom} {
                    set free 0
                    break
                }
            }
            foreach span $taken {
                if {$slot_x < [lindex $span 1] && $slot_x + $width > [lindex $span 0]} { set free 0; break }
            }
            if {$free} {
                dict lappend ::edge_taken $bottom [list $slot_x [expr {$slot_x + $width}]]
                return [list $slot_x $bottom $orient]
            }
        }
    }
    error "no free site for an edge cell near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
}
proc edge_diode {kind net x y side} {
    set diode [odb::dbInst_create $::block $::diode_master "edge_diode_[llength $::edge_cells]"]
    [$diode findITerm A] connect $net
    if {$side eq "any"} {
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
    } else {
        lassign [edge_slot $x $y [$::diode_master getWidth] $side] slot_x slot_y orient
        $diode setOrient $orient
        $diode setLocation $slot_x $slot_y
        $diode setPlacementStatus FIRM
    }
    lappend ::edge_cells $diode
    dict incr ::edge_counts $kind
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}
proc edge_load_diodes {kind net} {
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        edge_diode $kind $net [$box xMax] [$box yMin] any
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set macro_box [$inst getBBox]
    set middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] ne "NULL"} continue
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            lassign [expr {[$box yMin] < $middle ? [list [$macro_box yMin] below] : [list [$macro_box yMax] above]}] y side
            set driver [net_driver $net]
            if {$driver eq "NULL" || ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
                edge_diode macro_input $net [expr {$x - [$diode_master getWidth] / 2}] $y $side
            }
        } elseif {[$iterm isOutputSignal]} {
            edge_load_diodes macro_load $net
        }
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    edge_load_diodes port_load $net
}
puts "edge diodes: [dict get $edge_counts macro_input] beside macro inputs, [dict get $edge_counts macro_load] beside\
    gates on macro outputs, [dict get $edge_counts port_load] beside gates on engine inputs"
detailed_placement
foreach diode $edge_cells { $diode setPlacementStatus PLACED }
global_connect
check_placement -verbose

# ROUTING LAYERS
# Signals stay on Metal2 to Metal5 with Metal1 for pin access. Clock nets above the leaf buffers
# stay on Metal4 and Metal5 under their trunk rule. Metal2 carries the dense pin access under the
# bank edges, so it is derated the most.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Overflow is counted from the router's final congestion table.
proc routing_overflow {log} {
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log -> horizontal vertical total]} {
        error "no congestion table in the global router's log"
    }
    return $total
}

# GLOBAL ROUTE
utl::teeStringBegin
global_route -allow_congestion -congestion_report_file $engine_reports/route_congestion_map.rpt -verbose
set log [utl::teeStringEnd]
set overflow [routing_overflow $log]
set congestion [open $engine_reports/route_congestion.rpt w]
puts $congestion [string range $log [string first "Final congestion report" $log] end]
close $congestion
estimate_parasitics -global_routing
engine_stage_report global_route overflow $overflow
if {$overflow > 0} {
    write_db $engine_build/route_failed.odb
    error "global route left an overflow of $overflow"
}

# REPAIR AT GLOBAL ROUTE
repair_design -match_cell_footprint
repair_timing -setup -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin 0.03 -match_cell_footprint
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $engine_reports/route_congestion_repair.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_antennas -report_file $engine_reports/route_antenna_groute.rpt

estimate_parasitics -global_routing

# SECOND SETUP PASS
# Legalizing the repair's buffers and the antenna diodes can move setup after the repair has met
# it: in the first run with the clock tree's macro repeaters one path went from met to -0.631 ns
# behind a cell that legalization had moved 190 um. A second pass repairs setup on the new routes.
if {[sta::worst_slack -max -scene slow] < 0} {
    engine_stage_report global_route_first_pass overflow $overflow
    global_route -start_incremental
    repair_timing -setup -repair_tns 100 -match_cell_footprint
    detailed_placement
    global_route -end_incremental -congestion_report_file $engine_reports/route_congestion_repair2.rpt
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    check_antennas -report_file $engine_reports/route_antenna_groute.rpt
    estimate_parasitics -global_routing
}
engine_stage_report global_route_repaired overflow $overflow

# Detailed routing takes most of the run, so it starts only with setup nearly met.
set setup_wns [sta::worst_slack -max -scene slow]
if {$setup_wns < -0.5} {
    write_db $engine_build/route_failed.odb
    error "setup misses by [format %.3f [expr {-$setup_wns}]] ns at global route"
}

# FILL
# Plain fill only. Decap cells break Metal1 spacing (M1.b) next to some neighbours.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $engine_reports/route_drc.rpt -verbose 1

# Routed wires can break the antenna rule where the global estimate did not (three nets up to a
# ratio of 236 against 200 in the first routed run), so they are repaired and routed again.
# The fill comes out first to leave room for the diodes.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $engine_reports/route_drc.rpt -verbose 1
}
set drc 0
if {[file exists $engine_reports/route_drc.rpt]} {
    set markers [open $engine_reports/route_drc.rpt]
    set drc [regexp -all -line {^\s*violation type:} [read $markers]]
    close $markers
}
check_antennas -report_file $engine_reports/route_antenna.rpt
global_connect
engine_check_supplies

# OUTPUTS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $engine_build/route_partial.odb
write_def $engine_build/route.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $engine_build/route.v
save_image -resolution 2.0 $engine_build/route.png

# TIMING FROM EXTRACTED WIRES
# The timer uses extracted wires only once they are read back as SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $engine_build/route.spef
read_spef $engine_build/route.spef
engine_stage_report route drc $drc

file rename -force $engine_build/route_partial.odb $engine_build/route.odb
