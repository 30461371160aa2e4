set views $::env(ENGINE_VIEWS)
set stage $::env(ENGINE_VIEW_STAGE)
set view $::env(ENGINE_VIEW)
file mkdir $views

read_db $::env(ENGINE_VIEW_BUILD)/$stage.odb
set design [[ord::get_db_block] getName]

# ABSTRACT
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  exit
}

# ONE CORNER
# Only this corner's Liberty is loaded. With several corners in one session
# the fast view gets the slow clock-to-output, which hides hold at the top.
foreach liberty $::env([string toupper $view]_LIB_FILES) {
  read_liberty $liberty
}

# CONSTRAINTS
# The clock port gets no driving cell, because write_timing_model adds that
# cell's delay to every arc of the view.
rename set_driving_cell set_driving_cell_on_ports
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  if {[llength $ports] > 0} {
    set_driving_cell_on_ports {*}[lrange $args 0 end-1] $ports
  }
}

tee -quiet -variable sdc_log [list read_sdc $::env(ENGINE_VIEW_SDC)]
puts $sdc_log
if {[regexp {WARNING STA-} $sdc_log]} {
  error "the engine SDC names objects that are not in $stage.odb"
}

# The top derates every cell arc, this block's too, so the view carries none
# to avoid applying the aging derate twice.
unset_timing_derate

# PARASITICS AND CLOCKS
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(ENGINE_VIEW_BUILD)/$stage.spef]} {
  read_spef $::env(ENGINE_VIEW_BUILD)/$stage.spef
} else {
  estimate_parasitics -placement
}

if {$stage ni {floorplan pdn place}} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# TIMING VIEW
write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib
