source [file join [file dirname [info script]] top_common.tcl]
source [file join [file dirname [info script]] top_long_wires.tcl]
top_open $top_build/cts.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
top_read_constraints

# ENGINE EDGE DIODES
# The engine's abstract carries no antenna values, so a long top wire into an engine input, or
# from an engine output into a top gate, can break the rule in the GDS while check_antennas
# passes. Each engine input and each gate that an engine drives gets a diode beside it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
    set name "engine_edge_diode_$::diodes"
    set diode [odb::dbInst_create $::block $::diode_master $name]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {int($x)}] [expr {int($y)}]
    $diode setPlacementStatus PLACED
    incr ::diodes
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "azc_engine"} continue
    set engine_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$iterm isInputSignal]} {
            # Outside the engine's pin edge, which faces the spine
            set box [$iterm getBBox]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set x [expr {[$box xMin] <= [$engine_box xMin] + $dbu ? [$engine_box xMin] - 4 * $dbu : [$engine_box xMax] + 2 * $dbu}]
            add_diode $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                lassign [[$load getInst] getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
puts "engine edge: $diodes diodes"
detailed_placement
global_connect
check_placement -verbose

# ROUTING LAYERS
# Signals use Metal2 to TopMetal1, with Metal1 for pin access. Clock nets above the leaf buffers
# stay on Metal4 and Metal5 under their trunk rule. The engine's derating (0.65 on Metal2 and 0.5 on
# Metal3) left the row channel 24 tracks short of the 146 nets that cross its east mouth, and
# global routing overflowed by 2,833 with nets over the engines. The top's cells fill only 7% of
# the routing resources, so the derating is light.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1

# Nets that run along the row channel take the long-wire rule (top_long_wires.tcl)
lassign [long_wire_rule 1000] long_wires long_wire_names

proc routing_overflow {log} {
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log -> horizontal vertical total]} {
        error "no congestion table in the global router's log"
    }
    return $total
}

# GLOBAL ROUTE
# Layer assignment weighs wire resistance for the most critical 30% of nets, which puts the long
# crossings of the row channel and the spine on the upper layers. On the same tree it took the
# estimated setup from -0.860 to -0.139 ns and the slew misses from 13 to 9.
utl::teeStringBegin
global_route -allow_congestion -verbose -resistance_aware -critical_nets_percentage 30 \
    -congestion_report_file $top_reports/route_congestion_map.rpt
set log [utl::teeStringEnd]
set overflow [routing_overflow $log]
set congestion [open $top_reports/route_congestion.rpt w]
puts $congestion [string range $log [string first "Final congestion report" $log] end]
close $congestion
estimate_parasitics -global_routing
top_write_summary $top_reports/route_groute_summary.txt
if {$overflow > 0} {
    write_db $top_build/route_failed.odb
    error "global route left an overflow of $overflow"
}

# REPAIR AT GLOBAL ROUTE
# Extraction read up to 1.48 ns of slew on nets that the global-route estimate held under 0.8 ns.
# On the first build with the clock slew repeaters, the router's update of a net that repair_design
# had just made (a buffer in the spine driving a gate in the east third, round the engine) stopped
# with GRT-0183, heap underflow in 3D maze routing, inside and outside an incremental route. So
# the first repairs run on placement estimates, the nets are then routed afresh, and repair_design
# runs again on those global routes, where the detours round the engines show (22 slew pins, up
# to 1.90 ns, in that build). Should that pass stop on GRT-0183 again, the nets are routed afresh
# once more and the slew pins left go to the ECO, which the stage's summary then shows.
proc route_afresh {report} {
    foreach net [$::block getNets] {
        if {![$net isSpecial]} { $net clearGuides }
    }
    utl::teeStringBegin
    global_route -allow_congestion -verbose -resistance_aware -critical_nets_percentage 30 \
        -congestion_report_file $report
    set log [utl::teeStringEnd]
    return [routing_overflow $log]
}
estimate_parasitics -placement
repair_design -match_cell_footprint -slew_margin 30 -cap_margin 20
repair_timing -setup -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin 0.05 -match_cell_footprint
detailed_placement
# Buffers that the repair put on a long net leave a new net along the channel
lassign [long_wire_rule 1000] long_wires repaired_long_wires
set overflow [route_afresh $top_reports/route_congestion_repair.rpt]
estimate_parasitics -global_routing
global_route -start_incremental
if {[catch {repair_design -match_cell_footprint -slew_margin 30 -cap_margin 20} message]} {
    if {![string match *GRT-0183* $message]} { error $message }
    puts "repair at global route: the second pass stopped with $message; the nets are routed afresh"
    set overflow [route_afresh $top_reports/route_congestion_repair.rpt]
} else {
    detailed_placement
    lassign [long_wire_rule 1000] long_wires repaired_long_wires
    utl::teeStringBegin
    global_route -end_incremental -congestion_report_file $top_reports/route_congestion_repair.rpt -verbose
    set overflow [routing_overflow [utl::teeStringEnd]]
}
puts "repair at global route: overflow $overflow"
if {$overflow > 0} {
    write_db $top_build/route_failed.odb
    error "global route left an overflow of $overflow after the repairs"
}

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_antennas -report_file $top_reports/route_antenna_groute.rpt
estimate_parasitics -global_routing
top_write_summary $top_reports/route_repaired_summary.txt

# Detailed routing starts only with functional setup nearly met. The flow times scan_en and
# test_mode at the core period, which sign-off does not, so those paths are left out here.
set functional_wns 0.0
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    if {[get_full_name [get_property $path startpoint]] in {scan_en test_mode}} continue
    set functional_wns [expr {min($functional_wns, [get_property $path slack])}]
}
if {$functional_wns < -1.5} {
    write_db $top_build/route_failed.odb
    error "functional setup misses by [format %.3f [expr {-$functional_wns}]] ns at global route"
}

# FILL
# Plain fill only. Decap cells break Metal1 spacing (M1.b) next to some neighbours.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $top_reports/route_drc.rpt -verbose 1

# Routed wires can break the antenna rule where the global estimate did not, so they are repaired
# and routed again, with the fill taken out first to leave room for the diodes.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $top_reports/route_drc.rpt -verbose 1
}
set drc 0
if {[file exists $top_reports/route_drc.rpt]} {
    set markers [open $top_reports/route_drc.rpt]
    set drc [regexp -all -line {^\s*violation type:} [read $markers]]
    close $markers
}
check_antennas -report_file $top_reports/route_antenna.rpt
global_connect
top_check_supplies

# OUTPUTS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $top_build/route_partial.odb
write_def $top_build/route.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $top_build/route.v
save_image -resolution 2.0 $top_build/route.png

# TIMING FROM EXTRACTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $top_build/route.spef
read_spef $top_build/route.spef
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $top_reports/route_slow_max.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $top_reports/route_fast_min.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $top_reports/route_drv.rpt
top_write_summary $top_reports/route_summary.txt
set summary [open $top_reports/route_summary.txt a]
puts $summary "overflow $overflow"
puts $summary "drc $drc"
puts $summary "engine_edge_diodes $diodes"
puts $summary "long_wire_nets $long_wires"
close $summary

file rename -force $top_build/route_partial.odb $top_build/route.odb
