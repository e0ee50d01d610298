# Run from the project's root as: LEVEL=rxr_slice STAGE=route openroad -no_init -exit scripts/clock_skew.tcl
source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

# The DEF serves every router.
set stage [env_or STAGE route]
set checkpoint [dict get {cts cts/cts.def route route/final.def} $stage]
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [corner_lib_files $corner] {
    read_liberty -corner $corner $lib
  }
}
foreach lef $lef_files {
  read_lef $lef
}
read_def $build_dir/$checkpoint
set report_file [env_or SKEW_REPORT $build_dir/$stage/clock_skew.rpt]
file mkdir [file dirname $report_file]

# Arrivals count from the clock pin with the driving cells left out, because at the top a partition's clock pin
# is driven by the top's tree and not by the driver that the partition's own constraints assume.
set model_sdc [file rootname $report_file].sdc
set source [open $sdc_file]
set target [open $model_sdc w]
foreach line [split [read $source] \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target
set sdc_file $model_sdc
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
if {$stage eq "route"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/route/final.spef
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Arrival of the rising clock edge at a pin, midway between early and late, as sign-off takes it.
proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc statistics {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $values]}]
  list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# PARTITION PINS
# At the top the tree ends at each partition's clock pin, which counts as none of the top's registers.
set partition_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $hard_blocks} {
    dict set partition_pins [$inst getName]/clk $master
  }
}

# REGISTERS
# Port registers are those that an input other than the clock and scan_en reaches, and those that reach an output.
set registers {}
set port_registers {}
set srams {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {$master in $hard_blocks} {
    continue
  } elseif {[string match fakeram* $master]} {
    lappend srams $pin
  } elseif {![string match ICG* $master]} {
    dict set registers [get_full_name $cell] $pin
  }
}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend inputs $port
  }
}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $registers $name]} {
    dict set port_registers $name [dict get $registers $name]
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $registers $name]} {
    dict set port_registers $name [dict get $registers $name]
  }
}

# REPORT
set report [open $report_file w]
foreach channel [list stdout $report] {
  puts $channel [format "%d registers, %d on port paths, %d SRAMs" [dict size $registers] \
    [dict size $port_registers] [llength $srams]]
}
foreach corner {slow fast} {
  set all [lmap pin [dict values $registers] {arrival $pin $corner}]
  lassign [statistics $all] mean low high
  set ports [lmap pin [dict values $port_registers] {arrival $pin $corner}]
  lassign [statistics $ports] port_mean port_low port_high
  set worst 0.0
  foreach value $ports {
    set worst [expr {max($worst, abs($value - $mean))}]
  }
  set sram_arrivals [lmap pin $srams {arrival $pin $corner}]
  foreach channel [list stdout $report] {
    puts $channel [format "%s: insertion mean %.1f ps, registers %.1f to %.1f ps (skew %.1f)" \
      $corner $mean $low $high [expr {$high - $low}]]
    puts $channel [format "%s: port registers mean %.1f ps, %.1f to %.1f ps, at most %.1f ps from the mean" \
      $corner $port_mean $port_low $port_high $worst]
    if {[llength $sram_arrivals] > 0} {
      lassign [statistics $sram_arrivals] sram_mean sram_low sram_high
      puts $channel [format "%s: SRAM clock pins %.1f to %.1f ps" $corner $sram_low $sram_high]
    }
  }
  dict for {pin master} $partition_pins {
    set value [arrival [get_pins $pin] $corner]
    foreach channel [list stdout $report] {
      puts $channel [format "%s: partition clock pin %s (%s) at %.1f ps" $corner $pin $master $value]
    }
  }
}
close $report
