# LAST FIX OUTPUTS
# The end of the last fix, in the run of top_antenna_rounds.tcl, after the antenna rounds on its
# detailed routes.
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
puts $summary "slew_drivers_16 $strengthened"
puts $summary "slew_buffers_beside $beside"
close $summary
file rename -force $top_build/last_fix_partial.odb $top_build/last_fix.odb
