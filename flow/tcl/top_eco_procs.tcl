# Procedures of the top's ECO stages: slew repair by driver strength, and legalization of the
# changed cells only. Each stage sets ::block and ::dbu, and reads the grade first.

# A cell's master, origin and orientation
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]
}

# SLEW AND CAPACITANCE
# repair_design splits a long net with buffers along its wire, but the top's long nets cross the
# plain row channel or run over the engines, where no row lies: in a first try its 32 new buffers
# were legalized 270 to 1,300 um from their places. Each net over a share of its slew limit gets a
# stronger driver instead: a buffer or an inverter becomes the 16-drive one of its kind in place,
# and any other driver gets a sg13g2_buf_16 beside it. A net that an input port drives has no
# driver on the die and is only listed.
# Data pins only: the clock nets keep their tree. An output port's net has the port's name.
proc slew_limit_pins {share} {
    set limit [expr {$share * $::grade_max_transition_data}]
    set over {}
    foreach pin [get_pins -of_objects [get_cells *] -filter "direction==input"] {
        if {[get_property $pin slew_max] <= $limit} continue
        set net [get_nets -of_objects $pin]
        if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
        lappend over $net
    }
    foreach port [get_ports -filter "direction==output"] {
        if {[get_property $port slew_max] <= $limit} continue
        set net [get_nets -quiet [get_full_name $port]]
        if {$net ne ""} { lappend over $net }
    }
    return $over
}
set strengthened 0
set beside 0
set port_driven {}
# One pass over the given nets
proc strengthen_drivers {nets} {
    set done {}
    foreach net $nets {
        set net_name [get_full_name $net]
        if {$net_name in $done} continue
        lappend done $net_name
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {$driver eq ""} {
            if {$net_name ni $::port_driven} { lappend ::port_driven $net_name }
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind drive]} {
            if {$drive < 16} {
                $inst swapMaster [[ord::get_db] findMaster sg13g2_${kind}_16]
                incr ::strengthened
            }
            continue
        }
        if {[[$inst getMaster] isBlock]} continue
        set loads [get_pins -of_objects $net -filter "direction==input"]
        if {[llength [[sta::sta_to_db_net $net] getBTerms]]} continue
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_16 -net $net_name -load_pins $loads \
            -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
            -buffer_name slew_driver -net_name slew_net
        incr ::beside
    }
}

# LEGALIZE
# Cells more than 30 um from every new or changed cell are LOCKED, so that legalization shifts only
# the neighbours of what the ECO added. With every untouched cell locked, the first try moved the new
# delay cells 80 to 175 um, since the spine's rows had no gap of their width. Changes count against
# a snapshot of every cell's master, origin and orientation.
proc cell_snapshot {} {
    set cells [dict create]
    foreach inst [$::block getInsts] { dict set cells [$inst getName] [cell_state $inst] }
    return $cells
}
proc legalize_changes {before} {
    set changed_boxes {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
        set box [$inst getBBox]
        lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set reach [expr {30 * $::dbu}]
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} continue
        set box [$inst getBBox]
        set near 0
        foreach changed $changed_boxes {
            lassign $changed x0 y0 x1 y1
            if {[$box xMax] > $x0 - $reach && [$box xMin] < $x1 + $reach && [$box yMax] > $y0 - $reach && [$box yMin] < $y1 + $reach} {
                set near 1
                break
            }
        }
        if {$near} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    puts "legalization: [llength $changed_boxes] new or changed cells, [llength $locked] cells locked"
    set wanted [dict create]
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { dict set wanted [$inst getName] [$inst getLocation] }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    # Far moves are listed.
    set far 0
    dict for {name location} $wanted {
        lassign $location x0 y0
        lassign [[$::block findInst $name] getLocation] x1 y1
        set moved [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($::dbu)}]
        if {$moved > 20} {
            puts [format "legalization: %s moved %.1f um" $name $moved]
            incr far
        }
    }
    puts "legalization: $far cells moved more than 20 um"
}

# ROUTE GUIDES
# A net whose pins stay exactly as routed keeps the route stage's guides, and with them its layers.
# Guides are written back in their original order.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] {*}[cell_state $inst]]
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    set rule [$net getNonDefaultRule]
    lappend pins [list rule [expr {$rule eq "NULL" ? "" : [$rule getName]}]]
    return [lsort $pins]
}
proc guide_snapshot {} {
    set nets [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set via [$guide getViaLayer]
            lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] \
                [$guide isJumper]]
        }
        dict set nets [$net getName] [list [net_signature $net] $guides]
    }
    return $nets
}
proc restore_guides {snapshot} {
    set tech [[ord::get_db] getTech]
    set box [odb::Rect]
    set kept 0
    set rerouted 0
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $snapshot $name]} {
            incr rerouted
            continue
        }
        lassign [dict get $snapshot $name] signature guides
        if {![llength $guides] || $signature ne [net_signature $net]} {
            incr rerouted
            continue
        }
        $net clearGuides
        foreach guide [lreverse $guides] {
            lassign $guide layer via x0 y0 x1 y1 congested term jumper
            set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
            $box init $x0 $y0 $x1 $y1
            set new [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer $box $congested]
            $new setIsConnectedToTerm $term
            $new setIsJumper $jumper
        }
        incr kept
    }
    puts "guides: $kept nets keep the route stage's guides, $rerouted take the ECO's global routes"
}

# ANTENNA ROUNDS ON DETAILED ROUTES
# Routed wires can break the antenna rule where the global estimate did not. The repair takes the
# detailed wires of the nets that break it off and routes them again on the global router's
# incremental route, and the detailed router then routes them in the same process, which keeps
# every other wire as it was. On the ECO's routes that incremental route stopped with GRT-0183
# (heap underflow in 3D maze routing) on a net under the long-wire rule, after turning the trunk
# rule off on a clock net (GRT-0273). So the nets that break the rule are routed globally without
# their rule, which goes back on before the detailed router routes them. One repair iteration a
# round, as the repair allows on detailed routes; the fill comes out first to leave room for the
# diodes. Returns the number of rounds.
proc antenna_report_nets {report} {
    set stream [open $report]
    set text [read $stream]
    close $stream
    set nets {}
    foreach {line name} [regexp -all -inline -line {^Net: (\S+)} $text] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} { set net [$::block findNet [string map {\\ {}} $name]] }
        if {$net eq "NULL"} { error "antenna report $report: net $name is not in the database" }
        lappend nets $net
    }
    return $nets
}
proc antenna_rounds_on_routes {stage} {
    set report $::top_reports/${stage}_antenna_rounds.rpt
    for {set round 0} {$round < 3} {incr round} {
        set count [check_antennas -report_file $report]
        if {!$count} break
        set nets [antenna_report_nets $report]
        if {[llength $nets] != $count} {
            error "antenna round [expr {$round + 1}]: check_antennas gave $count nets, its report [llength $nets]"
        }
        set rules {}
        foreach net $nets {
            set rule [$net getNonDefaultRule]
            if {$rule eq "NULL"} continue
            lappend rules $net $rule
            $net setNonDefaultRule NULL
        }
        puts "$stage antenna round [expr {$round + 1}]: $count nets,\
            [expr {[llength $rules] / 2}] of them routed globally without their rule"
        remove_fillers
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
        foreach {net rule} $rules { $net setNonDefaultRule $rule }
        filler_placement {sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        detailed_route -output_drc $::top_reports/${stage}_drc.rpt -verbose 1
    }
    return $round
}
