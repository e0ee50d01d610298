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

# PARTITION CLOCK PINS
# The tree builder reaches the partitions' clock pins early enough that their port registers were clocked 24 to
# 38 ps ahead of the top's own registers, and hold repair then put thousands of buffers on the paths out of the
# partitions. Buffers at each partition's clock pin delay it until its port registers, at the partition's own
# arrival from the pin, meet the top's mean arrival at the slow corner.
if {[llength $hard_blocks] > 0} {
  source $flow_dir/clock_arrival.tcl
  estimate_parasitics -placement
  set top_mean [mean_register_arrival [register_clock_pins] slow]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $hard_blocks} {
      continue
    }
    set path $blocks_dir/$master/abstract/${master}_slow.clock
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {mean_arrival_ps ([-0-9.]+)} $text -> inner]} {
      error "no port register arrival in $path"
    }
    set pin [get_pins [$inst getName]/clk]
    set start [expr {[register_arrival $pin slow] + $inner - $top_mean}]
    set offset $start
    set added {}
    while {$offset < -$clock_balance_step / 2 && [llength $added] < $clock_balance_limit} {
      insert_buffer -load_pins $pin -buffer_cell [lindex $clock_balance_buffers 0] -buffer_name clock_balance \
        -net_name clock_balance_net
      set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]

      # The buffer's size that leaves the least offset
      set best {}
      foreach cell $clock_balance_buffers {
        replace_cell $buffer $cell
        estimate_parasitics -placement
        set trial [expr {[register_arrival $pin slow] + $inner - $top_mean}]
        if {$best eq "" || abs($trial) < abs([lindex $best 1])} {
          set best [list $cell $trial]
        }
      }
      replace_cell $buffer [lindex $best 0]
      estimate_parasitics -placement
      set offset [lindex $best 1]
      lappend added [lindex $best 0]
    }
    puts [format "clock balance %s: port registers %.1f ps from the top's mean, %.1f ps after %s" \
      [$inst getName] $start $offset [expr {[llength $added] ? $added : "no buffer"}]]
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

check_spares
save_checkpoint $build_dir/cts/cts.odb

# REPORTS
report_stage cts
