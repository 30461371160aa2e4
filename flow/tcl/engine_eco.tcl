source [file join [file dirname [info script]] engine_common.tcl]
source [file join [file dirname [info script]] engine_reports.tcl]
source build/grade/grade.tcl

# ROUNDS
# Round 1 patches the routed database on sign-off's extraction of it. The nets that a round
# routes again have no wires while it repairs, and sign-off read them up to 0.41 ns worse than
# the round had (run R8). Each later round therefore repairs again on the extraction of the
# round before, until one leaves nothing to repair. Only round 1 rebuilds the reset tree, keeps
# out the table's corner and strengthens the macro pin drivers.
set round $::env(ENGINE_ECO_ROUND)
set stage eco_round$round
set round_build $engine_build/eco_rounds/$round
file mkdir $round_build
engine_open $::env(ENGINE_ECO_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
engine_read_constraints

# PARASITICS
# Sign-off's extraction of the routed database, or the last round's own, one file a corner. Nets
# that the ECO changes lose theirs.
set parasitics $::env(ENGINE_ECO_PARASITICS)
foreach corner {slow fast} {
    read_spef -corner $corner $parasitics/$grade_corner($corner).spef
}
engine_stage_report ${stage}_start

# Sign-off scales the extracted capacitance of each corner by the unit of its SPEF. The ECO's own
# extraction takes the same units.
proc spef_cap_unit {file} {
    set stream [open $file]
    set header [read $stream 2000]
    close $stream
    if {![regexp -line {^\*C_UNIT\s+(\S+)\s+PF\s*$} $header -> unit]} { error "$file: no C_UNIT in PF" }
    return $unit
}
foreach corner {slow fast} {
    set cap_unit($corner) [spef_cap_unit $parasitics/$grade_corner($corner).spef]
}

# ROUTING LAYERS
# As in the route stage
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The repairs' incremental global routes may leave a local overflow, as round 2 of run R15 did
# beside the macro edge diodes (GRT-0232 in its hold repair), instead of stopping the round. The
# overflow that the ECO's last incremental route leaves is reported, and the detailed router
# must clear it: its markers count as the round's DRC.
remove_fillers
global_route -start_incremental -allow_congestion

# Every placed cell and the pins of every net as routed, to find what the ECO changes
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
}
set cells_before [dict create]
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [cell_state $inst] }
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_pins $net]
}

proc macro_pin_driver {pin} {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
    if {$driver eq ""} { return NULL }
    sta::sta_to_db_inst [get_cells -of_objects $driver]
}
set strong [[ord::get_db] findMaster sg13g2_buf_8]
set displaced {}

if {$round == 1} {

# RESET TREE
# repair_design had buffered rst_n at placement in a chain of sg13g2_buf_1, behind a hold delay
# cell, and the accumulator registers missed recovery by 0.2 ns at sign-off. Removal had 1.2 ns to
# spare, so the tree is built again without the delay: a port buffer, then groups of at most 8
# sinks by height, each with a buffer at its centre, as for scan_en.
set reset [[$block findBTerm rst_n] getNet]
set sinks {}
set tree {}
set nets [list $reset]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            lappend tree $inst
            lappend nets [[$inst findITerm X] getNet]
        } else {
            lappend sinks $iterm
        }
    }
}
foreach iterm $sinks { $iterm disconnect }
foreach inst $tree {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "reset: removed [llength $tree] buffers above [llength $sinks] sinks"

proc centre_of {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $iterms]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $iterms]}]
    }
    return [list [expr {int($x)}] [expr {int($y)}]]
}
proc by_height {iterms} {
    set keyed [lmap iterm $iterms {list $iterm [lindex [centre_of [list $iterm]] 1]}]
    lmap item [lsort -integer -index 1 $keyed] {lindex $item 0}
}

set loads [by_height $sinks]
set level 0
while {[llength $loads] > 8} {
    set master [[ord::get_db] findMaster [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]]
    set inputs {}
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        set group [lrange $loads $first [expr {$first + 7}]]
        set name "reset_tree_${level}_[expr {$first / 8}]"
        set buffer [odb::dbInst_create $block $master ${name}_buffer]
        set net [odb::dbNet_create $block $name]
        [$buffer findITerm X] connect $net
        foreach iterm $group { $iterm connect $net }
        $buffer setLocation {*}[centre_of $group]
        $buffer setPlacementStatus PLACED
        lappend inputs [$buffer findITerm A]
    }
    set loads [by_height $inputs]
    incr level
}

