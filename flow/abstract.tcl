source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_arrival.tcl]

# One corner a session: with several loaded, every view takes the slow clock-to-output. PLACED_VIEWS takes the
# views from the placement, for early work at the top; its clock latency is the ideal one.
set routed [expr {[env_or PLACED_VIEWS ""] eq ""}]
if {$routed} {
  load_checkpoint $build_dir/route/final.odb
} else {
  load_checkpoint $build_dir/place/placed.odb
}

# MODEL CONSTRAINTS
# The driving cells stay out, or every arc of the model counts the clock port's driver.
file mkdir $build_dir/abstract
set model_sdc $build_dir/abstract/model.sdc
set source [open $sdc_file]
set target [open $model_sdc w]
foreach line [split [read $source] \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target
set ::clock_tree_built $routed
read_sdc $model_sdc
source $platform_dir/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $build_dir/route/final.spef
} else {
  estimate_parasitics -placement
}

# CLOCK ARRIVAL AT THE PORT REGISTERS
# The top's tree reads it to clock this partition's port registers together with the top's own registers.
if {$routed} {
  set pins [register_clock_pins 1]
  set arrival [open $build_dir/abstract/${level}_$corner.clock w]
  puts $arrival [format "port_registers %d mean_arrival_ps %.1f" [llength $pins] [mean_register_arrival $pins]]
  close $arrival
}

# VIEWS
write_timing_model -library_name ${level}_$corner $build_dir/abstract/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$level.lef
}
