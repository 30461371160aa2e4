source [file join [file dirname [info script]] engine_common.tcl]
source [file join [file dirname [info script]] engine_reports.tcl]
engine_open $engine_build/cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
engine_read_constraints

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