# The port buffer stands beside the pin, inside the core.
set pin [[$block findBTerm rst_n] getBBox]
set core [$block getCoreArea]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] reset_port_buffer]
set port_net [odb::dbNet_create $block reset_port]
[$port_buffer findITerm A] connect $reset
[$port_buffer findITerm X] connect $port_net
foreach iterm $loads { $iterm connect $port_net }
$port_buffer setLocation [expr {[$core xMax] - 10 * $dbu}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
$port_buffer setPlacementStatus PLACED
puts "reset: tree of $level levels below the port buffer"

# NWELL KEEP-OUT
# The table's pin edge faces up, and its NWell reaches 0.23 um below that edge. Above the edge the
# half-density strip keeps the rows empty, but the first free site east of it put a flop's NWell
# 1.57 um above the table's, where NW.b1 wants 1.8 um of PWell. The first two sites of that row
# stay empty.
set table [[$block findInst u_table.u_macro] getBBox]
set keep_out [list [$table xMax] [$table yMax] [expr {[$table xMax] + int(1.3 * $dbu)}] [expr {[$table yMax] + 6 * $dbu}]]
odb::dbBlockage_create $block {*}$keep_out
set displaced {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} continue
    if {[$box xMin] < [lindex $keep_out 2] && [$box xMax] > [lindex $keep_out 0]
        && [$box yMin] < [lindex $keep_out 3] && [$box yMax] > [lindex $keep_out 1]} {
        lappend displaced [$inst getName]
    }
}
puts "nwell keep-out: [llength $displaced] cells to move: $displaced"

# BANK AND TABLE PIN DRIVERS
# The macros' inputs allow 0.6 ns. Buffers of the placement stage drive some of them over 200 um
# of congested Metal2 and Metal3, where sign-off read up to 0.91 ns. repair_design splits such a
# wire with sg13g2_buf_1 sized for no wire at all (the new net has no parasitics), which made a
# bank's B_WEN worse in a first try, so the drivers get sg13g2_buf_8 ahead of it.
# A pin that hangs straight on a flop or a logic gate gets a buffer of its own beside it.
set resized 0
set buffered 0
foreach pin [get_pins -of_objects [get_cells *u_macro] -filter "direction==input"] {
    if {[get_property $pin slew_max] < 0.5} continue
    set inst [macro_pin_driver $pin]
    if {$inst eq "NULL"} continue
    if {[regexp {^sg13g2_buf_[124]$} [[$inst getMaster] getName]]} {
        $inst swapMaster $strong
        incr resized
        continue
    }
    if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set macro_box [[$iterm getInst] getBBox]
    set outward [expr {[$box yMin] < ([$macro_box yMin] + [$macro_box yMax]) / 2 ? -4 : 4}]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + $outward}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] -load_pins [list $pin] \
        -location $location -buffer_name macro_pin_buffer -net_name macro_pin
    incr buffered
}
puts "macro pins: $resized drivers resized to sg13g2_buf_8, $buffered buffers beside the pins"
}

# REPAIR
# The new and changed nets have no parasitics (EST-0027), and the rest is timed on extracted
# wires. Sizing keeps to each cell's footprint, so that no cell moves and every net keeps its
# wires. Later rounds size alone: a buffer that round 1 inserts is timed without its wires, and
# sign-off read such nets up to 0.41 ns worse than round 1 had (run R8).
repair_design -match_cell_footprint

# repair_design's own buffers in front of a macro pin are sized for no wire at all, and one of
# them left a table input at 0.60 ns in sign-off, so they are made strong as well.
set resized 0
foreach pin [get_pins -of_objects [get_cells *u_macro] -filter "direction==input"] {
    set inst [macro_pin_driver $pin]
    if {$inst eq "NULL" || [dict exists $cells_before [$inst getName]]} continue
    if {![regexp {^sg13g2_buf_[124]$} [[$inst getMaster] getName]]} continue
    $inst swapMaster $strong
    incr resized
}
puts "macro pins: $resized new repair buffers resized to sg13g2_buf_8"

