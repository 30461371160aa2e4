source [file join [file dirname [info script]] top_common.tcl]
source build/grade/grade.tcl
top_open $top_build/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ENGINE CLOCK PINS
# The engines' clock pins come off the clock net for the tree builder, which balanced them through
# 2 ns of delay buffers at the root of every top register, and are hung on the built tree below.
set engines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "azc_engine"} { lappend engines $inst }
}
foreach inst $engines { [$inst findITerm clk] disconnect }

# EAST THIRD AND BUS CLOCK
# The tree builder took one H-tree over the spine and the east third and put its branches on the
# engines and in the notch, 6.9 ns deep at the far registers. It builds the spine's tree alone, and
# the east third's clk sinks and every hclk sink get a tree of groups of at most 8 by location.
set engine_boxes [lmap inst $engines {$inst getBBox}]
set array_right [tcl::mathfunc::max {*}[lmap box $engine_boxes {$box xMax}]]
set east_sinks {}
foreach iterm [[$block findNet clk] getITerms] {
    if {![$iterm isInputSignal] || [lindex [[$iterm getInst] getLocation] 0] <= $array_right} continue
    lappend east_sinks $iterm
}
set bus_sinks [lmap iterm [[$block findNet hclk] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach iterm [concat $east_sinks $bus_sinks] { $iterm disconnect }

# Sinks in a serpentine over strips 60 um wide, so that each group of 8 is compact
proc serpentine {iterms} {
    set strips [dict create]
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        dict lappend strips [expr {$x / (60 * $::dbu)}] [list $iterm $y]
    }
    set ordered {}
    set direction -increasing
    foreach strip [lsort -integer [dict keys $strips]] {
        foreach entry [lsort -integer $direction -index 1 [dict get $strips $strip]] { lappend ordered [lindex $entry 0] }
        set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
    }
    return $ordered
}
proc centre_of {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        set x [expr {$x + $inst_x / double([llength $iterms])}]
        set y [expr {$y + $inst_y / double([llength $iterms])}]
    }
    list [expr {int($x)}] [expr {int($y)}]
}
set ::grouped 0
proc build_tree {root sinks name {root_loads 8}} {
    set loads [serpentine $sinks]
    set level 0
    while {[llength $loads] > $root_loads} {
        set master [[ord::get_db] findMaster [expr {$level == 0 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]]
        set inputs {}
        for {set first 0} {$first < [llength $loads]} {incr first 8} {
            set group [lrange $loads $first [expr {$first + 7}]]
            # A buffer never shares its net's name: SPEF nodes are written as net:index, which the
            # reader then took for a pin of the instance of that name.
            set buffer [odb::dbInst_create $::block $master ${name}_${level}_[expr {$first / 8}]_buffer]
            set net [odb::dbNet_create $::block ${name}_${level}_[expr {$first / 8}]]
            $net setSigType CLOCK
            [$buffer findITerm X] connect $net
            foreach iterm $group { $iterm connect $net }
            $buffer setLocation {*}[centre_of $group]
            $buffer setPlacementStatus PLACED
            lappend inputs [$buffer findITerm A]
            incr ::grouped
        }
        set loads [serpentine $inputs]
        incr level
    }
    foreach iterm $loads { $iterm connect $root }
    # Below each clock gate, its own tree
    foreach iterm $sinks {
        set inst [$iterm getInst]
        if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} continue
        set gated [[$inst findITerm GCLK] getNet]
        set gated_sinks [lmap load [$gated getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
        foreach load $gated_sinks { $load disconnect }
        # The gate drives one buffer of its tree. Its weak output drove up to 8 of them over the
        # tree's spread, and the request gate's first buffer saw 0.46 ns of slew at the slow
        # corner, against the SDC's 0.35 ns on clock paths.
        build_tree $gated $gated_sinks [$inst getName]_tree 1
    }
}

# CLOCK TREE
# The fanout limit of 8 binds clock nets too. Without the engines no sink has an insertion delay of
# its own, and the tree builder's delay buffers for the clock gates are left out as well.
set tree_options {-sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50
    -distance_between_buffers 100 -repair_clock_nets -apply_ndr none -no_insertion_delay}
clock_tree_synthesis {*}$tree_options

# The east tree ends in one root buffer, which the balance below delays, and keeps the clock port
# buffer within the fanout limit.
build_tree [$block findNet clk] $east_sinks east_clock 1
build_tree [$block findNet hclk] $bus_sinks bus_clock
puts "clock tree: $::grouped buffers in the east third's and the bus clock's trees"

# CLOCK GATES BESIDE THEIR TREES
# A gate is left where the placer put it, near its enable logic, and its weak output then drove
# the wire to its tree's root buffer in up to 1.1 ns. Each gate moves next to that buffer.
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} continue
    set loads {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {![llength $loads]} continue
    set x 0
    set y 0
    foreach load $loads {
        lassign [$load getLocation] load_x load_y
        set x [expr {$x + $load_x / [llength $loads]}]
        set y [expr {$y + $load_y / [llength $loads]}]
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    incr gates
}
puts "clock tree: $gates clock gates moved beside their trees"

# BUFFERS OUTSIDE THE ROWS
# The tree builder moves a branch point off the notch to the notch's far edge, the die's top, and
# legalization cannot bring a buffer from there back to a row (DPL-0036). Every cell outside the
# rows goes to the nearest point of a row first.
set rows [lmap row [$block getRows] {$row getBBox}]
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] x y
    set best {}
    foreach box $rows {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            set best {}
            break
        }
        set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - [[$inst getMaster] getWidth])}]
        set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $row_x [$box yMin]] }
    }
    if {![llength $best]} continue
    $inst setLocation [lindex $best 1] [lindex $best 2]
    incr moved
}
puts "clock tree: $moved cells moved from outside the rows"

