source [file join [file dirname [info script]] top_common.tcl]
source build/grade/grade.tcl
source [file join [file dirname [info script]] top_eco_procs.tcl]
top_open $top_build/eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
top_read_constraints

# LAST FIX
# The ECO strengthens drivers on sign-off's extraction of the routed top and then routes every net
# again, which moves a long wire's slew with its new cuts: in run R12 two line nets along the row
# channel that sign-off had read at 0.58 and 0.38 ns on the route came back at 0.90 and 0.85 ns,
# with 68 and 120 cuts where the route had 30 and 26. This stage reads sign-off's extraction of
# the ECO's database and strengthens the drivers of the nets over 95% of the limit as the ECO does.
# Routing only their nets and keeping every other wire left 64 kept wires open after the detailed
# router (run R13), so every net is routed again as in the ECO, each unchanged net on the ECO's own
# guides.
set parasitics $::env(TOP_LAST_FIX_PARASITICS)
foreach corner {slow fast} {
    read_spef -corner $corner $parasitics/$grade_corner($corner).spef
}
top_write_summary $top_reports/last_fix_start_summary.txt

# ROUTING LAYERS
# As in the route stage and the ECO
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1

remove_fillers
set cells_before [cell_snapshot]
set guides_before [guide_snapshot]

# SLEW
set nets [slew_limit_pins 0.95]
set names [lsort -unique [lmap net $nets {get_full_name $net}]]
puts "last fix: [llength $names] nets over 95% of the slew limit: $names"
strengthen_drivers $nets
puts "last fix: $strengthened drivers made 16-drive, $beside buffers beside other drivers"
puts "last fix: nets driven by an input port alone: $port_driven"
legalize_changes $cells_before

# WIRES
# As in the ECO: every net is routed again globally, and every net whose pins stayed then takes
# back the ECO's guides.
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $net clearGuides
    incr changed
}
puts "last fix: $changed nets to route again"
utl::teeStringBegin
global_route -allow_congestion -verbose -resistance_aware -critical_nets_percentage 30 \
    -congestion_report_file $top_reports/last_fix_congestion.rpt
set log [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log -> horizontal vertical overflow]} {
    error "no congestion table in the global router's log"
}
set dropped [regexp -all -line {GRT-0273} $log]
if {$overflow > 0 || $dropped > 0} {
    write_db $top_build/last_fix_failed.odb
    error "global route left an overflow of $overflow and turned the trunk rule off on $dropped nets"
}
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
restore_guides $guides_before

# FILL AND DETAILED ROUTE
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route -output_drc $top_reports/last_fix_drc.rpt -verbose 1

# ANTENNAS ON THE DETAILED ROUTES AND OUTPUTS
# In a run of their own from this database (top_antenna_rounds.tcl, top_eco_procs.tcl).
write_db $top_build/last_fix_drt.odb
write_stage_state $top_build/last_fix_state.tcl {overflow strengthened beside}
finish_in_child last_fix
