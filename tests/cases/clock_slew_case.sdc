# Constraints of the clock slew check's small case, the flat timing case's engine on its own.
source build/grade/grade.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {$mode ni {func shift}} { error "clock_slew_case.sdc: unknown mode $mode" }
set role slow
if {[info exists ::env(SIGNOFF_ROLE)]} { set role $::env(SIGNOFF_ROLE) }
if {![info exists grade_corner($role)]} { error "clock_slew_case.sdc: unknown corner role $role" }

set period [expr {$mode eq "shift" ? 40.0 : 10.0}]
create_clock -name clk -period $period [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
if {$mode eq "func"} {
    # Functional mode: the scan flops capture through their D input.
    set_case_analysis 0 [get_ports scan_en]
}
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition $grade_max_transition_data [current_design]
set_max_transition -clock_path $grade_max_transition_clock [all_clocks]
set_timing_derate -late -cell_delay $grade_derate($role,cell_late)
set_timing_derate -early -cell_delay $grade_derate($role,cell_early)
set_timing_derate -late -net_delay $grade_derate($role,net_late)
set_timing_derate -early -net_delay $grade_derate($role,net_early)
