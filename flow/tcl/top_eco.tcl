source [file join [file dirname [info script]] top_common.tcl]
source build/grade/grade.tcl
source [file join [file dirname [info script]] top_eco_procs.tcl]
source [file join [file dirname [info script]] top_long_wires.tcl]
top_open $top_build/route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
top_read_constraints

# SIGN-OFF PARASITICS
# Sign-off's extraction of the routed database, one file a corner. Nets that the ECO changes lose
# theirs and are timed as short wires.
set parasitics $::env(TOP_ECO_PARASITICS)
foreach corner {slow fast} {
    read_spef -corner $corner $parasitics/$grade_corner($corner).spef
}
top_write_summary $top_reports/eco_start_summary.txt

# FUNCTIONAL BUDGET OF THE SCAN INPUTS
# The flow gives the test ports 2.5 ns of input delay (see the SDC), and sign-off's functional
# mode gives every port 6 ns. The engines' views carry a setup arc at their scan inputs, so the
# functional mode times scan_in into each engine's first scan flop. Hold repair before the tree
# had padded those nets with up to four delay cells (3.0 ns at the slow corner), and run T4
# missed functional setup there by 0.527 ns. The ECO times the core's scan inputs at 6 ns.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                             scan_in[7] scan_in[8] scan_in[9]}]
set_input_delay {*}[at_mean_arrival clk] -max 6.0 $core_scan_in

# ROUTING LAYERS
# As in the route stage
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1

remove_fillers

# Every placed cell and every net's guides as routed, to find what the ECO changes
set cells_before [cell_snapshot]
set guides_before [guide_snapshot]

# SCAN INPUT DELAY CELLS
# On each scan input's path into an engine, delay cells become plain buffers, nearest the port
# first, while functional setup has less than 0.7 ns (the flat check's mean arrival counts the
# engines' registers too, and lies about 0.6 ns later) and hold at the fast corner keeps 0.25 ns.
# The cell keeps its place and its nets.
set plain [[ord::get_db] findMaster sg13g2_buf_2]
proc path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        if {$cell ne ""} { lappend cells [get_full_name $cell] }
    }
    return $cells
}
proc port_slack {port side corner} {
    set paths [find_timing_paths -from $port -path_delay $side -corner $corner -group_path_count 1]
    if {![llength $paths]} { return 1e9 }
    get_property [lindex $paths 0] slack
}
set swapped 0
foreach port $core_scan_in {
    set name [get_full_name $port]
    while 1 {
        set paths [find_timing_paths -from $port -path_delay max -corner slow -group_path_count 1]
        if {![llength $paths]} break
        set path [lindex $paths 0]
        set end [get_full_name [get_property $path endpoint]]
        if {![regexp {^u_engine\d/scan_in} $end] || [get_property $path slack] >= 0.7} break
        set delay_cells {}
        foreach cell [path_cells $path] {
            set inst [$block findInst $cell]
            if {$inst ne "NULL" && [regexp {^sg13g2_dlygate} [[$inst getMaster] getName]]} { lappend delay_cells $inst }
        }
        if {![llength $delay_cells]} break
        set inst [lindex $delay_cells 0]
        set master [$inst getMaster]
        $inst swapMaster $plain
        if {[port_slack $port min fast] < 0.25} {
            $inst swapMaster $master
            break
        }
        incr swapped
    }
    puts [format "scan input %s: setup %.3f ns, fast hold %.3f ns" $name [port_slack $port max slow] \
        [port_slack $port min fast]]
}
puts "scan inputs: $swapped delay cells made plain buffers"

