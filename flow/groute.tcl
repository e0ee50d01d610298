source [file join [file dirname [info script]] common.tcl]

load_corners $build_dir/cts/cts.odb {slow fast}
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
file mkdir $build_dir/groute

# GLOBAL ROUTE
global_route -congestion_report_file $build_dir/groute/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
if {[info exists hold_cells]} {
  unset_dont_use $hold_cells
}
repair_timing -hold -hold_margin $hold_margin
if {[info exists hold_cells]} {
  set_dont_use $hold_cells
}

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose

save_checkpoint $build_dir/groute/groute.odb

# REPORTS
report_stage groute
