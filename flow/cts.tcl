source [file join [file dirname [info script]] common.tcl]

load_corners $build_dir/place/placed.odb {slow fast}
read_timing
# The platform's clock wire values are those of the lowest layers; the tree is routed from M4 up.
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer

# TREE
# The SRAMs' clock pins stay on the net: the builder clocks them with the registers around them, where taking
# them off and joining them to a register leaf afterwards gave one leaf a 112 um wire and 360 ps of hold.
estimate_parasitics -placement
if {![run_hook clock_tree]} {
  clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers
}

# SCAN ORDER
source $flow_dir/scan_order.tcl

# TIMING AFTER THE TREE
# Port budgets count from the mean arrival at the registers once the tree is built, so the constraints are read
# again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# FLAT PORT REFERENCE
# Timed across both levels, the port budgets count from the mean clock arrival over the registers of every level,
# which lies before the top's own mean because the partitions' registers are clocked earlier. Hold on the inputs
# that reach the top's own registers is repaired here against that earlier reference. Sign-off reads the SDC as
# it is written.
if {[info exists flat_hold_inputs]} {
  dict for {ports offset} $flat_hold_inputs {
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$offset}] [get_ports $ports]
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
if {[info exists hold_cells]} {
  unset_dont_use $hold_cells
}
repair_timing -hold -hold_margin $hold_margin
if {[info exists hold_cells]} {
  set_dont_use $hold_cells
}
detailed_placement
check_placement -verbose

save_checkpoint $build_dir/cts/cts.odb

# REPORTS
report_stage cts