# PORT REGISTER CLOCK
# The spine's ungated leaves reach the pixel merge's port registers at 1.741 ns, against a mean of
# 2.261 ns over the top's registers, and sign-off allows 0.5 ns (run T4). Each leaf buffer that
# clocks a port register more than 0.3 ns early gets a delay cell at its input, beside it, whose
# short net takes the trunk rule. Cell and net names differ, or the SPEF's nodes read ambiguously.
proc clock_pin_of {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "CLK"} { return $pin }
    }
    return ""
}
proc port_register_clock_pins {} {
    set cells {}
    foreach port [get_ports -filter "direction==input"] {
        if {[regexp {^(clk|rst_n|scan_|test_mode|h)} [get_full_name $port]]} continue
        foreach path [find_timing_paths -from $port -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1] {
            lappend cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
        }
    }
    foreach port [get_ports -filter "direction==output"] {
        if {[regexp {^(scan_out|h|irq)} [get_full_name $port]]} continue
        foreach path [find_timing_paths -to $port -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1000] {
            lappend cells [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
        }
    }
    set pins {}
    foreach name [lsort -unique $cells] {
        set cell [sta::find_instance $name]
        if {$cell eq "NULL" || $cell eq ""} continue
        set pin [clock_pin_of $cell]
        if {$pin ne ""} { lappend pins $pin }
    }
    return $pins
}
# Latency of each port register against the mean, in seconds, as sign-off measures them
proc port_register_offsets {pins} {
    lassign [::clock_arrival::measure clk] name latencies means
    set mean [dict get $means slow]
    set offsets {}
    foreach pin $pins {
        if {![dict exists $latencies $pin]} continue
        dict set offsets $pin [expr {[dict get $latencies $pin slow] - $mean}]
    }
    return $offsets
}
proc worst_offset {offsets} {
    set worst 0.0
    dict for {pin offset} $offsets { set worst [expr {max($worst, abs($offset))}] }
    return [expr {$worst * 1e9}]
}
set port_pins [port_register_clock_pins]
set offsets [port_register_offsets $port_pins]
puts [format "port registers: %d on clk, worst offset %.3f ns before the ECO" [dict size $offsets] [worst_offset $offsets]]
set leaves {}
dict for {pin offset} $offsets {
    if {$offset > -0.3e-9} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    lappend leaves [get_full_name [get_cells -of_objects $driver]]
}
set leaves [lsort -unique $leaves]
set trunk_rule [$block findNonDefaultRule clock_trunk]
set delayed 0
set new_trunk {}
foreach leaf $leaves {
    set inst [$block findInst $leaf]
    set input [$inst findITerm A]
    set box [$inst getBBox]
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [[$input getNet] getName] -load_pins [list [get_pins $leaf/A]] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name port_clock_delay -net_name port_clock
    set net [$input getNet]
    $net setSigType CLOCK
    $net setNonDefaultRule $trunk_rule
    lappend new_trunk [$net getName]
    incr delayed
}
set offsets [port_register_offsets $port_pins]
puts [format "port registers: %d leaf buffers delayed, worst offset %.3f ns" $delayed [worst_offset $offsets]]

# The clock tree stage delays the east third's tree by a chain of buffers ahead of its root until
# its registers' mean meets the spine's, on placement estimates. With the line count and handshake
# registers in the east third, that chain left them 0.533 ns late on sign-off's extraction, over
# the 0.5 ns port skew (run E18F). Buffers come off the chain's root end until the latest port
# register is within 0.3 ns of the mean, each taking its own measured delay off the east tree.
set late 0.0
dict for {pin offset} $offsets { set late [expr {max($late, $offset * 1e9)}] }
set chain {}
foreach inst [$block getInsts] {
    if {[string match east_clock_delay* [$inst getName]]} { lappend chain $inst }
}
set removed {}
set taken 0.0
if {$late > 0.3} {
    # Root end first: the chain runs from the clock port buffer to the east tree's root.
    set ordered {}
    foreach inst $chain {
        set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
        lappend ordered [list $inst $arrival]
    }
    foreach entry [lsort -real -decreasing -index 1 $ordered] {
        if {$taken >= $late - 0.3} break
        set name [[lindex $entry 0] getName]
        set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
        lappend removed $name
        set taken [expr {$taken + $delay}]
    }
}
if {[llength $removed]} {
    foreach name $removed {
        if {[$block findInst $name] eq "NULL"} { error "east clock chain: $name is not in the database" }
    }
    remove_buffers {*}$removed
}
set offsets [port_register_offsets $port_pins]
puts [format "port registers: %d of %d east clock delay buffers removed (%.3f ns), worst offset %.3f ns" \
    [llength $removed] [llength $chain] $taken [worst_offset $offsets]]

# SLEW AND CAPACITANCE
# Drivers are strengthened as top_eco_procs.tcl describes, on sign-off's extraction of the routed
# top, at 85% of the limit, in two rounds. A net whose pins stay put keeps its wires' layers (see
# WIRES), but the same guides still came back up to 0.13 ns slower at sign-off (E12B). A pass at
# 0.6 ns under a full reroute (E11, D1) left fewer slew pins, but its two and a half times as many
# changes missed func setup by 0.070 and 0.193 ns on the sequencer's paths.
for {set round 0} {$round < 2} {incr round} { strengthen_drivers [slew_limit_pins 0.85] }
puts "slew: $strengthened drivers made 16-drive, $beside buffers beside other drivers"
puts "slew: nets driven by an input port alone: $port_driven"

# SETUP AND HOLD
# Setup by sizing alone, for the same reason; hold buffers go beside their endpoints.
if {[sta::worst_slack -max -corner slow] < 0} {
    repair_timing -setup -repair_tns 100 -match_cell_footprint -skip_buffering -skip_gate_cloning
}
repair_timing -hold -hold_margin 0.05 -match_cell_footprint
set offsets [port_register_offsets $port_pins]
puts [format "port registers: worst offset %.3f ns after repair" [worst_offset $offsets]]

# LEGALIZE
legalize_changes $cells_before

# LONG WIRES
# A buffer put beside a long net's driver leaves the channel run on a new net, which takes the rule
# here (top_long_wires.tcl). Such a net has new pins, so it is routed on the ECO's global route.
lassign [long_wire_rule 1000] long_wires eco_long_wires

# WIRES
# Every net is routed again globally, and every net whose pins the ECO left alone then takes back
# the route stage's guides. Incremental global routing among the old routes took 81 minutes on C1,
# and 13 to 19 clock nets lost their trunk rule on the way through the spine (GRT-0273). A full
# reroute on the new routes alone (C3, D1) moved long nets to thinner layers (net3396 from 1,616 um
# on Metal5 to 1,547 um on Metal3), and slews that sign-off had read at 0.54 to 0.73 ns on the
# routed top came back at 0.87 to 0.94 ns.
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $net clearGuides
    incr changed
}
puts "eco: $changed nets to route again"

