source [file join [file dirname [info script]] top_common.tcl]
read_db $::env(TOP_CHANNEL_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel_report $::env(TOP_CHANNEL_REPORT)

# ROW CHANNEL LOAD
# The channel is the gap between the two engine rows. At cut lines every 50 um along it, each
# route guide on a horizontal layer that crosses the cut inside the channel takes one track, and
# the tracks are those of the layer's grid inside the channel.
set engine_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "azc_engine"} { lappend engine_boxes [$inst getBBox] }
}
set channel_bottom [lindex [lsort -integer [lmap box $engine_boxes {$box yMax}]] 0]
set channel_top [lindex [lsort -integer [lmap box $engine_boxes {$box yMin}]] end]
set channel_left [tcl::mathfunc::min {*}[lmap box $engine_boxes {$box xMin}]]
set channel_right [tcl::mathfunc::max {*}[lmap box $engine_boxes {$box xMax}]]

set tech [ord::get_db_tech]
set tracks [dict create]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} continue
    if {[$layer getRoutingLevel] < [[$tech findLayer Metal2] getRoutingLevel]} continue
    if {[$layer getRoutingLevel] > [[$tech findLayer TopMetal1] getRoutingLevel]} continue
    set count 0
    foreach y [[$block findTrackGrid $layer] getGridY] {
        if {$y > $channel_bottom && $y < $channel_top} { incr count }
    }
    dict set tracks [$layer getName] $count
}
set capacity [tcl::mathfunc::round [::tcl::mathop::+ {*}[dict values $tracks]]]

set guides {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[dict exists $tracks [[$guide getLayer] getName]] && [$box yMin] < $channel_top && [$box yMax] > $channel_bottom} {
            lappend guides [list [[$guide getLayer] getName] [$box xMin] [$box xMax]]
        }
    }
}

set report [open $channel_report w]
puts $report [format "channel y %.2f to %.2f um, x %.2f to %.2f um, tracks %s" \
    [expr {$channel_bottom / double($dbu)}] [expr {$channel_top / double($dbu)}] \
    [expr {$channel_left / double($dbu)}] [expr {$channel_right / double($dbu)}] $tracks]
puts $report [format "%10s %6s %8s %7s" x_um used tracks load]
set worst 0
set worst_x 0
for {set x [expr {$channel_left + 25 * $dbu}]} {$x < $channel_right} {incr x [expr {50 * $dbu}]} {
    set used 0
    foreach guide $guides {
        lassign $guide layer left right
        if {$left <= $x && $x < $right} { incr used }
    }
    puts $report [format "%10.2f %6d %8d %6.1f%%" [expr {$x / double($dbu)}] $used $capacity [expr {100.0 * $used / $capacity}]]
    if {$used > $worst} {
        set worst $used
        set worst_x $x
    }
}
set summary [format "channel load: peak %d of %d tracks (%.1f%%) at x = %.2f um (design review limit 60%%)" \
    $worst $capacity [expr {100.0 * $worst / $capacity}] [expr {$worst_x / double($dbu)}]]
puts $report $summary
close $report
puts $summary

