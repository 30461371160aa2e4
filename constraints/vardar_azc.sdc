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
# In the flow the test ports keep the share of the period that shift gives them (10 of 40 ns). With
# 6 ns, scan_en's net across the die missed setup by 9 ns, and repair then put no hold delay on it,
# which left 488 scan_en hold misses in shift.
proc test_budget {} { expr {$::mode eq "flow" ? 2.5 : [budget 6.0]} }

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
set_input_delay {*}$core -max [test_budget] [concat $core_scan_in $test_controls]
set_input_delay {*}$core -min 0.0 [concat $core_scan_in $test_controls]
set_input_delay {*}$bus -max [test_budget] -add_delay $test_controls
set_input_delay {*}$bus -min 0.0 -add_delay $test_controls
set_input_delay {*}$bus -max [test_budget] [get_ports {scan_in[10]}]
set_input_delay {*}$bus -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$core -max [test_budget] $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_output_delay {*}$bus -max [test_budget] [get_ports {scan_out[10]}]
set_output_delay {*}$bus -min 0.0 [get_ports {scan_out[10]}]
if {$mode eq "flow"} {
    # scan_en and test_mode carry an input delay against each clock. At the functional periods a
    # delay against hclk that is captured on clk leaves 1 ps, so the flow times each against its
    # own clock only. Sign-off shift mode, where both clocks run at 40 ns, times all four.
    set_false_path -from [get_clocks hclk] -through $test_controls -to [get_clocks clk]
    set_false_path -from [get_clocks clk] -through $test_controls -to [get_clocks hclk]
}

# CORE RESET
# rst_n is asynchronous and reaches only the clear pins of the core reset synchronizer (every clk
# flop in shift, where test_mode bypasses it), so its wire gets a bound instead of a budget.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
# rst_n: the synchronizer tolerates any arrival, so hold is not checked.
set_false_path -hold -from [get_ports rst_n]

# CLOCK CROSSINGS
# clk and hclk are asynchronous. Each path between them runs from a register of one clock to a
# register of the other, named here by the clock pins that launch it and the D pins that capture
# it. Synthesis names a flop after its register with a $ suffix, and scan keeps the names.
# The core's data capture register takes the name of the table_data port that it drives.

# hclk to clk: request level
set request_level [get_pins {u_ahb_slave.request_level$*/CLK}]
set request_sync [get_pins {u_core_regs.u_request_sync.first_stage$*/D}]
# Request level: the core synchronizer resolves any arrival, so only the wire is bounded.
set_max_delay 10.0 -ignore_clock_latency -from $request_level -to $request_sync
# Request level: a synchronizer input, so hold is not checked.
set_false_path -hold -from $request_level -to $request_sync

# hclk to clk: request payload
set request_payload [get_pins {u_ahb_slave.request_word[*/CLK u_ahb_slave.request_write$*/CLK
    u_ahb_slave.request_data[*/CLK}]
set request_capture [get_pins {u_core_regs.word[*/D u_core_regs.write$*/D u_core_regs.table_data[*/D}]
# Request payload: held on hclk from the rise of the request until it falls, and captured on clk
# only through the gate that the synchronized request opens, so only the wire is bounded.
set_max_delay 10.0 -ignore_clock_latency -from $request_payload -to $request_capture
# Request payload: stable whenever the core captures it, so hold is not checked.
set_false_path -hold -from $request_payload -to $request_capture

# clk to hclk: acknowledge level
set acknowledge_level [get_pins {u_core_regs.acknowledge_level$*/CLK}]
set acknowledge_sync [get_pins {u_ahb_slave.u_acknowledge_sync.first_stage$*/D}]
# Acknowledge level: the slave synchronizer resolves any arrival, so only the wire is bounded.
set_max_delay 10.0 -ignore_clock_latency -from $acknowledge_level -to $acknowledge_sync
# Acknowledge level: a synchronizer input, so hold is not checked.
set_false_path -hold -from $acknowledge_level -to $acknowledge_sync

# clk to hclk: response payload
set response_payload [get_pins {u_core_regs.response_data[*/CLK u_core_regs.response_error$*/CLK}]
set response_capture [get_pins {u_ahb_slave.hrdata[*/D u_ahb_slave.state[*/D}]
# Response payload: held on clk while the acknowledge is high, and taken on hclk only under the
# synchronized acknowledge, so only the wire is bounded.
set_max_delay 10.0 -ignore_clock_latency -from $response_payload -to $response_capture
# Response payload: stable whenever the slave takes it, so hold is not checked.
set_false_path -hold -from $response_payload -to $response_capture

# clk to hclk: core-ready flag
set core_ready [get_pins {u_core_regs.core_ready$*/CLK}]
set core_ready_sync [get_pins {u_ahb_slave.u_core_ready_sync.first_stage$*/D}]
# Core-ready flag: the slave synchronizer resolves any arrival, so only the wire is bounded.
set_max_delay 10.0 -ignore_clock_latency -from $core_ready -to $core_ready_sync
# Core-ready flag: a synchronizer input, so hold is not checked.
set_false_path -hold -from $core_ready -to $core_ready_sync

# clk to hclk: interrupt
set core_irq [get_pins {u_core_regs.core_irq$*/CLK}]
set irq_sync [get_pins {u_ahb_slave.u_irq_sync.first_stage$*/D}]
# Interrupt: the slave synchronizer resolves any arrival before irq, so only the wire is bounded.
set_max_delay 10.0 -ignore_clock_latency -from $core_irq -to $irq_sync
# Interrupt: a synchronizer input, so hold is not checked.
set_false_path -hold -from $core_irq -to $irq_sync
