source [file join [file dirname [info script]] common.tcl]

load_corners $build_dir/groute/groute.odb {slow fast}
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
file mkdir $build_dir/route

# FILL
# Decaps carry M1 obstructions, so the rows are filled before the router runs rather than after.
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route/drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
run_hook routed_timing

check_spares
# The database and the DEF are written before extraction, which drops the router's patches.
save_checkpoint $build_dir/route/final.odb

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/route/final.spef
}

# REPORTS
report_stage route

# GDS
set gds_files [lmap vt {L R SL} {string cat $platform_dir/gds/asap7sc7p5t_28_ $vt _220121a.gds}]
foreach block $hard_blocks {
  lappend gds_files $blocks_dir/$block/route/final.gds
}
exec [env_or PYTHON_EXE python3] $root_dir/scripts/merge_gds.py $platform_dir/KLayout/asap7.lyt \
  $build_dir/route/final.def $build_dir/route/final.gds --lef {*}$lef_files --gds {*}$gds_files \
  --empty fakeram* >@ stdout 2>@ stderr

# UNROUTED NETS
set unrouted [unrouted_nets [ord::get_db_block]]
puts "unrouted nets: [llength $unrouted] [lrange $unrouted 0 9]"

# SLACK
# Unconstrained endpoints and constraints that match nothing are left to the early sign-off run on the placed
# layout.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]

# ROUTER VIOLATIONS
set report [open $build_dir/route/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "router violations: $violations"

# FAULTS
# The stage leaves its database and GDS for inspection, and then fails.
set faults {}
if {$violations > 0} {
  lappend faults "$violations router violations, listed in $build_dir/route/drc.rpt"
}
if {[llength $unrouted] > 0} {
  lappend faults "[llength $unrouted] unrouted nets"
}
if {$setup_slack < 0 || $hold_slack < 0} {
  lappend faults [format "negative slack (setup %.1f ps, hold %.1f ps)" $setup_slack $hold_slack]
}
if {[llength $faults] > 0} {
  error "route: [join $faults {; }]"
}
