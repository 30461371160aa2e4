source [file join [file dirname [info script]] top_common.tcl]
source build/grade/grade.tcl
source [file join [file dirname [info script]] top_eco_procs.tcl]
top_open $top_build/eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
top_read_constraints

# SLEW ROUND ON THE ROUTED ECO
# A metal and placement patch of the ECO's routed database, for slew alone. The ECO routes every
# net again, so its first slew pass judges routes that it then replaces, and its second judges the
# global routes' estimate, which read 0.34 ns on a C3 net that sign-off read at 0.93 ns. This round
# judges the ECO's own extraction of its detailed routes, which read the slowest nets of C3 about
# 0.1 ns below sign-off's (0.85 against 0.945 ns at _5279_/A, 0.83 against 0.93 ns at wire5337/A),
# and acts above 0.65 ns, a margin of 0.15 ns. Only the nets on changed cells are routed again.
read_spef $top_build/eco.spef

# The functional budget of the core's scan inputs, as in the ECO, so that the summary's setup
# figures are the ECO's.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                             scan_in[7] scan_in[8] scan_in[9]}]
set_input_delay {*}[at_mean_arrival clk] -max 6.0 $core_scan_in

# As in the route stage and the ECO
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1

set threshold 0.65
set over [slew_limit_pins [expr {$threshold / $grade_max_transition_data}]]
set over_names [lsort -unique [lmap net $over {get_full_name $net}]]
puts "slew round: [llength $over_names] nets over $threshold ns on the ECO's extraction: $over_names"

set wide_rule [slew_wide_rule]
set overflow 0
set dropped 0
set rerouted 0
set drc 0
set routed 1
if {[llength $over_names]} {
    remove_fillers
    global_route -start_incremental
    set cells_routed [cell_snapshot]
    strengthen_drivers $over 1
    puts "slew round: $strengthened drivers made 16-drive, $beside buffers beside other drivers, $widened nets widened"
    legalize_changes $cells_routed

    # Every net with a pin on a new, resized or moved cell, and each widened net, loses its wires.
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_routed $name] && [dict get $cells_routed $name] eq [cell_state $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched [$net getName] $net
        }
    }
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq $wide_rule && [$net getName] in $over_names} { dict set touched [$net getName] $net }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr rerouted
    }
    puts "slew round: $rerouted nets to route again"

    utl::teeStringBegin
    global_route -end_incremental -verbose -congestion_report_file $top_reports/eco_slew_congestion.rpt
    set log [utl::teeStringEnd]
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log -> horizontal vertical overflow]} {
        error "no congestion table in the global router's log"
    }
    set dropped [regexp -all -line {GRT-0273} $log]
    if {$overflow > 0 || $dropped > 0} {
        write_db $top_build/eco_slew_failed.odb
        error "incremental global route left an overflow of $overflow and turned the trunk rule off on $dropped nets"
    }

    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    detailed_route -output_drc $top_reports/eco_slew_drc.rpt -verbose 1
    for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
        filler_placement {sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        detailed_route -output_drc $top_reports/eco_slew_drc.rpt -verbose 1
    }
    if {[file exists $top_reports/eco_slew_drc.rpt]} {
        set markers [open $top_reports/eco_slew_drc.rpt]
        set drc [regexp -all -line {^\s*violation type:} [read $markers]]
        close $markers
    }
    check_antennas -report_file $top_reports/eco_slew_antenna.rpt
    global_connect
}
top_check_supplies

# TRUNK NETS
# The ECO's list: this round adds no clock net.
file copy -force $top_reports/eco_trunk_nets.txt $top_reports/eco_slew_trunk_nets.txt

# OUTPUTS
write_db $top_build/eco_slew_partial.odb
write_def $top_build/eco_slew.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $top_build/eco_slew.v
save_image -resolution 2.0 $top_build/eco_slew.png

# TIMING FROM EXTRACTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $top_build/eco_slew.spef
read_spef $top_build/eco_slew.spef
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $top_reports/eco_slew_slow_max.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $top_reports/eco_slew_fast_min.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $top_reports/eco_slew_drv.rpt
top_write_summary $top_reports/eco_slew_summary.txt
set summary [open $top_reports/eco_slew_summary.txt a]
puts $summary "slew_nets_over_threshold [llength $over_names]"
puts $summary "slew_drivers_16 $strengthened"
puts $summary "slew_buffers_beside $beside"
puts $summary "slew_nets_widened $widened"
puts $summary "nets_rerouted $rerouted"
puts $summary "overflow $overflow"
puts $summary "trunk_rule_dropped $dropped"
puts $summary "drc $drc"
close $summary

file rename -force $top_build/eco_slew_partial.odb $top_build/eco_slew.odb
