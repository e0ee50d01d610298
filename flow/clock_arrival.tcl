# CLOCK ARRIVAL
# Rising edge at a register's clock pin, midway between early and late, in ps. With one corner loaded the scene
# is left out.
proc register_arrival {pin {scene ""}} {
  set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
  with_output_to_variable text [list report_arrival {*}$options -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean_register_arrival {pins {scene ""}} {
  if {[llength $pins] == 0} {
    error "no register clock pins to take a mean arrival over"
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [register_arrival $pin $scene]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Clock pins of this level's flops, without clock gates, SRAMs and partitions. With port_only set, only the
# flops that an input other than clk and scan_en reaches, or that reach an output.
proc register_clock_pins {{port_only 0}} {
  set registers {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {$master ni $::hard_blocks && ![string match fakeram* $master] && ![string match ICG* $master]} {
      dict set registers [get_full_name $cell] $pin
    }
  }
  if {!$port_only} {
    return [dict values $registers]
  }
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
      lappend inputs $port
    }
  }
  set found {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                 [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $name]} {
      dict set found $name [dict get $registers $name]
    }
  }
  return [dict values $found]
}
