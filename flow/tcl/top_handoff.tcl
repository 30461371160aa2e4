source build/grade/grade.tcl
set handoff $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
file mkdir $handoff

# ABSTRACT
if {$view eq "lef"} {
    read_db build/vardar_azc/final.odb
    write_abstract_lef -bloat_occupied_layers $handoff/vardar_azc.lef
    exit
}

# ONE CORNER
# Only this corner's Liberty is loaded, the engine's view of the same corner among it.
set role [dict get {slow_aged slow fast fast} $view]
set corner $grade_corner($role)
foreach liberty $::env([string toupper $role]_LIB_FILES) {
    read_liberty $liberty
}
read_db build/vardar_azc/final.odb

# CONSTRAINTS
# The functional SDC at this corner, aging derate included, written out flat for each mode.
set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1
foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc constraints/vardar_azc.sdc
    if {$role eq "slow"} { write_sdc -no_timestamp $handoff/vardar_azc_$mode.sdc }
}
set ::env(SIGNOFF_MODE) func
read_sdc constraints/vardar_azc.sdc

# PARASITICS
read_spef $::env(HANDOFF_SPEF_DIR)/$corner.spef
file copy -force $::env(HANDOFF_SPEF_DIR)/$corner.spef $handoff/vardar_azc_$role.spef

# TIMING VIEW
write_timing_model -library_name vardar_azc_$view -cell_name vardar_azc $handoff/vardar_azc_$view.lib
