source /opt/signoff/sdc.tcl
source build/grade/grade.tcl

# SIGNOFF_MODE picks func or shift. Without it (inside the flow) scan_en and test_mode stay free at the
# functional period, so that repair sees shift paths as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {$mode ni {flow func shift}} { error "azc_engine.sdc: unknown mode $mode" }

# The flow loads slow and fast together and takes the slow corner's derates for both.
set role slow
if {[info exists ::env(SIGNOFF_ROLE)]} { set role $::env(SIGNOFF_ROLE) }
if {![info exists grade_corner($role)]} { error "azc_engine.sdc: unknown corner role $role" }

# CLOCK
set period [expr {$mode eq "shift" ? 40.0 : 10.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }

# TEST MODE
if {$mode eq "func"} {
    # Functional mode: the scan flops capture through their D input.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: the clock gates follow their enables.
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode: every clock gate is held open, and scan_en is timed against its port budget.
    set_case_analysis 1 [get_ports test_mode]
}

# DRIVE, LOAD AND TRANSITION
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition $grade_max_transition_data [current_design]
set_max_transition -clock_path $grade_max_transition_clock [all_clocks]

# AGING GRADE
set_timing_derate -late -cell_delay $grade_derate($role,cell_late)
set_timing_derate -early -cell_delay $grade_derate($role,cell_early)
set_timing_derate -late -net_delay $grade_derate($role,net_late)
set_timing_derate -early -net_delay $grade_derate($role,net_early)

# PORT BUDGETS
# Every port is registered on both sides of the engine edge. The engine keeps 3.5 ns of each cycle
# and the top has the rest, so each port carries period - 3.5 ns: 10.0 - 3.5 = 6.5 ns in func,
# 40.0 - 3.5 = 36.5 ns in shift, counted from the mean arrival of clk at the engine's registers.
set engine_share 3.5
set budget [expr {$period - $engine_share}]
set outside [at_mean_arrival clk]

# Window write
set window [get_ports {win_write win_slot[*] win_bin[*] win_data[*]}]
set_input_delay {*}$outside -max $budget $window
set_input_delay {*}$outside -min 0.0 $window

# Tap-pair issue
set issue [get_ports {tap_issue tap_index[*] tap_pixel[*] tap_base[*] tap_page}]
set_input_delay {*}$outside -max $budget $issue
set_input_delay {*}$outside -min 0.0 $issue

# Trajectory table write
set table [get_ports {table_write table_addr[*] table_half table_data[*]}]
set_input_delay {*}$outside -max $budget $table
set_input_delay {*}$outside -min 0.0 $table

# Finished pixel
set pixel [get_ports {acc_valid acc_i[*] acc_q[*]}]
set_output_delay {*}$outside -max $budget $pixel
set_output_delay {*}$outside -min 0.0 $pixel

# Reset, released on clk by the top's synchronizer and timed for recovery and removal
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Test
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $budget $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
