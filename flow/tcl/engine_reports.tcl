# Timing, area and routing figures of a stage, written to its reports and added as one line to runs.tsv.
proc engine_stage_report {stage args} {
    set reports $::engine_reports
    set figures [dict create overflow - drc - {*}$args]

    report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 > $reports/${stage}_setup_slow.rpt
    report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -format full_clock_expanded \
        -digits 3 > $reports/${stage}_hold_fast.rpt
    report_checks -path_delay min -scenes slow -group_path_count 10 -sort_by_slack -digits 3 > $reports/${stage}_hold_slow.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

    set setup_wns [sta::worst_slack -max -scene slow]
    set setup_tns [sta::total_negative_slack -max -scene slow]
    set hold_fast [sta::worst_slack -min -scene fast]
    set hold_slow [sta::worst_slack -min -scene slow]

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }

    set line [list $stage [clock format [clock seconds] -format {%Y-%m-%d %H:%M}] \
        [format %.3f $setup_wns] [format %.3f $setup_tns] [format %.3f $hold_fast] [format %.3f $hold_slow] \
        [dict get $figures overflow] [dict get $figures drc] $cells [format %.0f $area]]
    set summary [open $reports/${stage}_summary.txt w]
    foreach name {stage time setup_wns_slow_ns setup_tns_slow_ns hold_wns_fast_ns hold_wns_slow_ns overflow drc cells cell_area_um2} \
        value $line {
        puts $summary "$name $value"
    }
    close $summary

    set table $::engine_build/runs.tsv
    set header [expr {![file exists $table]}]
    set runs [open $table a]
    if {$header} {
        puts $runs [join {stage time setup_wns_slow_ns setup_tns_slow_ns hold_wns_fast_ns hold_wns_slow_ns overflow drc cells cell_area_um2} \t]
    }
    puts $runs [join $line \t]
    close $runs
    puts "$stage: [join $line { }]"
}
