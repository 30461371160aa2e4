# ROW CHANNEL NETS
# What the row channel carries at one cut: every net with a guide on a horizontal layer that crosses
# the cut inside the channel, traced back through buffers and delay cells to the cell or port that
# drives it and forward to the cells or ports that it reaches, with the counts by unit. A report, not
# a check: it explains the channel's load (top_channel.tcl), and nothing passes or fails on it.
source [file join [file dirname [info script]] top_common.tcl]
read_db $::env(TOP_CHANNEL_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cut [expr {round($::env(TOP_CHANNEL_CUT_UM) * $dbu)}]

# The channel, as top_channel.tcl finds it: between the engine rows
set engine_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "azc_engine"} { lappend engine_boxes [$inst getBBox] }
}
if {[llength $engine_boxes] != 4} { error "top_channel_nets: [llength $engine_boxes] engines, not 4" }
set channel_bottom [lindex [lsort -integer [lmap box $engine_boxes {$box yMax}]] 0]
set channel_top [lindex [lsort -integer [lmap box $engine_boxes {$box yMin}]] end]

proc passes_through {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}
proc is_diode {inst} { string match sg13g2_antenna* [[$inst getMaster] getName] }
proc driver_of {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    foreach bterm [$net getBTerms] { return "port [$bterm getName]" }
    return ""
}
# The first cell or port behind the buffers
proc source_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "" || [string match "port *" $driver]} { return $driver }
        set inst [$driver getInst]
        if {![passes_through $inst]} { return "[$inst getName]/[[$driver getMTerm] getName]" }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    error "top_channel_nets: no source within 64 buffers"
}
# The cells and ports beyond the buffers
proc sinks_of {net depth} {
    if {$depth > 64} { error "top_channel_nets: no sink within 64 buffers" }
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_diode $inst]} continue
        set out [$inst findITerm X]
        if {[passes_through $inst] && $out ne "NULL" && [$out getNet] ne "NULL"} {
            lappend found {*}[sinks_of [$out getNet] [expr {$depth + 1}]]
        } else {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] { lappend found "port [$bterm getName]" }
    return $found
}
# A pin's unit: the instance's first hierarchy level, a port's bus, or the top's own logic
proc unit_of {pin} {
    if {[regexp {^port ([^\[]+)} $pin -> name]} { return "port $name" }
    if {[regexp {^(u_[a-z_0-9]+)} $pin -> name]} { return $name }
    return "top logic"
}

set rows {}
set counts [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set crosses 0
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getDirection] ne "HORIZONTAL"} continue
        set box [$guide getBox]
        if {[$box yMin] < $channel_top && [$box yMax] > $channel_bottom && [$box xMin] <= $cut && $cut < [$box xMax]} {
            set crosses 1
            break
        }
    }
    if {!$crosses} continue
    set source [source_of $net]
    set sinks [lsort -unique [lmap pin [sinks_of $net 0] {unit_of $pin}]]
    set key "[unit_of $source] -> [join $sinks {, }]"
    dict incr counts $key
    lappend rows [format "%-12s %-8s %-48s %s" [$net getName] [$net getSigType] $source $key]
}

set report [open $::env(TOP_CHANNEL_NETS_REPORT) w]
puts $report [format "nets crossing x = %.2f um in the row channel (y %.2f to %.2f um): %d" \
    [expr {$cut / double($dbu)}] [expr {$channel_bottom / double($dbu)}] [expr {$channel_top / double($dbu)}] \
    [llength $rows]]
puts $report "by unit, source -> sinks:"
foreach pair [lsort -integer -decreasing -index 1 [lsort [lmap key [dict keys $counts] {list $key [dict get $counts $key]}]]] {
    puts $report [format "%5d  %s" [lindex $pair 1] [lindex $pair 0]]
}
puts $report "nets:"
foreach row $rows { puts $report $row }
close $report
puts "channel nets: [llength $rows] at x = $::env(TOP_CHANNEL_CUT_UM) um"
