source [file join [file dirname [info script]] common.tcl]

load_corners $build_dir/cts/cts.odb {slow fast}
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_routing_layer-$max_routing_layer
file mkdir $build_dir/groute

# PORT BUFFERS
# Every port gets a buffer ahead of the repairs, so that they size it and time the paths with it, and again after
# the last repair for any port whose buffer a repair took out. An input passes when it meets buffers and inverters
# alone, an output when one of them drives it.
proc buffer_ports {} {
  set block [ord::get_db_block]
  set added 0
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
      insert_buffer -net [get_nets [$net getName]] -buffer_cell $::port_buffer -buffer_name port_buffer \
        -net_name port_net
      incr added
    }
  }
  return $added
}

if {[info exists port_buffer]} {
  puts "port buffers before repair: [buffer_ports]"
  detailed_placement
}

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

if {[info exists port_buffer]} {
  puts "port buffers after repair: [buffer_ports]"
}

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose

check_spares
save_checkpoint $build_dir/groute/groute.odb

# REPORTS
report_stage groute
