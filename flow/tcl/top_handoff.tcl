source build/grade/grade.tcl
set handoff $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
file mkdir $handoff

read_db build/vardar_azc/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ABSTRACT
# write_abstract_lef gives the bounding box as SIZE and one obstruction over all of it on every
# layer, the notch included. Each such obstruction is cut down to the L, and the L is repeated on
# OVERLAP, so that the chip can place the frame-memory controller in the notch.
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $handoff/vardar_azc.lef.box

    set points {}
    set vector [[$block getDieAreaPolygon] getPoints]
    for {set i 0} {$i < [$vector size]} {incr i} {
        set point [$vector get $i]
        lappend points [list [expr {[$point getX] / double($dbu)}] [expr {[$point getY] / double($dbu)}]]
    }
    lappend points [lindex $points 0]

    # One rectangle for each run of the outline between two vertex heights
    set rectangles {}
    set heights [lsort -real -unique [lmap point $points {lindex $point 1}]]
    foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
        set middle [expr {($bottom + $top) / 2.0}]
        set edges {}
        foreach first [lrange $points 0 end-1] second [lrange $points 1 end] {
            lassign $first x1 y1
            lassign $second x2 y2
            if {$x1 == $x2 && $middle > min($y1, $y2) && $middle < max($y1, $y2)} { lappend edges $x1 }
        }
        foreach {left right} [lsort -real $edges] {
            lappend rectangles [format "     RECT  %.3f %.3f %.3f %.3f ;" $left $bottom $right $top]
        }
    }

    set box [$block getDieArea]
    set outline [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    set source [open $handoff/vardar_azc.lef.box]
    set lines [split [read $source] \n]
    close $source
    set result {}
    set in_obstruction 0
    set replaced 0
    foreach line $lines {
        if {[string trim $line] eq "OBS"} {
            set in_obstruction 1
            lappend result $line "    LAYER OVERLAP ;" {*}$rectangles
            continue
        }
        if {$in_obstruction && [string trim $line] eq "END"} { set in_obstruction 0 }
        if {$in_obstruction && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
            if {[lmap value [list $x1 $y1 $x2 $y2] {expr {double($value)}}] ne $outline} {
                error "write_abstract_lef gave an obstruction that is not the bounding box: $line"
            }
            lappend result {*}$rectangles
            incr replaced
            continue
        }
        lappend result $line
    }
    if {!$replaced} { error "write_abstract_lef gave no obstruction over the bounding box" }
    set target [open $handoff/vardar_azc.lef w]
    puts -nonewline $target [join $result \n]
    close $target
    file delete $handoff/vardar_azc.lef.box
    puts "abstract: $replaced layers cut down to [llength $rectangles] rectangles of the L"
    exit
}

# ONE CORNER
# Only this corner's Liberty is loaded, the engine's view of the same corner among it. Sign-off's
# extraction of the final database is read before the SDC, whose port budgets count from the mean
# clock arrival.
set role [dict get {slow_aged slow typ typical fast fast func slow shift slow} $view]
set corner $grade_corner($role)
foreach liberty $::env(HANDOFF_LIBERTY) {
    read_liberty $liberty
}
read_spef $::env(HANDOFF_SPEF_DIR)/$corner.spef

# CONSTRAINTS
# The mode's SDC is written out flat at the slow corner, aging derate included.
set ::env(SIGNOFF_ROLE) $role
set ::env(SIGNOFF_MODE) [expr {$view in {func shift} ? $view : "func"}]
set ::clock_tree_built 1

# write_timing_model counts a port's driving cell into every arc of the view, and the chip then adds
# its own driver's delay into the view's pin load. On line_data[0], whose port drives a 16-drive
# repeater, that was 0.077 ns at the slow aged corner, and the ideal edge that the clock port then
# had gave another 0.042 ns: the view's setup arc was 0.119 ns pessimistic and its hold arc 0.111 ns
# optimistic against sign-off timing (release 1.1). So a timing view is written with no driving cell
# on any port. Its arcs are scalar in the input slew, so each input, the clocks too, gets the slews
# that the SDC's driving cell gives at the port instead: phase "slews" measures them in a session of
# its own, since a driving cell cannot be taken back.
set ::phase [expr {[info exists ::env(HANDOFF_PHASE)] ? $::env(HANDOFF_PHASE) : "view"}]
if {$view ni {func shift}} {
    set slews $::env(HANDOFF_WORK)/vardar_azc_$view.slews.tcl
    rename set_driving_cell set_driving_cell_on_ports
    proc set_driving_cell {args} {
        if {$::phase eq "slews"} { set_driving_cell_on_ports {*}$args }
    }
}

