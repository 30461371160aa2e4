source [file join [file dirname [info script]] engine_common.tcl]
source [file join [file dirname [info script]] engine_reports.tcl]
engine_open $engine_build/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
# The floorplan stage swaps every flop for a scan flop, so a plain flop here is an error. The engine
# has clk alone, so every chain stays in one domain and needs no lockup latch.
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} { lappend flops $inst }
}
set registers [get_cells -quiet [all_registers -edge_triggered -cells]]
set plain {}
foreach cell $registers {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} { lappend plain [$inst getName] }
}
if {[llength $plain]} { error "[llength $plain] flops are not scan flops, first: [lrange $plain 0 4]" }
set foreign [expr {[llength $registers] - [llength [get_cells -quiet [all_registers -edge_triggered -cells -clock clk]]]}]
if {$foreign} { error "$foreign registers are not clocked by clk" }

# PORTS
proc port_net {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} { error "no port $name" }
    return [$port getNet]
}

# The port buffers stay. A chain starts on the output of the scan_in buffer and ends on the input of
# the scan_out buffer.
proc buffer_past {net} {
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    return $net
}
proc output_buffer {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} { return [$inst findITerm A] }
        }
    }
    error "[$net getName] has no output buffer"
}

# UNSTITCH
# A database from an earlier stitch is cut apart first. Buffers that then drive nothing are removed
# (repair_design had added them to the old scan wires), except the port buffers.
foreach inst $flops { [$inst findITerm SCD] disconnect }
foreach index {0 1} {
    [output_buffer [port_net "scan_out\[$index\]"]] disconnect
}
proc remove_dangling {} {
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![regexp {^sg13g2_(buf|dlygate|tielo|tiehi)} [[$inst getMaster] getName]]} continue
            set used 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { set used 1 }
            }
            if {$used} continue
            set port_buffer 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} { set port_buffer 1 }
            }
            if {$port_buffer} continue
            set nets {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
            }
            odb::dbInst_destroy $inst
            foreach net $nets { odb::dbNet_destroy $net }
            incr removed
            set changed 1
        }
    }
    return $removed
}
puts "scan: removed [remove_dangling] cells left without loads"

# SCAN ENABLE
# scan_en has 3.5 ns in shift mode, as every port has, and the fanout tree that repair_design had
# built for it took 2.4 ns in chains of small buffers. The tree is removed here and built again
# after stitching.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}
proc reaches {net source} {
    while {$net ne "NULL"} {
        if {$net eq $source} { return 1 }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
set enable [buffer_past [port_net scan_en]]
foreach inst $flops { [$inst findITerm SCE] disconnect }
puts "scan: removed [remove_dangling] buffers of the old scan_en tree"

# CHAIN ORDER
# The band is split at the median height, so each chain gets half the flops. Each half is walked in
# horizontal strips, alternately west and east, starting and ending at the east edge where the scan
# ports are. The north half goes to the chain whose scan_in pin is higher.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set located {}
foreach inst $flops { lappend located [list $inst {*}[centre $inst]] }
set located [lsort -integer -index 2 $located]
set half [expr {([llength $located] + 1) / 2}]
set south [lrange $located 0 [expr {$half - 1}]]
set north [lrange $located $half end]

proc pin_height {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {[pin_height {scan_in[0]}] >= [pin_height {scan_in[1]}]} {
    set halves [list $north $south]
} else {
    set halves [list $south $north]
}

set strip_target [expr {40.0 * $dbu}]
proc serpentine {flops strip_target} {
    set bottom [lindex $flops 0 2]
    set top [lindex $flops end 2]
    set strips [expr {max(2, 2 * round(($top - $bottom) / (2 * $strip_target)))}]
    set height [expr {($top - $bottom + 1.0) / $strips}]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set row {}
        foreach flop $flops {
            if {min($strips - 1, int(([lindex $flop 2] - $bottom) / $height)) == $strip} { lappend row $flop }
        }
        set direction [expr {$strip % 2 ? "-increasing" : "-decreasing"}]
        lappend order {*}[lsort -integer $direction -index 1 $row]
    }
    return $order
}

# STITCH
set chains {}
foreach index {0 1} flops_half $halves {
    set order [serpentine $flops_half $strip_target]
    set previous [buffer_past [port_net "scan_in\[$index\]"]]
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    [output_buffer [port_net "scan_out\[$index\]"]] connect $previous
    lappend chains [lmap flop $order {lindex $flop 0}]
}
puts "scan: removed [remove_dangling] ties and buffers of the RTL's scan_out"

# SCAN ENABLE TREE
# Groups of 8 SCE pins in chain order are neighbours, so each group gets a leaf buffer at its
# centre, and the buffers are grouped the same way up to the port buffer. The groups keep within
# the fanout limit of 8.
proc centre_of {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $iterms]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $iterms]}]
    }
    return [list [expr {int($x)}] [expr {int($y)}]]
}
set block [ord::get_db_block]
set loads [lmap inst [concat {*}$chains] {$inst findITerm SCE}]
set level 0
while {[llength $loads] > 8} {
    set master [[ord::get_db] findMaster [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]]
    set inputs {}
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        set group [lrange $loads $first [expr {$first + 7}]]
        set name "scan_enable_${level}_[expr {$first / 8}]"
        set buffer [odb::dbInst_create $block $master ${name}_buffer]
        set net [odb::dbNet_create $block $name]
        [$buffer findITerm X] connect $net
        foreach iterm $group { $iterm connect $net }
        $buffer setLocation {*}[centre_of $group]
        $buffer setPlacementStatus PLACED
        lappend inputs [$buffer findITerm A]
    }
    set loads $inputs
    incr level
}
foreach iterm $loads { $iterm connect $enable }
puts "scan: scan_en tree of $level levels"

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design -match_cell_footprint
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
engine_check_supplies
engine_check_constraints

# CHAIN LIST
# Each chain is traced again from scan_in to scan_out through the netlist as it now stands, across
# any buffers that repair put on the scan wires, so the list holds what was built.
proc next_flop {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                lappend nets [output_net $inst]
            }
        }
    }
    if {[llength $found] > 1} { error "[llength $found] scan inputs hang on one scan output" }
    return [lindex $found 0]
}
set list_file [open $engine_build/scan_chains.txt w]
puts $list_file "chain\torder\tinstance"
set traced 0
foreach index {0 1} expected $chains {
    set net [buffer_past [port_net "scan_in\[$index\]"]]
    set position 0
    for {set flop [next_flop $net]} {$flop ne ""} {set flop [next_flop $net]} {
        if {$flop ne [lindex $expected $position]} { error "chain $index breaks at position $position ([$flop getName])" }
        puts $list_file "$index\t$position\t[$flop getName]"
        incr position
        set net [[$flop findITerm Q] getNet]
    }
    if {$position != [llength $expected]} { error "chain $index traced $position of [llength $expected] flops" }
    set tail [[output_buffer [port_net "scan_out\[$index\]"]] getNet]
    if {![reaches $tail $net]} { error "chain $index does not reach scan_out\[$index\]" }
    incr traced $position
    puts "scan chain $index: $position flops"
}
close $list_file
if {$traced != [llength $flops]} { error "chains hold $traced of [llength $flops] scan flops" }

engine_stage_report scan
write_db $engine_build/scan.odb
