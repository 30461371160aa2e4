source [file join [file dirname [info script]] engine_common.tcl]
source [file join [file dirname [info script]] engine_reports.tcl]
source build/grade/grade.tcl
engine_open $engine_build/scan.odb
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, balanced against the latest
# registers, which clocked the banks up to 0.65 ns after their read capture registers. Their clock
# pins are taken off the clock net here and hung on the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
foreach inst $srams {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} { $iterm disconnect }
    }
}

# CLOCK TREE
# IHP's Liberty limits every net to a fanout of 8, clock nets too, so the leaf clusters hold at most
# 8 sinks. The tree's own rule is left off, because the trunk rule below replaces it.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
    -distance_between_buffers 100 -repair_clock_nets -apply_ndr none

# CLOCK PORT BUFFER
# clk gets a buffer beside its pin like every other port, so the pin drives one cell. It goes in
# after the tree, because the tree builder skips a clock net that already has a buffer (CTS-0105).
set clock_pin [[$block findBTerm clk] getBBox]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set buffer_x [expr {([$core xMax] - 10 * $dbu) / double($dbu)}]
set buffer_y [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2.0 / $dbu}]
insert_buffer -buffer_cell sg13g2_buf_16 -net clk -location [list $buffer_x $buffer_y] -buffer_name clk_port_buffer

# MIXED TREE NETS
# The tree builder leaves a few registers on nets that also drive leaf buffers. The global router
# takes such a net for a leaf and does not keep it on the trunk layers (823 um of Metal3 on one), so
# those registers get a leaf buffer of their own.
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

# NETS ACROSS A MACRO
# The macros block Metal1 to Metal4, and Metal5 runs across, so no wire crosses a macro upright.
# The tree builder places its branch points as if the core were free, and legalization takes a
# point inside the table to the table's top edge, above sinks that lie below it. The router then
# leads such a net round the table's east end: clknet_5_5_0_datapath_clk ran 2,067 um for a
# 398 um spread, and its leaf buffers saw 0.74 ns of slew at the slow corner, against the SDC's
# 0.35 ns on clock paths. The loads that lie across a macro from their driver, within its width,
# get a repeater 100 um out from the macro's nearer free end, at their height, which then drives
# them. The data nets that cross the table crowd the first tracks beside its ends: repeaters 10 um
# out put their trunk wires there too, and the global route overflowed on Metal4 by 17.
proc macro_boxes {} {
    set boxes {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
    }
    return $boxes
}
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# The macro that lies upright between two points, both within its width, or NULL
proc blocking_macro {from to boxes} {
    lassign $from from_x from_y
    lassign $to to_x to_y
    foreach box $boxes {
        if {min($from_y, $to_y) < [$box yMin] && max($from_y, $to_y) > [$box yMax]
            && min($from_x, $to_x) > [$box xMin] && max($from_x, $to_x) < [$box xMax]} {
            return $box
        }
    }
    return NULL
}
proc repeat_across_macros {} {
    set block $::block
    set dbu $::dbu
    set boxes [macro_boxes]
    set core [$block getCoreArea]
    set repeaters 0
    foreach net [sta::find_all_clk_nets] {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} continue
        set from [pin_centre $driver]
        set groups [dict create]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set box [blocking_macro $from [pin_centre $iterm] $boxes]
            if {$box ne "NULL"} { dict lappend groups $box $iterm }
        }
        dict for {box loads} $groups {
            set load_x 0.0
            set load_y 0.0
            foreach iterm $loads {
                lassign [pin_centre $iterm] x y
                set load_x [expr {$load_x + $x / double([llength $loads])}]
                set load_y [expr {$load_y + $y / double([llength $loads])}]
            }
            # The end with room beside it that makes the shorter way round
            set best {}
            foreach {end outward room} [list [$box xMax] 1 [expr {[$core xMax] - [$box xMax]}] \
                                             [$box xMin] -1 [expr {[$box xMin] - [$core xMin]}]] {
                if {$room < 120 * $dbu} continue
                set length [expr {abs([lindex $from 0] - $end) + abs($load_x - $end)}]
                if {![llength $best] || $length < [lindex $best 0]} { set best [list $length $end $outward] }
            }
            if {![llength $best]} { error "no free end beside the macro between [$net getName] and its loads" }
            lassign $best length end outward
            set location [list [expr {($end + $outward * 100 * $dbu) / double($dbu)}] [expr {$load_y / $dbu}]]
            set pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
            insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -load_pins $pins -location $location \
                -buffer_name clock_macro_repeater
            incr repeaters
            puts [format "clock tree: %d loads of %s across a macro, repeater at (%.1f, %.1f), %.0f um round" \
                [llength $loads] [$net getName] {*}$location [expr {$length / double($dbu)}]]
        }
    }
    puts "clock tree: $repeaters repeaters beside macros"
}
repeat_across_macros

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a leaf buffer of its own beside its clock pins, fed from the tree two levels above
# the leaf buffer that clocks its earliest read capture register (higher where a net has no room
# under the fanout limit). The SRAM is then clocked about one buffer ahead of every register that
# captures its read data. Joined straight to a tree net, the wire along the bank edge had clocked a
# bank 0.46 ns late at global route, and one level up left it 34 ps late. The SRAMs are on the free
# clock in the RTL, so a net below the clock gate is never taken. The table's captures are behind
# the gate, and the table is clocked from above it.
proc capture_registers {net} {
    set registers {}
    set seen {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master findMTerm SCD] ne "NULL"} {
                lappend registers $inst
            } elseif {![$master isBlock] && [$master findMTerm GCLK] eq "NULL"} {
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend nets [$pin getNet] }
                }
            }
        }
    }
    return [lsort -unique $registers]
}
proc sram_captures {sram} {
    set registers {}
    foreach iterm [$sram getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend registers {*}[capture_registers [$iterm getNet]]
        }
    }
    return [lsort -unique $registers]
}
proc sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# The port budgets count from the clock's mean arrival, which exists only once the tree is built.
set ::clock_tree_built 1
engine_read_constraints
estimate_parasitics -placement
set hookups {}
set added [dict create]
foreach sram $srams {
    set leaves {}
    foreach register [sram_captures $sram] {
        lappend leaves [list $register [get_property [get_pins [$register getName]/CLK] arrival_max_rise]]
    }
    if {![llength $leaves]} { error "[$sram getName] has no read capture registers" }
    set parent NULL
    foreach leaf [lsort -real -index 1 $leaves] {
        set path {}
        set level 0
        set net [[[lindex $leaf 0] findITerm CLK] getNet]
        while {1} {
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "NULL"} break
            if {[$driver findITerm A] ne "NULL"} {
                set net [[$driver findITerm A] getNet]
            } elseif {[[$driver getMaster] findMTerm GCLK] ne "NULL"} {
                set net [[$driver findITerm CLK] getNet]
                set path {}
            } else {
                break
            }
            if {[llength [$net getBTerms]]} break
            if {[incr level] >= 2} { lappend path $net }
        }
        foreach net $path {
            set extra [expr {[dict exists $added $net] ? [dict get $added $net] : 0}]
            if {[sinks $net] + $extra < 8} {
                set parent $net
                break
            }
        }
        if {$parent ne "NULL"} break
    }
    if {$parent eq "NULL"} { error "no clock net with room for [$sram getName]" }
    dict incr added $parent
    lappend hookups $sram $parent
}