tee -quiet -variable sdc_log {read_sdc constraints/vardar_azc.sdc}
puts $sdc_log
if {[regexp {WARNING STA-} $sdc_log]} {
    error "the top SDC names objects that are not in final.odb"
}

if {$view in {func shift}} {
    write_sdc -no_timestamp $handoff/vardar_azc_$view.sdc
    exit
}

# INPUT SLEWS
if {$::phase eq "slews"} {
    file mkdir $::env(HANDOFF_WORK)
    set out [open $slews.new w]
    puts $out "# Generated by flow/tcl/top_handoff.tcl: the slews of the SDC's driving cells at the inputs"
    set count 0
    foreach port [get_ports -filter "direction==input"] {
        set name [get_full_name $port]
        foreach min_max {max min} {
            foreach edge {rise fall} {
                set slew [get_property $port slew_${min_max}_$edge]
                if {![string is double -strict $slew] || $slew <= 0} { error "no $min_max $edge slew at input $name" }
                puts $out [format "set_input_transition -%s -%s %.5f \[get_ports {%s}\]" $edge $min_max $slew $name]
            }
        }
        incr count
    }
    close $out
    file rename -force $slews.new $slews
    puts "slews: $count inputs"
    exit
}
if {![file exists $slews]} { error "no input slews at $slews" }
source $slews

# TIMING VIEW
# write_timing_model drops every set_timing_derate, so the grade's derates go into the delays. Each
# delay arc of the graph is annotated with its own delay times the derate, cell or net, early into
# the minimum and late into the maximum, with the outputs unloaded as write_timing_model times them.
# Timing checks keep their own values, because the grade sets no check derate. A derated SDF is no
# substitute: read_sdf gives a cell's unconditional IOPATH to its conditional arcs as well, and
# merges the input edges of non-unate arcs.
set work $::env(HANDOFF_WORK)
file mkdir $work
set_load 0 [all_outputs]
sta::find_delays
set scene [sta::cmd_scene]
set delay_roles {wire combinational {Reg Clk to Q} {Reg Set/Clr} {Latch En to Q} {Latch D to Q} \
    {tristate enable} {tristate disable}}
set check_roles {setup hold recovery removal width period skew nochange}
set annotated 0
set vertices [sta::vertex_iterator]
while {[$vertices has_next]} {
    set edges [[$vertices next] out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        set edge_role [$edge role]
        if {$edge_role in $check_roles} continue
        if {$edge_role ni $delay_roles} { error "an edge of role $edge_role, which the derate does not cover" }
        set kind [expr {$edge_role eq "wire" ? "net" : "cell"}]
        foreach arc [$edge timing_arcs] {
            foreach {analysis side} {min early max late} {
                set delay [$edge arc_delay $arc $scene $analysis]
                sta::set_arc_delay $edge $arc $scene $analysis [expr {$delay * $grade_derate($role,${kind}_$side)}]
                incr annotated
            }
        }
    }
    $edges finish
}
$vertices finish
unset_timing_derate
puts "derate: $annotated delays annotated at the $role corner's derates"
tee -quiet -variable annotation {report_annotated_delay}
puts $annotation
if {![regexp -line {^\s+(\d+)\s+\1\s+0\s*$} $annotation]} {
    error "delays of final.odb are left without the derate"
}

# The view's load tables take the driving cell's bare table above the output's own load, so that
# part gets the late cell derate afterwards.
write_timing_model -library_name vardar_azc_$view -cell_name vardar_azc $work/vardar_azc_$view.lib
puts [exec python3 scripts/derate_view.py $work/vardar_azc_$view.lib $handoff/vardar_azc_$view.lib \
    --late $grade_derate($role,cell_late)]
