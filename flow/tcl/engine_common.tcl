set engine_build build/azc_engine
set engine_reports $engine_build/reports
file mkdir $engine_reports

# Read the stage's start database with the slow and fast views and the engine SDC.
proc engine_open {database} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach library $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $library
        }
    }
    read_db $database
    set_dont_use $::env(DONT_USE_CELLS)
    engine_read_constraints
    source $::env(PLATFORM_DIR)/setRC.tcl
    engine_signoff_rc
}

# ESTIMATES AT SIGN-OFF'S RC
# Sign-off extracts with the nominal rules and times the slow corner at 1.12 times the
# capacitance and the fast corner at 0.88 times, with 20 ohms a cut on Via1 to Via4, 4 on TopVia1
# and 2.2 on TopVia2. The platform's estimates take the nominal capacitance and a tenth of those
# cut resistances, and the routed engine read up to 1.3 ns worse than its global-route
# estimate (run R8). Each corner's estimates therefore take sign-off's factor and cuts.
proc engine_signoff_rc {} {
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
proc engine_read_constraints {{sdc constraints/azc_engine.sdc}} {
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} { error "$sdc: $message" }
    set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
    if {[llength $warnings]} {
        error "$sdc gave [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
}

# Unconstrained endpoints, unclocked registers, missing port delays and loops stop the stage.
proc engine_check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose
    set log [string trim [utl::teeStringEnd]]
    if {$log ne ""} { error "check_setup is not clean" }
}

# Every macro is fixed inside the core, on the manufacturing grid, and overlaps no other macro.
proc engine_check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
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
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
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

# Every supply pin is on a supply net of its own kind, and each supply net passes the grid check
# (before placement with -floorplanning, which leaves the unplaced cells out).
proc engine_check_supplies {args} {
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
