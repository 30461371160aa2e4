set top_build build/vardar_azc
set top_reports $top_build/reports
file mkdir $top_reports

# Read a stage's start database with the slow and fast views, the engine's among them, and the top SDC.
proc top_open {database} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach library $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $library
        }
    }
    read_db $database
    set_dont_use $::env(DONT_USE_CELLS)
    top_read_constraints
    source $::env(PLATFORM_DIR)/setRC.tcl
    top_signoff_rc
}

# ESTIMATES AT SIGN-OFF'S RC
# Sign-off extracts with the nominal rules and times the slow corner at 1.12 times the
# capacitance and the fast corner at 0.88 times, with 20 ohms a cut on Via1 to Via4, 4 on TopVia1
# and 2.2 on TopVia2. The platform's estimates take the nominal capacitance and a tenth of those
# cut resistances, which the long wires of the row channel feel most. Each corner's estimates
# therefore take sign-off's factor and cuts.
proc top_signoff_rc {} {
    set factors [dict create slow 1.12 fast 0.88]
    set cuts [dict create Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2]
    set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
    set commands [read $stream]
    close $stream
    foreach corner $::env(CORNERS) {
        set factor [dict get $factors $corner]
        foreach {line layer resistance capacitance} [regexp -all -inline -line \
                {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $commands] {
            set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
        }
        foreach {line kind resistance capacitance} [regexp -all -inline -line \
                {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)$} $commands] {
            set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $factor}]
        }
        dict for {via ohms} $cuts {
            set_layer_rc -corner $corner -via $via -resistance [expr {$ohms / 1000.0}]
        }
    }
}

# Any warning while the SDC is read (a name that matches nothing, an empty list) stops the stage.
proc top_read_constraints {} {
    tee -quiet -variable log [list read_sdc $::env(SDC_FILE)]
    puts $log
    set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
    if {[llength $warnings]} {
        error "[file tail $::env(SDC_FILE)] gave [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
}

# Unconstrained endpoints, unclocked registers, outputs without a delay and loops stop the stage.
# Inputs without a delay are allowed, because rst_n is bounded by a max delay instead.
proc top_check_constraints {} {
    tee -quiet -variable log {check_setup -verbose -unconstrained_endpoints -no_output_delay -multiple_clock \
        -no_clock -loops -generated_clocks}
    set log [string trim $log]
    if {$log ne ""} {
        puts $log
        error "check_setup is not clean"
    }
}

# Cell count and slack of a stage. Without SIGNOFF_MODE the SDC times scan_en and test_mode at the
# core period, which only the flow does, so the summary gives the functional paths apart.
proc top_write_summary {file} {
    set cells 0
    set buffers 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        incr cells
        if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} { incr buffers }
    }
    set failing 0
    set functional_tns 0.0
    set functional_wns 0.0
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        if {[get_full_name [get_property $path startpoint]] in {scan_en test_mode}} continue
        set slack [get_property $path slack]
        incr failing
        set functional_tns [expr {$functional_tns + $slack}]
        set functional_wns [expr {min($functional_wns, $slack)}]
    }
    set summary [open $file w]
    puts $summary "cells $cells"
    puts $summary "buffers $buffers"
    puts $summary [format "setup_wns_slow_ns %.3f" [sta::worst_slack -max -corner slow]]
    puts $summary [format "setup_tns_slow_ns %.3f" [sta::total_negative_slack -max -corner slow]]
    puts $summary [format "setup_wns_slow_functional_ns %.3f" $functional_wns]
    puts $summary [format "setup_tns_slow_functional_ns %.3f" $functional_tns]
    puts $summary "setup_failing_functional_endpoints $failing"
    puts $summary [format "hold_wns_fast_ns %.3f" [sta::worst_slack -min -corner fast]]
    close $summary
}

# Die and core outlines as closed lists of points in microns.
proc outline_points {polygon} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set points {}
    set vector [$polygon getPoints]
    for {set i 0} {$i < [$vector size]} {incr i} {
        set point [$vector get $i]
        lappend points [list [expr {[$point getX] / double($dbu)}] [expr {[$point getY] / double($dbu)}]]
    }
    if {[lindex $points 0] ne [lindex $points end]} { lappend points [lindex $points 0] }
    return $points
}

# True when the rectangle lies inside the rectilinear outline: its corners and centre are inside,
# and no edge of the outline passes through its interior.
proc inside_outline {points xmin ymin xmax ymax} {
    foreach {x y} [list $xmin $ymin $xmax $ymin $xmax $ymax $xmin $ymax \
                       [expr {($xmin + $xmax) / 2}] [expr {($ymin + $ymax) / 2}]] {
        set x [expr {$x == $xmax ? $x - 1e-3 : $x + ($x == $xmin ? 1e-3 : 0)}]
        set y [expr {$y == $ymax ? $y - 1e-3 : $y + ($y == $ymin ? 1e-3 : 0)}]
        set crossings 0
        foreach first [lrange $points 0 end-1] second [lrange $points 1 end] {
            lassign $first x1 y1
            lassign $second x2 y2
            if {$x1 == $x2 && $x1 > $x && $y >= min($y1, $y2) && $y < max($y1, $y2)} { incr crossings }
        }
        if {$crossings % 2 == 0} { return 0 }
    }
    foreach first [lrange $points 0 end-1] second [lrange $points 1 end] {
        lassign $first x1 y1
        lassign $second x2 y2
        if {$x1 == $x2 && $x1 > $xmin && $x1 < $xmax && max($y1, $y2) > $ymin && min($y1, $y2) < $ymax} { return 0 }
        if {$y1 == $y2 && $y1 > $ymin && $y1 < $ymax && max($x1, $x2) > $xmin && min($x1, $x2) < $xmax} { return 0 }
    }
    return 1
}

# Every engine is fixed inside the core outline, on the manufacturing grid, and overlaps no other macro.
proc top_check_macros {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [outline_points [$block getCoreAreaPolygon]]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    if {![llength $macros]} { error "no macros in the design" }
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
        set edges [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
        if {![inside_outline $core {*}$edges]} { lappend faults "$name lies outside the core" }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
    }
    foreach first $macros {
        foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[$first getName] overlaps [$second getName]"
            }
        }
    }
    if {[llength $faults]} { error "illegal macro placement: [join $faults {; }]" }
    puts "macros: [llength $macros] placed legally"
}

# Every supply pin is on a supply net of its own kind, and each supply net passes the grid check.
proc top_check_supplies {args} {
    set block [ord::get_db_block]
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] supply pins are not connected, first: [lrange $faults 0 4]"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} { check_power_grid -net [$net getName] {*}$args }
    }
}
