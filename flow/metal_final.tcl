source [file join [file dirname [info script]] metal_common.tcl]

# The final database is read from the spliced DEF, with both corners, as a routed level is timed.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [corner_lib_files $corner] {
    read_liberty -corner $corner $lib
  }
}
foreach lef $lef_files {
  read_lef $lef
}
read_def $spliced_def

# ROUTING CHECK
# The scratch route counted the held wires' cut ends against the copies that it saw apart, so the final layout is
# checked as a whole, into drc.rpt. Only the router's own form of the step can check without routing.
if {![run_hook routing_check]} {
  error "metal eco: no routing check: the router's hook for it is missing"
}
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
save_checkpoint $build_dir/route/final.odb

# HELD LAYOUT
# Instances, pins, supply wiring and the unchanged nets must read as in the frozen DEF, and no net may differ
# above the top layer. The comparison runs ahead of extraction, which stops at a short or an open.
set held [expr {![catch {exec [env_or PYTHON_EXE python3] $root_dir/scripts/compare_def.py \
  $frozen_dir/route/final.def $build_dir/route/final.def $changed_list $eco_top_layer --lef {*}$lef_files \
  --cut $build_dir/route/cut_nets.txt \
  >@ stdout 2>@ stderr}]}]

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

if {!$held} {
  lappend faults "the held layout differs from the frozen one"
}
if {[llength $faults] > 0} {
  error "metal eco: [join $faults {; }]"
}
