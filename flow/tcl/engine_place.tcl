source [file join [file dirname [info script]] engine_common.tcl]
engine_open $engine_build/pdn.odb
set_routing_layers -signal Metal2-Metal5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROUTING ESTIMATE
# Metal2 carries the dense pin access under the banks' pin edges, so it is derated the most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# SCAN CHAINS
# The flops are stitched by location: the north half of the band into chain 0 and the south half
# into chain 1, each in a serpentine over strips of 30 um. Every flop is on clk, so no chain
# needs a lockup latch.
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set half [expr {[llength $flops] / 2}]
set chains [list [lrange $flops $half end] [lrange $flops 0 [expr {$half - 1}]]]
set strip [expr {30 * $dbu}]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach chain $chains index {0 1} {
    set ordered {}
    foreach flop $chain { lappend ordered [list {*}$flop [expr {[lindex $flop 2] / $strip}]] }
    set ordered [lsort -integer -index 3 $ordered]
    set serpentine {}
    set row {}
    set current [lindex $ordered 0 3]
    foreach flop [concat $ordered [list {{} 0 0 -1}]] {
        if {[lindex $flop 3] != $current} {
            set direction [expr {$current % 2 ? "-decreasing" : "-increasing"}]
            lappend serpentine {*}[lsort -integer $direction -index 1 $row]
            set row {}
            set current [lindex $flop 3]
        }
        lappend row $flop
    }
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $serpentine {
        set inst [lindex $flop 0]
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm Q] connect $previous
        }
    }
    # The RTL ties scan_out low until the chain is stitched; the tie goes once it drives nothing.
    set port [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous
    if {![llength [$tie_net getBTerms]] && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
    }
    puts "scan chain $index: [llength $serpentine] flops"
}
engine_check_constraints

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

# REPAIR
# Setup is repaired here already so that the scan enable tree (timed at the functional period in
# the flow) and the bank read paths reach the clock tree with margin.
estimate_parasitics -placement
repair_design -match_cell_footprint
repair_timing -setup -repair_tns 100 -match_cell_footprint

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

engine_check_macros
engine_check_supplies
engine_check_constraints

# CELLS
proc cell_counts {} {
    set cells 0
    set buffers 0
    set area 0.0
    set buffer_area 0.0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr cells
        set area [expr {$area + $size}]
        if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
            incr buffers
            set buffer_area [expr {$buffer_area + $size}]
        }
    }
    return [list $cells $buffers $area $buffer_area]
}
lassign [cell_counts] cells buffers cell_area buffer_area
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [[$inst getBBox] getDX] * [[$inst getBBox] getDY] / double($dbu * $dbu)}]
    }
}
set die [$block getDieArea]
set summary [open $engine_reports/place_summary.txt w]
puts $summary [format "die_um %.2f x %.2f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "core_um %.2f x %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary "cells $cells"
puts $summary "cells_without_buffers [expr {$cells - $buffers}]"
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "cell_area_without_buffers_um2 %.0f" [expr {$cell_area - $buffer_area}]]
puts $summary [format "macro_area_um2 %.0f" $macro_area]
puts $summary [format "utilization_pct %.1f" [expr {100 * $cell_area / ($core_area - $macro_area)}]]
close $summary

# TIMING AT THE AGED SLOW CORNER
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $engine_reports/place_setup_slow.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -sort_by_slack -digits 3 > $engine_reports/place_hold_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -digits 3 > $engine_reports/place_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $engine_reports/place_electrical.rpt
set timing [open $engine_reports/place_summary.txt a]
puts $timing "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
puts $timing "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $timing "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
close $timing

# CONGESTION
utl::teeStringBegin
global_route -allow_congestion -congestion_report_file $engine_reports/place_congestion_map.rpt -verbose
set log [utl::teeStringEnd]
set congestion [open $engine_reports/place_congestion.rpt w]
puts $congestion [string range $log [string first "Final congestion report" $log] end]
close $congestion
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $engine_reports/place_setup_slow_grt.rpt
set timing [open $engine_reports/place_summary.txt a]
puts $timing "setup_wns_grt_ns [format %.3f [sta::worst_slack -max]]"
puts $timing "setup_tns_grt_ns [format %.3f [sta::total_negative_slack -max]]"
close $timing

# PICTURE
save_image -resolution 2.0 $engine_build/place.png

write_def $engine_build/place.def
write_db $engine_build/place.odb