# MACRO OUTPUTS
# repair_design leaves a macro output over its capacitance limit as it is, and sizing its loads
# took the table's A_DOUT[21] to 66.4 fF against 64 fF (run R9). Such an output gets a
# sg13g2_buf_8 beside its pin, which then drives the net.
utl::teeStringBegin
report_check_types -max_capacitance -violators
set report [utl::teeStringEnd]
set over {}
foreach {line name} [regexp -all -inline -line {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $report] {
    lappend over $name
}
set buffered 0
foreach pin [get_pins -of_objects [get_cells *u_macro] -filter "direction==output"] {
    if {[get_full_name $pin] ni $over} continue
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set macro_box [[$iterm getInst] getBBox]
    set outward [expr {[$box yMin] < ([$macro_box yMin] + [$macro_box yMax]) / 2 ? -4 : 4}]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + $outward}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] -location $location \
        -buffer_name macro_output_buffer -net_name macro_output
    incr buffered
}
puts "macro outputs: $buffered buffers beside pins over their capacitance limit"

# SLEW LEFTOVERS
# Sizing within the footprint can leave a pin over its slew limit at the end of a long wire: run
# R11's rounds 2 and 3 left a bank's B_ADDR[7] at 0.66 ns behind a sg13g2_buf_8 over 500 um, and a
# flop's D at 0.83 ns behind a sg13g2_buf_2 over 400 um. From round 2 on, where the round before
# has extracted every net, such a net's driver becomes sg13g2_buf_8 when it is a weaker buffer. Behind
# a stronger buffer, a macro input gets a sg13g2_buf_8 of its own beside it, whose input allows
# 0.8 ns, and a cell's input one halfway along the wire. Any other driver gets a sg13g2_buf_8 beside
# it, which then drives the net. The next round judges them on their wires.
if {$round > 1} {
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set report [utl::teeStringEnd]
    set names {}
    foreach {line name} [regexp -all -inline -line {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $report] {
        if {$name ni $names} { lappend names $name }
    }
    set strengthened 0
    set pin_buffers 0
    set driver_buffers 0
    set wire_buffers 0
    set done_nets {}
    foreach name $names {
        set pin [get_pins $name]
        set net [get_nets -of_objects $pin]
        set net_name [get_full_name $net]
        if {$net_name in $done_nets} continue
        set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
        if {$driver eq ""} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_buf_[124]$} $master]} {
            $inst swapMaster $strong
            incr strengthened
            lappend done_nets $net_name
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set load_pin [expr {[get_property $pin direction] eq "input"}]
        if {$load_pin && [regexp {^sg13g2_buf_(8|16)$} $master] && ![[[$iterm getInst] getMaster] isBlock]} {
            set box [$iterm getBBox]
            set driver_box [$inst getBBox]
            set location [list [expr {([$box xMin] + [$box xMax] + [$driver_box xMin] + [$driver_box xMax]) / 4.0 / $dbu}] \
                [expr {([$box yMin] + [$box yMax] + [$driver_box yMin] + [$driver_box yMax]) / 4.0 / $dbu}]]
            insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins [list $pin] \
                -location $location -buffer_name slew_wire_buffer -net_name slew_wire
            incr wire_buffers
            continue
        }
        if {$load_pin && [[[$iterm getInst] getMaster] isBlock]} {
            set box [$iterm getBBox]
            set macro_box [[$iterm getInst] getBBox]
            set outward [expr {[$box yMin] < ([$macro_box yMin] + [$macro_box yMax]) / 2 ? -4 : 4}]
            set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + $outward}]]
            insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins [list $pin] \
                -location $location -buffer_name slew_pin_buffer -net_name slew_pin
            incr pin_buffers
            continue
        }
        set box [$inst getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location $location \
            -buffer_name slew_driver_buffer -net_name slew_driver
        incr driver_buffers
        lappend done_nets $net_name
    }
    puts "slew leftovers: [llength $names] pins over, $strengthened drivers made sg13g2_buf_8,\
        $pin_buffers buffers beside macro pins, $wire_buffers halfway along wires, $driver_buffers beside other drivers"
}

