source [file join [file dirname [info script]] common.tcl]

# An ECO on the routed database of the frozen level. ECO_SCRIPT edits the netlist and lists the cells that it
# added in eco_cells and the nets whose pins it changed in eco_nets. Cells of the start database keep their
# places, and only the changed nets are routed again. Without a script the level keeps its database and takes its
# partitions' new views and GDS. The results go to BUILD_DIR/route, in the frozen stage's names, so that the views,
# netlist and sign-off steps read them as they read a routed level.
set frozen_dir [file normalize [env_or FROZEN_DIR $root_dir/build/$level]]
set eco_script [env_or ECO_SCRIPT ""]
load_corners $frozen_dir/route/final.odb {slow fast}
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
foreach corner {slow fast} {
  read_spef -corner $corner $frozen_dir/route/final.spef
}
file mkdir $build_dir/route
set block [ord::get_db_block]

# EDITS
set eco_cells {}
set eco_nets {}
global_route -start_incremental
if {$eco_script ne ""} {
  source [file normalize $eco_script]
}
puts "eco: [llength $eco_cells] cells added, [llength $eco_nets] nets changed"

if {[llength $eco_cells] || [llength $eco_nets]} {
  # PLACEMENT
  # The start cells are locked while the new ones are legalized beside them.
  remove_fillers
  set released {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $eco_cells} {
      $inst setPlacementStatus LOCKED
      lappend released $inst
    }
  }
  detailed_placement
  foreach inst $released {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # ROUTING
  foreach net $eco_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/route/drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
} else {
  global_route -end_incremental
  close [open $build_dir/route/drc.rpt w]
}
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
foreach child $hard_blocks {
  lappend gds_files $blocks_dir/$child/route/final.gds
}
exec [env_or PYTHON_EXE python3] $root_dir/scripts/merge_gds.py $platform_dir/KLayout/asap7.lyt \
  $build_dir/route/final.def $build_dir/route/final.gds --lef {*}$lef_files --gds {*}$gds_files \
  --empty fakeram* >@ stdout 2>@ stderr

# FAULTS
set report [open $build_dir/route/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
set unrouted [unrouted_nets $block]
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts "router violations: $violations"
puts "unrouted nets: [llength $unrouted] [lrange $unrouted 0 9]"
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
  error "eco: [join $faults {; }]"
}
