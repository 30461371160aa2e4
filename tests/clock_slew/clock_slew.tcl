# One sta session of the clock slew check: one level, one mode, one corner. Every pin that the clock
# reaches is held to the SDC's limit on clock paths. The figures go to session.txt, one per line.
set figures [open $::env(CLOCK_SLEW_REPORTS)/session.txt w]
proc record {args} {
    puts $::figures [join $args " "]
    flush $::figures
}

foreach liberty $::env(CLOCK_SLEW_LIBERTY) { read_liberty $liberty }
foreach netlist $::env(CLOCK_SLEW_NETLISTS) { read_verilog $netlist }
link_design $::env(CLOCK_SLEW_TOP)
read_spef $::env(CLOCK_SLEW_SPEF)

# As in the sign-off's sessions: the built tree's clocks are propagated, and the SDC reads the mode
# and corner role from SIGNOFF_MODE and SIGNOFF_ROLE.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SLEW_SDC)
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
# The timer keeps each net's reduced model from the first arrival asked for, so the parasitics are
# read again after the SDC.
read_spef $::env(CLOCK_SLEW_SPEF)

# LIMIT
# The SDC's limit as read, from the constraints that the session writes back. Each clock must have one.
write_sdc -no_timestamp -digits 6 $::env(CLOCK_SLEW_REPORTS)/effective.sdc
set channel [open $::env(CLOCK_SLEW_REPORTS)/effective.sdc]
set limits {}
while {[gets $channel line] >= 0} {
    if {[regexp {^set_max_transition -clock_path (\S+) \[get_clocks \{([^\}]+)\}\]} $line -> value names]} {
        foreach name $names { dict set limits $name $value }
    }
}
close $channel
set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach name $clocks {
    if {![dict exists $limits $name]} { error "the SDC sets no max transition on the clock paths of $name" }
    record limit $name [dict get $limits $name]
}

# ANNOTATION
# A clock pin whose net has no extracted wire would read an optimistic slew. A driver counts only
# where its net has a load: the tree's dummy loads leave outputs open, with no wire to extract.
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
report_parasitic_annotation -report_unannotated > $::env(CLOCK_SLEW_REPORTS)/annotation.rpt
set channel [open $::env(CLOCK_SLEW_REPORTS)/annotation.rpt]
set unannotated 0
set section ""
while {[gets $channel line] >= 0} {
    if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
        set section unannotated
    } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
        set section partial
    } elseif {$section ne "" && [regexp {^ +(\S+)$} $line -> name]} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} { error "annotation.rpt: no pin $name" }
        if {[sta::is_clock $pin] && [loads $pin]} {
            incr unannotated
            record unannotated $name
        }
    } else {
        error "annotation.rpt: unparsed line '$line'"
    }
}
close $channel
if {$section ne "partial"} { error "annotation.rpt: no list of partially annotated drivers" }
record unannotated_clock_drivers $unannotated

# SLEW
# The worst slew of rise and fall on every pin that a clock reaches, against the tightest limit of
# the clocks there.
set checked 0
set worst_margin none
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    set names [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {![llength $names]} continue
    set limit [tcl::mathfunc::min {*}[lmap name $names {dict get $limits $name}]]
    set slew [get_property $pin slew_max]
    incr checked
    set margin [expr {$limit - $slew}]
    if {$worst_margin eq "none" || $margin < $worst_margin} {
        set worst_margin $margin
        set worst "[get_full_name $pin] $slew $limit"
    }
    if {$slew > $limit} { record over [get_full_name $pin] $slew $limit }
}
record checked $checked
if {$checked} { record worst {*}$worst }
record done 1
close $figures
