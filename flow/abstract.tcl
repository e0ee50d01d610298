source [file join [file dirname [info script]] common.tcl]

# One corner a session: with several loaded, every view takes the slow clock-to-output.
load_checkpoint $build_dir/place/placed.odb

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
read_sdc $model_sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# VIEWS
write_timing_model -library_name ${level}_$corner $build_dir/abstract/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$level.lef
}
