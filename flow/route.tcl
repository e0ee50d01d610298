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

# ROUTER VIOLATIONS
# The stage leaves its database, views and GDS for inspection, and then fails while the router's report lists a
# violation.
set report [open $build_dir/route/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "router violations: $violations"
if {$violations > 0} {
  error "detailed routing left $violations violations, listed in $build_dir/route/drc.rpt"
}
