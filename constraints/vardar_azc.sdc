source /opt/signoff/sdc.tcl
source build/grade/grade.tcl

# SIGNOFF_MODE picks func or shift. Without it (inside the flow) scan_en and test_mode stay free at the
# functional periods, so that repair sees shift paths as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {$mode ni {flow func shift}} { error "vardar_azc.sdc: unknown mode $mode" }

# The flow loads slow and fast together and takes the slow corner's derates for both.
set role slow
if {[info exists ::env(SIGNOFF_ROLE)]} { set role $::env(SIGNOFF_ROLE) }
if {![info exists grade_corner($role)]} { error "vardar_azc.sdc: unknown corner role $role" }

# CLOCKS
set core_period [expr {$mode eq "shift" ? 40.0 : 10.0}]
set bus_period [expr {$mode eq "shift" ? 40.0 : 13.333}]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -setup 0.4 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }

# TEST MODE
if {$mode eq "func"} {
    # Functional mode: the scan flops capture through their D input.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: the clock gates follow their enables and the reset synchronizers are in use.
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode: every clock gate is held open and the reset synchronizers are bypassed; scan_en is
    # timed against its port budget.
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
# Budgets count from the mean arrival of each clock at the top's registers. In shift every port
# carries 10 ns.
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]
proc budget {func_ns} { expr {$::mode eq "shift" ? 10.0 : $func_ns} }

# Range line in, north-facing notch edge
set line_in [get_ports {line_valid line_data[*] line_last}]
set_input_delay {*}$core -max [budget 3.5] $line_in
set_input_delay {*}$core -min 0.0 $line_in
set_output_delay {*}$core -max [budget 3.5] [get_ports line_ready]
set_output_delay {*}$core -min 0.0 [get_ports line_ready]

# Pixel out, west edge
set pixel_out [get_ports {pixel_valid pixel_data[*] pixel_last pixel_exponent[*]}]
set_output_delay {*}$core -max [budget 5.0] $pixel_out
set_output_delay {*}$core -min 0.0 $pixel_out
set_input_delay {*}$core -max [budget 5.0] [get_ports pixel_ready]
set_input_delay {*}$core -min 0.0 [get_ports pixel_ready]

# AHB-Lite, south edge; hresetn is released on hclk by the bus and timed for recovery and removal
set bus_in [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set bus_out [get_ports {hreadyout hresp hrdata[*] irq}]
set_input_delay {*}$bus -max [budget 6.0] $bus_in
set_input_delay {*}$bus -min 0.0 $bus_in
set_output_delay {*}$bus -max [budget 6.0] $bus_out
set_output_delay {*}$bus -min 0.0 $bus_out

# Test, south edge: chains 0 to 9 are on clk and chain 10 on hclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max [budget 6.0] [concat $core_scan_in $test_controls]
set_input_delay {*}$core -min 0.0 [concat $core_scan_in $test_controls]
set_input_delay {*}$bus -max [budget 6.0] -add_delay $test_controls
set_input_delay {*}$bus -min 0.0 -add_delay $test_controls
set_input_delay {*}$bus -max [budget 6.0] [get_ports {scan_in[10]}]
set_input_delay {*}$bus -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$core -max [budget 6.0] $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_output_delay {*}$bus -max [budget 6.0] [get_ports {scan_out[10]}]
set_output_delay {*}$bus -min 0.0 [get_ports {scan_out[10]}]

# CORE RESET
# rst_n is asynchronous and reaches only the clear pins of the reset synchronizers (every flop in
# shift, where test_mode bypasses them), so its wire gets a bound instead of a budget.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
# rst_n: the synchronizers tolerate any arrival, so hold is not checked.
set_false_path -hold -from [get_ports rst_n]

# CLOCK CROSSINGS
# Each name below stands for the register that drives the crossing net of the same name in the
# top RTL. The names match nothing until the netlist names are filled in, so a run stops here.

# AHB request into clk: a level that a two-flop synchronizer takes, so only its wire is bounded.
set request [get_cells PLACEHOLDER_request_level]
set_max_delay 10.0 -ignore_clock_latency -from $request -to [get_clocks clk]
# AHB request: a synchronizer input, so hold is not checked.
set_false_path -hold -from $request -to [get_clocks clk]

# Word address, direction and write data stay on hclk from the request until its acknowledge, and
# clk captures them only after the synchronized request, so they are bounded like the request.
set request_fields [get_cells {PLACEHOLDER_request_word PLACEHOLDER_request_write PLACEHOLDER_request_data}]
set_max_delay 10.0 -ignore_clock_latency -from $request_fields -to [get_clocks clk]
# Request fields: held stable while clk samples them, so hold is not checked.
set_false_path -hold -from $request_fields -to [get_clocks clk]

# Core acknowledge into hclk: a level that a two-flop synchronizer takes, so only its wire is bounded.
set acknowledge [get_cells PLACEHOLDER_acknowledge_level]
set_max_delay 10.0 -ignore_clock_latency -from $acknowledge -to [get_clocks hclk]
# Core acknowledge: a synchronizer input, so hold is not checked.
set_false_path -hold -from $acknowledge -to [get_clocks hclk]

# Read data and outcome stay on clk from the acknowledge until the next request, and hclk takes
# them only after the synchronized acknowledge.
set response [get_cells {PLACEHOLDER_response_data PLACEHOLDER_response_error}]
set_max_delay 10.0 -ignore_clock_latency -from $response -to [get_clocks hclk]
# Response fields: held stable while hclk samples them, so hold is not checked.
set_false_path -hold -from $response -to [get_clocks hclk]

# Core-ready flag into hclk: a level that a two-flop synchronizer takes, so only its wire is bounded.
set core_ready [get_cells PLACEHOLDER_core_ready]
set_max_delay 10.0 -ignore_clock_latency -from $core_ready -to [get_clocks hclk]
# Core-ready flag: a synchronizer input, so hold is not checked.
set_false_path -hold -from $core_ready -to [get_clocks hclk]

# Interrupt from the core into hclk: a level that a two-flop synchronizer takes before irq.
set interrupt [get_cells PLACEHOLDER_core_irq]
set_max_delay 10.0 -ignore_clock_latency -from $interrupt -to [get_clocks hclk]
# Interrupt: a synchronizer input, so hold is not checked.
set_false_path -hold -from $interrupt -to [get_clocks hclk]
