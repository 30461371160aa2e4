source [file join [file dirname [info script]] top_common.tcl]
if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ne "shift"} {
    error "the shift hold repair runs with SIGNOFF_MODE=shift"
}
top_open $top_build/cts_flow.odb
set ::clock_tree_built 1
top_read_constraints

# SHIFT MODE HOLD
# The flow's own constraints time scan_en against clk only, while shift mode launches it on hclk,
# whose tree is about 0.7 ns shallower at the engines. Hold is repaired here under shift mode's
# sign-off constraints, with a margin of 0.1 ns and 0.1 ns more at the engines. The engine's view
# carries no derate on its hold arcs, which read 0.10 ns short of flat timing at the engines' scan
# enables (run C1E). A margin of 0.2 ns everywhere took 1,240 delay cells, this takes 250.
set engine_clocks [get_pins -of_objects [get_cells -filter "ref_name == azc_engine" *] -filter "name == clk"]
if {[llength $engine_clocks] != 4} { error "found [llength $engine_clocks] engine clock pins" }
set_clock_uncertainty -hold 0.15 $engine_clocks

estimate_parasitics -placement
report_worst_slack -min -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $top_reports/cts_shift_fast_min_before.rpt
repair_timing -hold -hold_margin 0.1 -match_cell_footprint
detailed_placement
check_placement -verbose
global_connect
top_check_supplies

# REPORTS
estimate_parasitics -placement
report_worst_slack -min -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $top_reports/cts_shift_fast_min.rpt
set summary [open $top_reports/cts_shift_summary.txt w]
puts $summary [format "hold_wns_fast_shift_ns %.3f" [sta::worst_slack -min -corner fast]]
puts $summary [format "setup_wns_slow_shift_ns %.3f" [sta::worst_slack -max -corner slow]]
close $summary

write_db $top_build/cts.odb