# CLOCK PORT BUFFERS
# Each clock pin drives one buffer inside the core beside it. They go in after the tree, because
# the tree builder skips a clock net that already has a buffer (CTS-0105).
proc inside_point {pin_name} {
    set box [[$::block findBTerm $pin_name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    set core [$::block getCoreArea]
    set y [expr {min(max($y, [$core yMin] / double($::dbu) + 8), [$core yMax] / double($::dbu) - 8)}]
    set x [expr {min(max($x, [$core xMin] / double($::dbu) + 8), [$core xMax] / double($::dbu) - 8)}]
    list $x $y
}
foreach clock {clk hclk} {
    # The core clock enters on the notch edge, whose core lies below the pin.
    lassign [inside_point $clock] x y
    if {$clock eq "clk"} { set y [expr {[[[$block findBTerm clk] getBBox] yMin] / double($dbu) - 8}] }
    insert_buffer -buffer_cell sg13g2_buf_16 -net $clock -location [list $x $y] -buffer_name ${clock}_port_buffer
}

# MIXED TREE NETS
# A register on a net that also drives leaf buffers gets a leaf buffer of its own, so that the
# router keeps that net on the trunk layers.
proc tree_cell {inst} {
    if {![regexp {^sg13g2_(buf|inv)_|^sg13g2_slgcp_} [[$inst getMaster] getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} { return 1 }
    }
    return 0
}
foreach net [sta::find_all_clk_nets] {
    set cells 0
    set direct {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[tree_cell [$iterm getInst]]} {
            incr cells
        } elseif {![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
            lappend direct [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {$cells && [llength $direct]} {
        insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins $direct -buffer_name clock_leaf_buffer
        puts "clock tree: [llength $direct] sinks of [$net getName] moved below a leaf buffer"
    }
}
repair_clock_nets

# ENGINES ON THE TREE
# Each engine is clocked ahead of the top's registers by the insertion delay of its slow view, so
# that its own registers see the clock when the top's registers beside its pins do. Its clock pin
# gets a buffer of its own, fed from the tree net above the nearest top register whose arrival is
# closest to that target without passing it.
set view [open $::env(ENGINE_VIEWS)/azc_engine_slow.lib]
set view_text [read $view]
close $view
if {![regexp {pin\("clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $view_text -> insertion]} {
    error "the engine's slow view has no max_clock_tree_path on clk"
}
puts "engine insertion delay from its slow view: $insertion ns"

proc sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}
set ::clock_tree_built 1
top_read_constraints
estimate_parasitics -placement
set hookups {}
set chains [dict create]
foreach inst $engines {
    set pin_box [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest {}
    foreach iterm [$block getITerms] {
        if {[[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] findMTerm SCD] eq "NULL"} continue
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {![llength $nearest] || $distance < [lindex $nearest 0]} { set nearest [list $distance $iterm] }
    }
    set register [lindex $nearest 1]
    set target [expr {[get_property [get_pins [[$register getInst] getName]/CLK] arrival_max_rise] - $insertion}]
    set parent [[[lindex [[$block findNet clk] getITerms] 0] getInst] findITerm X]
    set parent [$parent getNet]
    set net [$register getNet]
    set chain {}
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} break
        set chain [linsert $chain 0 $driver]
        set input [expr {[$driver findITerm A] ne "NULL" ? [$driver findITerm A] : [$driver findITerm CLK]}]
        if {$input eq "NULL"} break
        set net [$input getNet]
        # Never above the clock port buffer
        if {[llength [$net getBTerms]]} break
        set arrival [get_property [get_pins [$driver getName]/[[$input getMTerm] getName]] arrival_max_rise]
        if {$arrival <= $target - 0.15 && [sinks $net] < 8} {
            set parent $net
            break
        }
    }
    lappend hookups $inst $parent
    dict set chains [$inst getName] $chain
    puts "engine clock: [$inst getName] below [$parent getName], target [format %.3f $target] ns"
}
foreach {inst parent} $hookups { [$inst findITerm clk] connect $parent }
estimate_parasitics -placement

# Engines that hang on one tree net share a buffer at the centre of their clock pins. Straight from
# the clock port buffer, the four engine buffers had 1.7 ns of input slew on that net's 5.5 mm of
# trunk, and each took 0.84 ns.
set shared [dict create]
foreach {inst parent} $hookups { dict lappend shared $parent $inst }
dict for {parent members} $shared {
    if {[llength $members] < 2} continue
    set pins {}
    set x 0.0
    set y 0.0
    foreach inst $members {
        set pin_box [[$inst findITerm clk] getBBox]
        set x [expr {$x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu / [llength $members]}]
        set y [expr {$y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu / [llength $members]}]
        lappend pins [get_pins [$inst getName]/clk]
    }
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$parent getName] -load_pins $pins -location [list $x $y] \
        -buffer_name engine_clock_root
    puts [format "engine clock: %d engines below a shared buffer at (%.1f, %.1f)" [llength $members] $x $y]
}
set hookups [concat {*}[lmap {inst parent} $hookups {list $inst [[$inst findITerm clk] getNet]}]]
estimate_parasitics -placement
foreach {inst parent} $hookups {
    set pin_box [[$inst findITerm clk] getBBox]
    set engine_box [$inst getBBox]
    set outward [expr {[$pin_box xMin] <= [$engine_box xMin] + $dbu ? -6 : 6}]
    set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu + $outward}] \
                       [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$parent getName] -load_pins [list [get_pins [$inst getName]/clk]] \
        -location $location -buffer_name engine_clock_buffer
}

# LONG ENGINE CLOCK WIRES
# The net that feeds an engine's clock buffers lies high in the tree, and its driver stood 2.0 and
# 2.3 mm from the shared buffers at the engines' pins: routed, their inputs saw up to 0.46 ns of
# slew at the slow corner, against the SDC's 0.35 ns on clock paths. The tree's own path from that
# net down to the register nearest the engine's pin runs through rows, so repeaters go beside its
# buffers, one wherever the wire since the last would pass 400 um, none within 200 um of the end.
# The first step stays long: the tree's own wire from the east third to the spine runs 1.5 mm
# along the row channel, where no row lies.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc manhattan {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}
# The pin on the tree net through which an engine gets its clock
proc feed_pin {inst} {
    set iterm [$inst findITerm clk]
    while {1} {
        set driver [net_driver [$iterm getNet]]
        if {$driver eq "NULL" || ![regexp {^engine_clock_(root|buffer)} [$driver getName]]} { return $iterm }
        set iterm [$driver findITerm A]
    }
}
set fed {}
set repeated 0
foreach inst $engines {
    set feed [feed_pin $inst]
    set feed_inst [$feed getInst]
    if {[$feed_inst getName] in $fed} continue
    lappend fed [$feed_inst getName]
    set point [centre [net_driver [$feed getNet]]]
    set end [centre $feed_inst]
    foreach step [dict get $chains [$inst getName]] {
        set here [centre $step]
        if {[manhattan $point $here] < 400 * $dbu || [manhattan $here $end] < 200 * $dbu} continue
        insert_buffer -buffer_cell sg13g2_buf_16 -net [[$feed getNet] getName] \
            -load_pins [list [get_pins [$feed_inst getName]/A]] \
            -location [list [expr {[lindex $here 0] / double($dbu) + 5}] [expr {[lindex $here 1] / double($dbu)}]] \
            -buffer_name engine_clock_repeater
        set point $here
        incr repeated
    }
    puts [format "engine clock: %s fed over %.0f um in the end, %d repeaters so far" [$feed_inst getName] \
        [expr {[manhattan $point $end] / double($dbu)}] $repeated]
}

# EAST BALANCE
# The east third's tree is much shallower than the spine's, and its line input registers were
# clocked 1.3 ns ahead of the mean of the port registers. Buffers go in ahead of its root one at a
# time until its registers' mean arrival is within 0.1 ns of the spine registers' mean.
proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]}]
    }
    expr {$total / [llength $iterms]}
}
set east_registers {}
set spine_registers {}
foreach iterm [$block getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] findMTerm SCD] eq "NULL"} continue
    set pin [get_pins [[$iterm getInst] getName]/CLK]
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    if {[lindex [[$iterm getInst] getLocation] 0] > $array_right} {
        lappend east_registers $iterm
    } else {
        lappend spine_registers $iterm
    }
}
set port_buffer_output [[[lindex [[$block findNet clk] getITerms] 0] getInst] findITerm X]
set east_root_pin {}
foreach iterm [[$port_buffer_output getNet] getITerms] {
    if {[string match east_clock_* [[$iterm getInst] getName]]} { set east_root_pin $iterm }
}
if {$east_root_pin eq ""} { error "the east tree's root buffer is not on the clock port buffer's net" }
estimate_parasitics -placement
set spine_mean [mean_arrival $spine_registers]
set added 0
while {[mean_arrival $east_registers] < $spine_mean - 0.1 && $added < 24} {
    set box [[$east_root_pin getInst] getBBox]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [[$east_root_pin getNet] getName] \
        -load_pins [list [get_pins [[$east_root_pin getInst] getName]/A]] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name east_clock_delay
    incr added
    estimate_parasitics -placement
}
puts [format "east balance: %d buffers, east mean %.3f ns, spine mean %.3f ns" $added \
    [mean_arrival $east_registers] $spine_mean]

