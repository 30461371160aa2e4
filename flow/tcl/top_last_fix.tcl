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
# Antenna rounds (top_eco_procs.tcl)
set antenna_rounds [antenna_rounds_on_routes last_fix]
set drc 0
if {[file exists $top_reports/last_fix_drc.rpt]} {
    set markers [open $top_reports/last_fix_drc.rpt]
    set drc [regexp -all -line {^\s*violation type:} [read $markers]]
    close $markers
}
check_antennas -report_file $top_reports/last_fix_antenna.rpt
global_connect
top_check_supplies

# TRUNK NETS
# The ECO's list; this stage adds no clock net.
set eco_list [open $top_reports/eco_trunk_nets.txt]
set trunk [split [string trim [read $eco_list]] "\n"]
close $eco_list
set trunk_list [open $top_reports/last_fix_trunk_nets.txt w]
foreach name $trunk {
    if {[$block findNet $name] ne "NULL"} { puts $trunk_list $name }
}
close $trunk_list

# OUTPUTS
write_db $top_build/last_fix_partial.odb
write_def $top_build/last_fix.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $top_build/last_fix.v
save_image -resolution 2.0 $top_build/last_fix.png

# TIMING FROM EXTRACTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $top_build/last_fix.spef
read_spef $top_build/last_fix.spef
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $top_reports/last_fix_slow_max.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $top_reports/last_fix_fast_min.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $top_reports/last_fix_drv.rpt
top_write_summary $top_reports/last_fix_summary.txt
set summary [open $top_reports/last_fix_summary.txt a]
puts $summary "overflow $overflow"
puts $summary "drc $drc"
puts $summary "antenna_rounds_on_routes $antenna_rounds"
puts $summary "slew_drivers_16 $strengthened"
puts $summary "slew_buffers_beside $beside"
close $summary
file rename -force $top_build/last_fix_partial.odb $top_build/last_fix.odb
