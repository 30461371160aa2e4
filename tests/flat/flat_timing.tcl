set reports $::env(FLAT_REPORTS)
set instances $::env(FLAT_INSTANCES)
set figures [open $reports/session.txt w]

proc record {key value} {
    puts $::figures "$key $value"
    flush $::figures
}

proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }

proc inside_engine {name} {
    foreach instance $::instances {
        if {[string first $instance/ $name] == 0} { return 1 }
    }
    return 0
}

proc loads {pin} {
    set loads 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { incr loads }
    }
    $pins finish
    return $loads
}

# LIBERTY AND NETLISTS
foreach liberty $::env(FLAT_LIBERTY) { read_liberty $liberty }
# The engine's netlist is read last: a later module replaces an earlier one of the same name without
# a warning, and the top's netlist may hold a stub of the engine.
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_ENGINE_NETLIST)
link_design $::env(FLAT_TOP)

# ENGINE COPIES
# A copy that the link left as a black box has no cells under it.
foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {[llength $cell] != 1} { error "no instance $instance in $::env(FLAT_TOP)" }
    if {[get_property $cell ref_name] ne $::env(FLAT_ENGINE)} {
        error "$instance is a [get_property $cell ref_name], not a $::env(FLAT_ENGINE)"
    }
    set cells [llength [get_cells -quiet $instance/*]]
    if {!$cells} { error "$instance has no cells: $::env(FLAT_ENGINE) was not bound to its netlist" }
    record cells_$instance $cells
}
record leaf_instances [sta::network_leaf_instance_count]

# PARASITICS
# Each level's own extraction first, then the stitched nets that cross an engine port, which take the
# place of both levels' pieces of those nets.
proc read_parasitics {} {
    foreach instance $::instances { read_spef -path $instance $::env(FLAT_ENGINE_SPEF) }
    read_spef $::env(FLAT_TOP_SPEF)
    read_spef $::env(FLAT_BOUNDARY_SPEF)
}
read_parasitics

# An unannotated driver counts only where its net has a load. Outputs left open (clock tree dummy loads,
# the banks' B_DOUT) have no wire to extract. Every partially annotated driver counts.
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set section ""
set listed(unannotated) 0
set listed(partial) 0
set open_drivers 0
set loaded_drivers {}
set channel [open $reports/annotation.rpt]
while {[gets $channel line] >= 0} {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> listed(unannotated)]} {
        set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> listed(partial)]} {
        set section partial
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} { error "annotation.rpt: no pin $name" }
        if {[loads $pin]} { lappend loaded_drivers $name } else { incr open_drivers }
    } elseif {$section ne "partial" || ![regexp {^  ?\S+$} $line]} {
        error "annotation.rpt: unparsed line '$line'"
    }
}
close $channel
if {$section ne "partial" || $open_drivers + [llength $loaded_drivers] != $listed(unannotated)} {
    error "annotation.rpt: the driver counts do not match the lists"
}
record unannotated_drivers [llength $loaded_drivers]
record unannotated_open_drivers $open_drivers
record partially_annotated_drivers $listed(partial)
if {[llength $loaded_drivers]} { record unannotated_first [lindex $loaded_drivers 0] }

# CONSTRAINTS
# The top's sign-off times each engine by its Liberty view and leaves macros out of the mean clock
# arrival, so its port budgets count from the top's own registers. While the SDC is read, the helper's
# register list therefore leaves out every pin under an engine copy, the banks' clock pins included.
rename ::sta::all_registers ::sta::flat_all_registers
proc ::sta::all_registers {args} {
    set found [flat_all_registers {*}$args]
    if {"-clock_pins" ni $args} { return $found }
    lmap pin $found { if {[::inside_engine [get_full_name $pin]]} continue; set pin }
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
foreach clock [all_clocks] {
    if {[info commands ::mean_clock_arrival] ne ""} {
        set name [sta::get_name $clock]
        record top_mean_${name}_ns [format %.3f [mean_clock_arrival $name]]
    }
}
rename ::sta::all_registers {}
rename ::sta::flat_all_registers ::sta::all_registers

# Analysis settings of the sign-off's timing sessions
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
sta::worst_slack_cmd max

# REFERENCE PINS
# Every port budget must count from a top register, as in the top's sign-off.
write_sdc -no_timestamp -digits 6 $reports/effective.sdc
set channel [open $reports/effective.sdc]
set references {}
while {[gets $channel line] >= 0} {
    if {[regexp {^set_(?:in|out)put_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} \
            $line -> clock name]} {
        dict set references $clock $name 1
    }
}
close $channel
set inside_references 0
dict for {clock names} $references {
    foreach name [dict keys $names] {
        if {[inside_engine $name]} {
            incr inside_references
            record reference_inside_first $name
        }
        set arrival [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise 1]
        record budget_reference_${clock} $name
        if {[dict exists $arrival $clock]} {
            record budget_reference_${clock}_ns [ns [lindex [dict get $arrival $clock] 1]]
        }
    }
}
record reference_pins [llength [concat {*}[lmap {clock names} $references { dict keys $names }]]]
record reference_pins_inside_engines $inside_references

# HELD ENGINE PINS
# Each engine pin that the engine's sign-off holds in this mode must carry the same value here, at every
# leaf pin behind it, and a pin that the sign-off leaves free must not be constant.
set mismatches 0
foreach entry $::env(FLAT_HELD) {
    lassign [split $entry =] port expected
    foreach instance $instances {
        set pin [sta::find_pin $instance/$port]
        if {$pin eq "NULL"} { error "no pin $instance/$port" }
        set leaves 0
        set pins [$pin connected_pin_iterator]
        while {[$pins has_next]} {
            set other [$pins next]
            if {![$other is_leaf] || [string first $instance/ [get_full_name $other]] != 0} continue
            incr leaves
            set value [sta::pin_sim_logic_value $other]
            if {$value ni {0 1}} { set value X }
            if {$value ne $expected} {
                incr mismatches
                if {$mismatches == 1} { record held_first "[get_full_name $other] is $value behind $instance/$port, not $expected" }
            }
        }
        $pins finish
        if {!$leaves} { error "$instance/$port reaches no cell inside $instance" }
    }
}
record held_mismatches $mismatches

# FUNCTIONAL EXCEPTION
# In func the case analysis holds scan_en at 0, so no scan flop selects its SCD input, yet the kit's
# SCD setup and hold checks carry no condition and stay timed. Paths from the scan inputs are made
# false in func only, and only after every one of them is seen to end on an SCD pin whose SCE is 0.
if {$::env(FLAT_FALSE_FROM) ne ""} {
    set ports [get_ports $::env(FLAT_FALSE_FROM)]
    if {![llength $ports]} { error "no port matches $::env(FLAT_FALSE_FROM)" }
    set ends {}
    set unproven {}
    set excepted(max) none
    set excepted(min) none
    foreach {side check} {max setup min hold} {
        foreach end [find_timing_paths -from $ports -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
            set name [get_full_name [$end pin]]
            dict set ends $name 1
            if {$excepted($side) eq "none" || [$end slack] < $excepted($side)} {
                set excepted($side) [$end slack]
                set excepted($side,path) "[get_full_name [[[$end path] start_path] pin]] to $name"
            }
            set enable [expr {[regexp {^(.*)/SCD$} $name -> cell] ? [sta::find_pin $cell/SCE] : "NULL"}]
            if {($enable eq "NULL" || [sta::pin_sim_logic_value $enable] ne "0") && ![dict exists $unproven $name]} {
                if {![dict size $unproven]} { record false_path_unproven_first $name }
                dict set unproven $name 1
            }
        }
    }
    record false_path_endpoints [dict size $ends]
    record false_path_unproven [dict size $unproven]
    foreach {side check} {max setup min hold} {
        if {$excepted($side) eq "none"} continue
        record false_path_worst_${check}_ns [ns $excepted($side)]
        record false_path_worst_${check}_path $excepted($side,path)
    }
    if {![dict size $unproven] && [dict size $ends]} { set_false_path -from $ports }
}

# The timer keeps each net's reduced model from the first arrival that the SDC asked for, so a later
# set_load would not reach it. The parasitics are read again, as in the sign-off's sessions.
read_parasitics

# SLACK BY CHECK
# Each endpoint's worst path in each path group, sorted into setup, hold, recovery and removal by its
# check, with output delays under setup and hold. An endpoint that two groups capture counts once. The
# next search frees these path ends, so only their values are kept.
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set role [$end check_role]
        if {$role in {recovery removal}} {
            set check $role
        } else {
            set check [expr {$side eq "max" ? "setup" : "hold"}]
        }
        set key $check,[get_full_name [$end pin]]
        if {![info exists endpoint($key)] || [$end slack] < $endpoint($key)} { set endpoint($key) [$end slack] }
    }
}
foreach check {setup hold recovery removal} {
    set wns none
    set tns 0.0
    set failing 0
    set names [array names endpoint $check,*]
    foreach key $names {
        set slack $endpoint($key)
        if {$wns eq "none" || $slack < $wns} {
            set wns $slack
            set worst [string range $key [string length $check,] end]
        }
        if {$slack < 0} {
            incr failing
            set tns [expr {$tns + $slack}]
        }
    }
    record ${check}_endpoints [llength $names]
    if {$wns eq "none"} {
        record ${check}_wns_ns none
    } else {
        record ${check}_wns_ns [ns $wns]
        record ${check}_worst_endpoint $worst
    }
    record ${check}_tns_ns [ns $tns]
    record ${check}_failing_endpoints $failing
}

set options {-group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -digits 3}
report_checks -path_delay max {*}$options -fields {slew capacitance fanout} > $reports/setup.rpt
report_checks -path_delay min {*}$options > $reports/hold.rpt
report_check_types -recovery -removal -verbose -digits 3 > $reports/recovery_removal.rpt

# ACROSS THE ENGINE PORTS
set top_registers {}
set engine_registers {}
foreach register [all_registers -cells] {
    set name [get_full_name $register]
    set inside 0
    foreach instance $instances {
        if {[string first $instance/ $name] == 0} { set inside 1 }
    }
    if {$inside} { lappend engine_registers $register } else { lappend top_registers $register }
}
record top_registers [llength $top_registers]
record engine_registers [llength $engine_registers]
if {![llength $top_registers] || ![llength $engine_registers]} { error "no registers on one side of the engine ports" }

foreach {direction from to} [list into_engines $top_registers $engine_registers out_of_engines $engine_registers $top_registers] {
    foreach {side check} {max setup min hold} {
        set slack none
        foreach end [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            if {$slack eq "none" || [$end slack] < $slack} {
                set slack [$end slack]
                set path "[get_full_name [[[$end path] start_path] pin]] to [get_full_name [$end pin]] ([$end check_role])"
            }
        }
        if {$slack eq "none"} {
            record ${direction}_${check}_ns none
        } else {
            record ${direction}_${check}_ns [ns $slack]
            record ${direction}_${check}_path $path
        }
        report_checks -from $from -to $to -path_delay $side {*}$options -fields {slew capacitance fanout} \
            > $reports/${direction}_${check}.rpt
    }
}

# ELECTRICAL
report_check_types -max_slew -max_capacitance -violators -digits 3 > $reports/electrical.rpt
record max_slew_violations [sta::max_slew_violation_count]
record max_capacitance_violations [sta::max_capacitance_violation_count]

record done 1
close $figures