# TRUNK RULE
# Every clock net above the leaf buffers gets twice the minimum width and spacing on Metal4 and
# Metal5, and the router keeps those nets on the two layers.
create_ndr -name clock_trunk \
    -width [list Metal4 $grade_trunk_width(Metal4) Metal5 $grade_trunk_width(Metal5)] \
    -spacing [list Metal4 $grade_trunk_spacing(Metal4) Metal5 $grade_trunk_spacing(Metal5)]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5

proc clock_trunk_nets {} {
    set trunk {}
    foreach net [sta::find_all_clk_nets] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [tree_cell [$iterm getInst]]} {
                lappend trunk $net
                break
            }
        }
    }
    return $trunk
}
set trunk [clock_trunk_nets]
foreach net $trunk { $net setNonDefaultRule [$block findNonDefaultRule clock_trunk] }
puts "clock trunk: [llength $trunk] of [llength [sta::find_all_clk_nets]] clock nets on the trunk rule"

# PORT BUDGETS AFTER THE TREE
# The budgets count from each clock's mean arrival, which exists only once the tree is built.
set ::clock_tree_built 1
top_read_constraints
estimate_parasitics -placement
report_clock_skew -digits 3 > $top_reports/cts_skew_before_repair.rpt

# REPAIR
detailed_placement
estimate_parasitics -placement
# Extraction read up to 1.48 ns on nets that the estimate held under 0.8 ns, so repair keeps margin.
repair_design -match_cell_footprint -slew_margin 30 -cap_margin 20
repair_timing -setup -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin 0.05 -match_cell_footprint
# No mirroring pass, as at placement: on the top it does not repeat from run to run. Without it two
# runs of this stage from one placement write the same database.
detailed_placement
check_placement -verbose
global_connect
top_check_supplies
top_check_constraints

