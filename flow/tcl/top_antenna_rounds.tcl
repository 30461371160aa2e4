# ANTENNA ROUNDS ON DETAILED ROUTES
# The end of a top stage (TOP_ANTENNA_STAGE: eco or last_fix), in a process of its own, from the
# database that the stage wrote after its first detailed route: the antenna repair on the detailed
# routes, then the stage's outputs (top_eco_outputs.tcl, top_last_fix_outputs.tcl). The stage runs
# this script (finish_in_child, top_eco_procs.tcl), with the nets to route without their rule in
# TOP_ANTENNA_PLAIN_NETS and the repair left out when TOP_ANTENNA_REPAIR is 0.
source [file join [file dirname [info script]] top_common.tcl]
source build/grade/grade.tcl
source [file join [file dirname [info script]] top_eco_procs.tcl]
set stage $::env(TOP_ANTENNA_STAGE)
if {$stage ni {eco last_fix}} { error "unknown stage $stage" }
top_open $top_build/${stage}_drt.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
top_read_constraints
if {$stage eq "eco"} { eco_scan_input_budget }
source $top_build/${stage}_state.tcl

# ROUTING LAYERS
# As in the route stage
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1

# Nets routed without their rule during the repair; the rule is back before the detailed router.
set plain_nets $::env(TOP_ANTENNA_PLAIN_NETS)
proc rules_off {names} {
    set saved {}
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL"} { error "net $name is not in the database" }
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL"} continue
        dict set saved $name $rule
        $net setNonDefaultRule NULL
    }
    return $saved
}
proc rules_on {saved} {
    dict for {name rule} $saved { [$::block findNet $name] setNonDefaultRule $rule }
}

# Antenna rounds, one repair iteration each, as the repair allows on detailed routes; the fill
# comes out first to leave room for the diodes.
set rounds 0
if {$::env(TOP_ANTENNA_REPAIR)} {
    for {} {$rounds < 3 && [check_antennas]} {incr rounds} {
        remove_fillers
        set saved [rules_off $plain_nets]
        puts "antenna rounds: round [expr {$rounds + 1}], [dict size $saved] nets routed without their rule"
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
        rules_on $saved
        filler_placement {sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        detailed_route -output_drc $top_reports/${stage}_drc.rpt -verbose 1
    }
} else {
    puts "antenna rounds: left out; check_antennas reports what the detailed routes break"
}

source [file join [file dirname [info script]] top_${stage}_outputs.tcl]

set summary [open $top_reports/${stage}_summary.txt a]
puts $summary "antenna_repair_on_routes $::env(TOP_ANTENNA_REPAIR)"
puts $summary "antenna_rounds_on_routes $rounds"
puts $summary "antenna_nets_without_rule [llength $plain_nets]"
close $summary
