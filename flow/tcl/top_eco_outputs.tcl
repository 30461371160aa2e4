# ECO OUTPUTS
# The end of the ECO, in the run of top_antenna_rounds.tcl, after the antenna rounds on its
# detailed routes.
set port_pins [port_register_clock_pins]
set drc 0
if {[file exists $top_reports/eco_drc.rpt]} {
    set markers [open $top_reports/eco_drc.rpt]
    set drc [regexp -all -line {^\s*violation type:} [read $markers]]
    close $markers
}
check_antennas -report_file $top_reports/eco_antenna.rpt
global_connect
top_check_supplies

# TRUNK NETS
# The clock tree stage's list, less the nets that went with the east chain's buffers, and the nets
# from the new delay cells into their leaf buffers
set cts_list [open $top_reports/cts_trunk_nets.txt]
set trunk [split [string trim [read $cts_list]] "\n"]
close $cts_list
set trunk_list [open $top_reports/eco_trunk_nets.txt w]
foreach name [concat $trunk $new_trunk] {
    if {[$block findNet $name] ne "NULL"} { puts $trunk_list $name }
}
close $trunk_list

# OUTPUTS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $top_build/eco_partial.odb
write_def $top_build/eco.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $top_build/eco.v
save_image -resolution 2.0 $top_build/eco.png

# TIMING FROM EXTRACTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $top_build/eco.spef
read_spef $top_build/eco.spef
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $top_reports/eco_slow_max.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $top_reports/eco_fast_min.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $top_reports/eco_drv.rpt
set offset [worst_offset [port_register_offsets $port_pins]]
top_write_summary $top_reports/eco_summary.txt
set summary [open $top_reports/eco_summary.txt a]
puts $summary "overflow $overflow"
puts $summary "drc $drc"
puts $summary "scan_input_delay_cells_plain $swapped"
puts $summary "slew_drivers_16 $strengthened"
puts $summary "slew_buffers_beside $beside"
puts $summary "port_clock_delay_cells $delayed"
puts $summary "long_wire_nets $long_wires"
puts $summary [format "port_register_offset_ns %.3f" $offset]
close $summary

file rename -force $top_build/eco_partial.odb $top_build/eco.odb