# ENGINE CLOCK BALANCE
# Each engine's clock pin plus the insertion delay of its view, against the top registers that
# exchange data with it.
estimate_parasitics -placement
set balance [open $top_reports/cts_engine_clock.rpt w]
puts $balance [format "%-12s %10s %10s" engine pin_ns view_ns]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "azc_engine"} continue
    set pin [get_pins [$inst getName]/clk]
    puts $balance [format "%-12s %10.3f %10s" [$inst getName] [get_property $pin arrival_max_rise] \
        [expr {[catch {get_property $pin clock_tree_insertion} value] ? "-" : $value}]]
}
close $balance

# REPORTS
report_clock_skew -digits 3 > $top_reports/cts_skew.rpt
report_clock_latency -digits 3 > $top_reports/cts_latency.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $top_reports/cts_slow_max.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $top_reports/cts_fast_min.rpt
set trunk_report [open $top_reports/cts_trunk_nets.txt w]
foreach net [clock_trunk_nets] {
    if {[$net getNonDefaultRule] eq "NULL"} { $net setNonDefaultRule [$block findNonDefaultRule clock_trunk] }
    puts $trunk_report [$net getName]
}
close $trunk_report
top_write_summary $top_reports/cts_summary.txt

write_db $top_build/cts_flow.odb