# The pins are joined in odb first, so the parasitics are estimated again before the buffers go in.
foreach {sram parent} $hookups {
    foreach iterm [$sram getITerms] {
        if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} { $iterm connect $parent }
    }
}
estimate_parasitics -placement
foreach {sram parent} $hookups {
    set clock_pins {}
    foreach iterm [$sram getITerms] {
        if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} { lappend clock_pins $iterm }
    }
    set pin_x 0
    set pin_y 0
    foreach iterm $clock_pins {
        set box [$iterm getBBox]
        set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $clock_pins]}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    set outward [expr {$pin_y < ([[$sram getBBox] yMin] + [[$sram getBBox] yMax]) / 2 ? -4 : 4}]
    set location [list [expr {$pin_x / $dbu}] [expr {$pin_y / $dbu + $outward}]]
    set loads [lmap iterm $clock_pins {get_pins [$sram getName]/[[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$parent getName] -load_pins $loads -location $location \
        -buffer_name sram_clock_buffer
    puts "sram clock: [$sram getName] below [$parent getName]"
}
# An SRAM's clock buffer may lie across a macro from the net that feeds it.
repeat_across_macros

# TRUNK RULE
# Every clock net above the leaf buffers gets twice the minimum width and spacing on Metal4 and
# Metal5, and the global router keeps those nets on the two layers. A trunk net is a clock net that
# drives a clock buffer or the clock gate. The tree builder's dummy loads are buffers too, but drive
# nothing, so their leaf nets stay leaves.
create_ndr -name clock_trunk \
    -width [list Metal4 $grade_trunk_width(Metal4) Metal5 $grade_trunk_width(Metal5)] \
    -spacing [list Metal4 $grade_trunk_spacing(Metal4) Metal5 $grade_trunk_spacing(Metal5)]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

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

estimate_parasitics -placement
report_clock_skew -digits 3 > $engine_reports/cts_skew_before_repair.rpt

# REPAIR
detailed_placement
estimate_parasitics -placement
repair_design -match_cell_footprint
repair_timing -setup -repair_tns 100 -match_cell_footprint
repair_timing -hold -hold_margin 0.03 -match_cell_footprint
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
engine_check_supplies
engine_check_constraints

# SRAM CLOCK CHECK
estimate_parasitics -placement
set sram_report [open $engine_reports/cts_sram_clock.rpt w]
puts $sram_report [format "%-40s %10s %12s %10s %8s" sram clock_ns capture_min_ns margin_ns captures]
set late 0
foreach sram $srams {
    set sram_clock [get_property [get_pins [$sram getName]/A_CLK] arrival_max_rise]
    set registers [sram_captures $sram]
    set capture_min [tcl::mathfunc::min {*}[lmap register $registers {get_property [get_pins [$register getName]/CLK] arrival_max_rise}]]
    set margin [expr {$capture_min - $sram_clock}]
    if {$margin < 0} { incr late }
    puts $sram_report [format "%-40s %10.3f %12.3f %10.3f %8d" [$sram getName] $sram_clock $capture_min $margin [llength $registers]]
}
close $sram_report
if {$late} { error "$late SRAMs are clocked later than their read capture registers" }

# REPORTS
report_clock_skew -digits 3 > $engine_reports/cts_skew.rpt
report_clock_latency -digits 3 > $engine_reports/cts_latency.rpt
set trunk_report [open $engine_reports/cts_trunk_nets.txt w]
foreach net [clock_trunk_nets] {
    if {[$net getNonDefaultRule] eq "NULL"} { $net setNonDefaultRule [$block findNonDefaultRule clock_trunk] }
    puts $trunk_report [$net getName]
}
close $trunk_report
engine_stage_report cts

write_db $engine_build/cts.odb
