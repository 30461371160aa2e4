set step $::env(HANDOFF_STEP)
set facts [open $::env(HANDOFF_FACTS) w]

proc microns {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}
}

# DATABASE AND ABSTRACT
# The LEF is read into the session of the database it came from, as a library of its own.
if {$step eq "lef"} {
    read_db $::env(HANDOFF_DATABASE)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set vector [[$block getDieAreaPolygon] getPoints]
    set outline {}
    for {set i 0} {$i < [$vector size]} {incr i} {
        set point [$vector get $i]
        lappend outline [expr {[$point getX] / double($dbu)}] [expr {[$point getY] / double($dbu)}]
    }
    puts $facts "database outline $outline"
    foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                puts $facts "database pin [$term getName] [[$box getTechLayer] getName] [microns $box]"
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            puts $facts "database block [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [microns [$inst getBBox]]"
        }
    }

    read_lef -library $::env(HANDOFF_LEF)
    set master [[ord::get_db] findMaster $::env(HANDOFF_CELL)]
    if {$master eq "NULL"} { error "the LEF has no macro $::env(HANDOFF_CELL)" }
    puts $facts "lef size [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]"
    foreach term [$master getMTerms] {
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                puts $facts "lef pin [$term getName] [[$box getTechLayer] getName] [microns $box]"
            }
        }
    }
    foreach box [$master getObstructions] {
        puts $facts "lef obstruction [[$box getTechLayer] getName] [microns $box]"
    }
    puts $facts "done"
    close $facts
    exit
}

# SIGN-OFF TIMING
# The routed top at one corner as sign-off times it, with the named ports' budgets set to zero
# against their clock at its source and no clock uncertainty, so that what remains is the arc.
proc zero_budgets {} {
    set_clock_uncertainty 0 [all_clocks]
    foreach {kind port clock} $::env(HANDOFF_ARCS) {
        if {$kind in {setup hold}} {
            set_input_delay 0 -clock $clock [get_ports $port]
        } else {
            set_output_delay 0 -clock $clock [get_ports $port]
        }
    }
}

proc write_slacks {} {
    foreach {kind port clock} $::env(HANDOFF_ARCS) {
        set side [expr {$kind in {setup hold} ? "-from" : "-to"}]
        set delay [expr {$kind eq "hold" ? "min" : "max"}]
        set paths [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 1]
        if {![llength $paths]} { error "no path $side $port" }
        puts $::facts "$::step $kind $port $clock [get_property [lindex $paths 0] slack]"
    }
}

foreach liberty $::env(HANDOFF_LIBERTY) {
    read_liberty $liberty
}

if {$step eq "reference"} {
    read_db $::env(HANDOFF_DATABASE)
    read_spef $::env(HANDOFF_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    zero_budgets
    write_slacks
    puts $facts "done"
    close $facts
    exit
}

# TIMING VIEW
# A one-instance netlist of the view's cell over the technology and the abstract, with the top SDC's
# clocks, drivers and loads at its ports and no derate, because the view carries the derate in its arcs.
foreach lef $::env(HANDOFF_LEF) {
    read_lef $lef
}
set cell [get_lib_cells */$::env(HANDOFF_CELL)]
set ports {}
set connections {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    set name [get_name $port]
    if {[$port is_bus]} {
        set members [$port member_iterator]
        set bits {}
        while {[$members has_next]} { lappend bits [get_name [$members next]] }
        $members finish
        regexp {\[(\d+)\]$} [lindex $bits 0] -> first
        regexp {\[(\d+)\]$} [lindex $bits end] -> last
        lappend ports "[get_property $port direction] \[$first:$last\] $name"
    } else {
        lappend ports "[get_property $port direction] $name"
    }
    lappend connections ".$name\($name\)"
}
$iterator finish

set wrapper [file join [file dirname $::env(HANDOFF_FACTS)] wrapper.v]
set netlist [open $wrapper w]
puts $netlist "module chip ([join [lmap port $ports {lindex $port end}] {, }]);"
foreach port $ports { puts $netlist "  $port;" }
puts $netlist "  $::env(HANDOFF_CELL) u_block ([join $connections {, }]);"
puts $netlist "endmodule"
close $netlist
read_verilog $wrapper
link_design chip

foreach {clock period} $::env(HANDOFF_CLOCKS) {
    create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
zero_budgets
write_slacks
puts $facts "done"
close $facts
