source [file join [file dirname [info script]] common.tcl]

load_checkpoint $build_dir/stitch/stitch.odb
read_timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# GLOBAL PLACEMENT
global_placement -timing_driven -skip_initial_place -density $place_density

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

save_checkpoint $build_dir/place/placed.odb

# REPORTS
# Utilization counts standard cells over the core less macros and their halos.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set tap_area 0.0
set blocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend blocked [odb::newSetFromRect \
      [expr {[$box xMin] - int($macro_halo * $dbu)}] [expr {[$box yMin] - int($macro_halo * $dbu)}] \
      [expr {[$box xMax] + int($macro_halo * $dbu)}] [expr {[$box yMax] + int($macro_halo * $dbu)}]]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_set [odb::newSetFromRect [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set free_set $core_set
foreach box $blocked {
  set free_set [odb::subtractSet $free_set $box]
}
set free_area 0.0
foreach rect [odb::getRectangles $free_set] {
  set free_area [expr {$free_area + [$rect dx] * double([$rect dy]) / ($dbu * $dbu)}]
}
set utilization [expr {$cell_area / $free_area}]
set report [open $build_dir/place/place.rpt w]
foreach channel [list stdout $report] {
  puts $channel [format "cell area %.1f um2, taps %.1f um2, free core %.1f um2" $cell_area $tap_area $free_area]
  if {[info exists target_utilization($level)]} {
    puts $channel [format "utilization %.1f %% (target %.0f %%)" [expr {100 * $utilization}] \
      [expr {100 * $target_utilization($level)}]]
  } else {
    puts $channel [format "utilization %.1f %%" [expr {100 * $utilization}]]
  }
  puts $channel [format "setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
}
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/place/setup.rpt
report_design_area
