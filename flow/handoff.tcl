source [file join [file dirname [info script]] common.tcl]

# The constraints of one mode as the routed layout reads them, with the port budgets resolved against its own clock
# arrival, so that a tool without the sign-off helper can read them.
set mode [env_or SIGNOFF_MODE func]
load_checkpoint $build_dir/route/final.odb
source $platform_dir/setRC.tcl
read_spef $build_dir/route/final.spef
set ::clock_tree_built 1
read_sdc $root_dir/constraints/mode_$mode.sdc
read_sdc $sdc_file
set_propagated_clock [all_clocks]
write_sdc -digits 3 $::env(HANDOFF_SDC)
