# LONG WIRES ALONG THE ROW CHANNEL
# Over the engines the top has only TopMetal1 between the engines' straps, so every east-west top
# signal runs in the row channel, which has no row for a repeater. A net whose pins lie over
# 1,000 um apart in x therefore runs that far in the channel on one driver: the pixel outputs from
# the merge to the west edge (about 1.5 mm) and the line stream and core-side nets from the east
# third to the spine (about 1.42 mm). On the channel's minimum-width wires sign-off reads about
# 0.98 Ohm/um and 0.36 fF/um, most of it coupling to the neighbours, so a 16-drive driver still
# gives 0.84 ns at the far end against the limit of 0.8 ns (design plan, section Long wires).
#
# Each such net takes the long-wire rule: twice the width on the channel's horizontal layers,
# Metal3 and Metal5. At 0.4 um the wire blocks the next track, so rule nets lie two tracks apart
# with 0.44 um between them, which halves the resistance and lowers the coupling as well. The
# vertical layers keep the minimum width, so the spine's tracks are not used up by the rule. The
# nets are chosen by their geometry alone, before the router and again after every change that
# makes new nets, so that no slew threshold on a figure that a reroute moves decides them.
proc long_wire_rule {min_dx_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rule [$block findNonDefaultRule long_wire]
    if {$rule eq "NULL"} {
        create_ndr -name long_wire -width {Metal3 0.4 Metal5 0.4}
        set rule [$block findNonDefaultRule long_wire]
    }
    set added {}
    set total 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set box [$net getTermBBox]
        if {[$box dx] < $min_dx_um * $dbu} continue
        incr total
        set current [$net getNonDefaultRule]
        if {$current ne "NULL"} {
            if {[$current getName] ne "long_wire"} {
                error "long wire [$net getName] already has the rule [$current getName]"
            }
            continue
        }
        $net setNonDefaultRule $rule
        lappend added [$net getName]
    }
    puts "long wires: $total nets over $min_dx_um um in x, [llength $added] take the rule now"
    return [list $total $added]
}
