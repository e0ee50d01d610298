source [file join [file dirname [info script]] common.tcl]

load_corners $build_dir/cts/cts.odb {slow fast}
set ::clock_tree_built 1
read_timing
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
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
file mkdir $build_dir/groute

# GLOBAL ROUTE
global_route -congestion_report_file $build_dir/groute/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
if {[info exists slew_margin]} {
  repair_design -slew_margin $slew_margin
} else {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin
if {[info exists hold_cells]} {
  unset_dont_use $hold_cells
}
repair_timing -hold -hold_margin $hold_margin
if {[info exists hold_cells]} {
  # The delay cells drive weakly, and a long wire behind one can break the slew limit. Repair that, then hold again.
  repair_design -slew_margin 15
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_cells
}

# PORT BUFFERS
# Added after the last repair, which could take them out again. An input passes when it meets buffers and
# inverters alone, an output when one of them drives it.
if {[info exists port_buffer]} {
  set block [ord::get_db_block]
  set port_buffers 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
      continue
    }
    set buffered 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set repeater [expr {![$master isBlock] && [regexp {^(BUF|INV|HB)} [$master getName]]}]
      if {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
        set buffered [expr {$buffered && $repeater}]
      }
    }
    if {!$buffered} {
      insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer -buffer_name port_buffer \
        -net_name port_net
      incr port_buffers
    }
  }
  puts "port buffers: $port_buffers"
}

# HOLD BUFFERS BY PIN
# A buffer at each named load pin adds hold there alone, where the net also drives a setup-critical branch.
if {[info exists hold_load_pins]} {
  set hold_pins [get_pins $hold_load_pins]
  foreach pin $hold_pins {
    insert_buffer -load_pins $pin -buffer_cell $hold_load_buffer -buffer_name hold_pin_buffer \
      -net_name hold_pin_net
  }
  puts "hold buffers at load pins: [llength $hold_pins]"
}

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose

save_checkpoint $build_dir/groute/groute.odb

# REPORTS
report_stage groute