proc eco_global_route {} {
    utl::teeStringBegin
    global_route -allow_congestion -verbose -resistance_aware -critical_nets_percentage 30 \
        -congestion_report_file $::top_reports/eco_congestion.rpt
    set log [utl::teeStringEnd]
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log -> horizontal vertical overflow]} {
        error "no congestion table in the global router's log"
    }
    set dropped [regexp -all -line {GRT-0273} $log]
    if {$overflow > 0 || $dropped > 0} {
        write_db $::top_build/eco_failed.odb
        error "global route left an overflow of $overflow and turned the trunk rule off on $dropped nets"
    }
    return $overflow
}
set overflow [eco_global_route]

# Antennas on the global routes first, as in the route stage
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
restore_guides $guides_before

# FILL
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $top_reports/eco_drc.rpt -verbose 1

# Antenna rounds (top_eco_procs.tcl)
set antenna_rounds [antenna_rounds_on_routes eco]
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
puts $summary "antenna_rounds_on_routes $antenna_rounds"
puts $summary "scan_input_delay_cells_plain $swapped"
puts $summary "slew_drivers_16 $strengthened"
puts $summary "slew_buffers_beside $beside"
puts $summary "port_clock_delay_cells $delayed"
puts $summary "long_wire_nets $long_wires"
puts $summary [format "port_register_offset_ns %.3f" $offset]
close $summary

file rename -force $top_build/eco_partial.odb $top_build/eco.odb