if {$round == 1 && [sta::worst_slack -max -scene slow] < 0} {
    repair_timing -setup -repair_tns 100 -match_cell_footprint
}
if {$round > 1 && [sta::worst_slack -max -scene slow] < 0.1} {
    repair_timing -setup -repair_tns 100 -setup_margin 0.1 -match_cell_footprint -skip_buffering -skip_gate_cloning \
        -skip_buffer_removal -skip_pin_swap
}
repair_timing -hold -hold_margin 0.05 -match_cell_footprint

# HOLD LEFTOVERS
# A delay cell in front of each endpoint that repair_timing left, where setup has room for it.
# The names are taken first: a timing query frees the path objects.
set mended 0
foreach corner {fast slow} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.02] {
        lappend ends [get_full_name [get_property $path endpoint]]
    }
    foreach name $ends {
        set pin [get_pins $name]
        if {[get_property $pin slack_min] >= 0.02 || [get_property $pin slack_max] < 1.5} continue
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $pin] -load_pins [list $pin] \
            -buffer_name eco_hold -net_name eco_hold
        incr mended
    }
}
puts "hold: $mended delay cells at leftover endpoints"

# LEGALIZE
# Cells that the ECO did not touch are LOCKED, so only new, resized and displaced cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} continue
    if {$name in $displaced || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# CHANGED WIRES
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[dict get $cells_before [$inst getName]] ne [cell_state $inst]} {
                set touched 1
                break
            }
        }
    }
    # Clock nets are routed again whole. The router otherwise rips up parts of untouched trunks
    # around the patch and leaves them open without a marker.
    if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} { set touched 1 }
    if {!$touched} {
        foreach iterm [$net getITerms] {
            if {[$iterm isClocked]} {
                set touched 1
                break
            }
        }
    }
    if {$touched} {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr changed
    }
}
puts "eco: $changed nets to route again"

utl::teeStringBegin
global_route -end_incremental -congestion_report_file $engine_reports/${stage}_congestion.rpt -verbose
set log [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
    error "no congestion table in the global router's log"
}
puts "eco: global route overflow $overflow after the repairs"

# FILL
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $engine_reports/${stage}_drc.rpt -verbose 1

# Antenna rounds as in the route stage
for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $engine_reports/${stage}_drc.rpt -verbose 1
}
set drc 0
if {[file exists $engine_reports/${stage}_drc.rpt]} {
    set markers [open $engine_reports/${stage}_drc.rpt]
    set drc [regexp -all -line {^\s*violation type:} [read $markers]]
    close $markers
}
check_antennas -report_file $engine_reports/${stage}_antenna.rpt
global_connect
engine_check_supplies

# OUTPUTS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $round_build/eco_partial.odb
write_def $round_build/eco.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $round_build/eco.v

# TIMING FROM EXTRACTED WIRES
# One file a corner with sign-off's capacitance unit, which the next round reads.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $round_build/eco.spef
set stream [open $round_build/eco.spef]
set extracted [read $stream]
close $stream
foreach corner {slow fast} {
    set file $round_build/$grade_corner($corner).spef
    if {[regsub -line {^\*C_UNIT 1 PF$} $extracted "*C_UNIT $cap_unit($corner) PF" scaled] != 1} {
        error "eco.spef: no C_UNIT of 1 PF"
    }
    set stream [open $file w]
    puts -nonewline $stream $scaled
    close $stream
    read_spef -corner $corner $file
}
engine_stage_report $stage drc $drc

# A round that leaves no setup, hold, slew or capacitance miss ends the ECO.
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set electrical [regexp {VIOLATED} [utl::teeStringEnd]]
set clean [expr {[sta::worst_slack -max -scene slow] >= 0 && [sta::worst_slack -min -scene fast] >= 0
                 && [sta::worst_slack -min -scene slow] >= 0 && !$electrical}]
set stream [open $round_build/verdict w]
puts $stream [expr {$clean ? "clean" : "open"}]
close $stream

file rename -force $round_build/eco_partial.odb $round_build/eco.odb
