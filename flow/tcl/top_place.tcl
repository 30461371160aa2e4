source [file join [file dirname [info script]] top_common.tcl]
top_open $top_build/pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL PLACEMENT
# The spine holds the distributor, the command stages and the pixel merge, about 90,000 um2
# against 172,000 um2 of rows. At a target density of 0.60 it filled, and part of the merge was
# pushed 2 mm into the east third and back, so the target is 0.75 and the placement is timing
# driven. The cells that feed the engines start on top of them and are pushed out late, when the
# wire length jumps. At the default max_phi_coef of 1.05 the placer took that for divergence and
# kept a snapshot with cells still inside an engine, so the density penalty grows more slowly here.
global_placement -density 0.75 -pad_left 1 -pad_right 1 -max_phi_coef 1.0 -timing_driven

# SCAN CHAINS
# The engines bring their own chains to their ports. The top's flops go on the scan ports that
# the RTL leaves free, stitched by location, with each chain on one clock.
proc clock_root {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL"} { return [clock_root [$inst findITerm CLK]] }
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} { lappend inputs $pin }
        }
        if {[llength $inputs] == 1} { return [clock_root [lindex $inputs 0]] }
    }
    return ""
}

# Order flops in a serpentine over horizontal strips, so that each link is short.
proc serpentine {flops strip} {
    set ordered {}
    set strips [dict create]
    foreach inst $flops {
        lassign [$inst getLocation] x y
        dict lappend strips [expr {$y / $strip}] [list $inst $x]
    }
    set direction -increasing
    foreach index [lsort -integer [dict keys $strips]] {
        foreach entry [lsort -integer $direction -index 1 [dict get $strips $index]] {
            lappend ordered [lindex $entry 0]
        }
        set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
    }
    return $ordered
}

set free_chains {}
foreach name [lsort -dictionary [lmap port [get_ports scan_out*] {get_full_name $port}]] {
    set index [string range $name [string first \[ $name] end]
    set out [$block findBTerm $name]
    set in [$block findBTerm "scan_in$index"]
    set tie [lindex [[$out getNet] getITerms] 0]
    if {[llength [[$in getNet] getITerms]] == 0 && [llength [[$out getNet] getITerms]] == 1
        && [[[$tie getInst] getMaster] getName] eq "sg13g2_tielo"} {
        lappend free_chains [list $in $out]
    }
}

set domains [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SCD] getNet] ne "NULL"} continue
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
}
if {[dict size $domains] > [llength $free_chains]} {
    error "[dict size $domains] clock domains of unstitched flops, but [llength $free_chains] free scan chains"
}

# Every domain gets one chain, and each spare chain goes to the domain with the longest chains.
# The largest domain takes the lowest free ports, which is how the SDC times them.
set by_size [lsort -integer -decreasing -index 2 [lmap {clock flops} $domains {list $clock $flops [llength $flops]}]]
set domains [dict create]
foreach entry $by_size { dict set domains [lindex $entry 0] [lindex $entry 1] }
set shares [dict create]
dict for {clock flops} $domains { dict set shares $clock 1 }
for {set spare [expr {[llength $free_chains] - [dict size $domains]}]} {$spare > 0} {incr spare -1} {
    set longest ""
    dict for {clock flops} $domains {
        if {$longest eq "" || [llength $flops] / [dict get $shares $clock]
            > [llength [dict get $domains $longest]] / [dict get $shares $longest]} {
            set longest $clock
        }
    }
    dict incr shares $longest
}

set scan_enable [[$block findBTerm scan_en] getNet]
set strip [expr {30 * $dbu}]
set chain 0
dict for {clock flops} $domains {
    set count [dict get $shares $clock]
    set flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops]
    set length [expr {([llength $flops] + $count - 1) / $count}]
    for {set part 0} {$part < $count} {incr part} {
        set members [serpentine [lrange $flops [expr {$part * $length}] [expr {($part + 1) * $length - 1}]] $strip]
        # A chain must not end on a synchronizer's first stage, so such a flop moves one place up.
        if {[llength $members] > 1 && [string match *first_stage* [[lindex $members end] getName]]} {
            set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
        }
        lassign [lindex $free_chains $chain] in out
        set previous [$in getNet]
        foreach inst $members {
            [$inst findITerm SCE] connect $scan_enable
            [$inst findITerm SCD] connect $previous
            set previous [[$inst findITerm Q] getNet]
        }
        # The RTL ties the free scan_out low; the tie goes once the chain drives the port.
        set tie_net [$out getNet]
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        $out disconnect
        $out connect $previous
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
        puts "scan chain [$in getName]: [llength $members] flops on $clock"
        incr chain
    }
}

# Each stitched chain must start on the clock that the SDC gives its scan_in port.
foreach pair [lrange $free_chains 0 [expr {$chain - 1}]] {
    set in [[lindex $pair 0] getName]
    set path [lindex [find_timing_paths -from [get_ports $in] -path_delay max] 0]
    set from [get_full_name [get_property $path startpoint_clock]]
    set to [get_full_name [get_property $path endpoint_clock]]
    if {$from ne $to} { error "scan chain $in is timed from $from but its flops are on $to" }
}

top_check_constraints

# REPAIR
# Long wires across the die get buffered here, before legalization.
estimate_parasitics -placement
repair_design
report_design_area

# DETAILED PLACEMENT
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# TIMING AT PLACEMENT
estimate_parasitics -placement
report_tns -digits 3
report_wns -digits 3
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $top_reports/place_slow_max.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $top_reports/place_fast_min.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $top_reports/place_drv.rpt

# Without SIGNOFF_MODE the SDC times scan_en and test_mode at the core period, which only the
# flow does, so the summary gives the functional paths apart.
set cells 0
set buffers 0
foreach inst [$block getInsts] {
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
set summary [open $top_reports/place_summary.txt w]
puts $summary "cells $cells"
puts $summary "buffers $buffers"
puts $summary [format "setup_wns_slow_ns %.3f" [sta::worst_slack -max -corner slow]]
puts $summary [format "setup_tns_slow_ns %.3f" [sta::total_negative_slack -max -corner slow]]
puts $summary [format "setup_wns_slow_functional_ns %.3f" $functional_wns]
puts $summary [format "setup_tns_slow_functional_ns %.3f" $functional_tns]
puts $summary "setup_failing_functional_endpoints $failing"
puts $summary [format "hold_wns_fast_ns %.3f" [sta::worst_slack -min -corner fast]]
close $summary

top_check_supplies

# PICTURE
# Without the GUI only save_image's own display options apply. Layers are hidden, so the cells show.
save_image -resolution 2.0 -display_option {Layers/* false} -display_option {Nets/* false} $top_build/place.png

write_db $top_build/place.odb
