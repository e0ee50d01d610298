source [file join [file dirname [info script]] common.tcl]

load_checkpoint $build_dir/stitch/stitch.odb
read_timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# GLOBAL PLACEMENT
global_placement -timing_driven -skip_initial_place -density $place_density

# SPARE CELLS
source $flow_dir/spares.tcl

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

save_checkpoint $build_dir/place/placed.odb

# REPORTS
lassign [cell_areas] cell_area tap_area free_area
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
