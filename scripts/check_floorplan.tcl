# Run by openroad: openroad -no_init -exit scripts/check_floorplan.tcl
# The placed DEF of a level can be replaced by setting DEF_<level>.
set script [file normalize [info script]]
set root_dir [file dirname [file dirname $script]]
set flow_dir $root_dir/flow
set build_dir [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "$root_dir/build"}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set levels {rxr_slice rxr_place rxr_top}
set partition_levels {rxr_slice rxr_place}
set slvt_limit 0.25

# ALL LEVELS
# Each level is checked in an openroad session of its own.
if {![info exists ::env(CHECK_LEVEL)]} {
  set failed 0
  foreach level $levels {
    set ::env(CHECK_LEVEL) $level
    if {[catch {exec [info nameofexecutable] -no_init -exit $script 2>@1} output]} {
      set failed 1
    }
    foreach line [split $output \n] {
      if {[regexp {^(PASS|FAIL) |rror} $line]} {
        puts $line
      }
    }
  }
  if {$failed} {
    puts "check_floorplan: FAILED"
    exit 1
  }
  puts "check_floorplan: passed"
  exit 0
}

set level $::env(CHECK_LEVEL)
set misses 0

proc result {ok item text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $::level $item: $text"
  if {!$ok} {
    incr ::misses
  }
}

proc finish {} {
  exit [expr {$::misses > 0}]
}

# SETTINGS
# The flow's settings are read in an interpreter of their own, so that each level's
# values stay apart.
proc settings_of {level} {
  set interp [interp create]
  $interp eval [list source $::flow_dir/floorplan_settings.tcl]
  $interp eval [list source $::flow_dir/settings/$level.tcl]
  return $interp
}
set settings [settings_of $level]
proc setting {name} {
  return [$::settings eval [list set $name]]
}

# INPUTS
set def_file [expr {[info exists ::env(DEF_$level)] ? $::env(DEF_$level) : "$build_dir/$level/place/placed.def"}]
set lef_files [list \
  $platform_dir/lef/asap7_tech_1x_201209.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro [dict keys [setting macro_slots]] {
  lappend lef_files $platform_dir/lef/$macro.lef
}
foreach block [setting hard_blocks] {
  lappend lef_files $build_dir/$block/abstract/$block.lef
}
set missing {}
foreach file [concat $lef_files [list $def_file]] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
result [expr {[llength $missing] == 0}] inputs [expr {[llength $missing] ? "missing [join $missing {, }]" : $def_file}]
if {[llength $missing] > 0} {
  finish
}
foreach lef $lef_files {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[um [$box xMin]] < $x1 && [um [$box xMax]] > $x0 && [um [$box yMin]] < $y1 && [um [$box yMax]] > $y0}]
}

# Side of a box on which a point lies, or "inside".
proc side_of {x y x0 y0 x1 y1} {
  set distances [list [expr {$x - $x0}] left [expr {$x1 - $x}] right [expr {$y - $y0}] bottom [expr {$y1 - $y}] top]
  lassign [lsort -real -stride 2 -index 0 $distances] distance best
  return [expr {$distance < 1.0 ? $best : "inside"}]
}

# CELL CLASSES
set std_cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]] \
              && ![string match DECAP* [$master getName]]} {
    lappend std_cells $inst
  }
}

# DIE
set die [$block getDieArea]
if {$level eq "rxr_top"} {
  set expected [setting die_box]
} else {
  set expected [concat {0 0} [setting partition_size($level)]]
}
lassign $expected ex0 ey0 ex1 ey1
set ok [expr {abs([um [$die xMin]] - $ex0) < 0.001 && abs([um [$die yMin]] - $ey0) < 0.001 \
                && abs([um [$die xMax]] - $ex1) < 0.001 && abs([um [$die yMax]] - $ey1) < 0.001}]
result $ok outline [format "die %.3f x %.3f um, settings %.3f x %.3f um" \
  [um [$die dx]] [um [$die dy]] [expr {$ex1 - $ex0}] [expr {$ey1 - $ey0}]]

# UTILIZATION
# Standard cells over the core less the macros and their halos.
if {$level in $partition_levels} {
  set halo [expr {int([setting macro_halo] * $dbu)}]
  set core [$block getCoreArea]
  set free [odb::newSetFromRect [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  foreach inst $macros {
    set box [$inst getBBox]
    set free [odb::subtractSet $free [odb::newSetFromRect [expr {[$box xMin] - $halo}] \
      [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]]
  }
  set free_area 0.0
  foreach rect [odb::getRectangles $free] {
    set free_area [expr {$free_area + [um [$rect dx]] * [um [$rect dy]]}]
  }
  set cell_area 0.0
  foreach inst $std_cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set target [setting target_utilization($level)]
  set tolerance [setting utilization_tolerance]
  set utilization [expr {$cell_area / $free_area}]
  result [expr {abs($utilization - $target) <= $tolerance}] utilization \
    [format "%.1f %% of %.0f um2 free core, target %.0f +/- %.0f %%" [expr {100 * $utilization}] \
      $free_area [expr {100 * $target}] [expr {100 * $tolerance}]]
}

# KEEP-OUT
# A partition is held to the keep-out through its box in the die.
lassign [setting keepout_box] kx0 ky0 kx1 ky1
set intruders {}
if {$level eq "rxr_top"} {
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $kx0 $ky0 $kx1 $ky1]} {
      lappend intruders [$inst getName]
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[overlaps $box $kx0 $ky0 $kx1 $ky1]} {
          lappend intruders [$bterm getName]
        }
      }
    }
  }
} else {
  foreach entry [setting partitions] {
    lassign $entry name master x y
    if {$master ne $level} {
      continue
    }
    lassign [setting partition_size($level)] width height
    if {$x < $kx1 && $x + $width > $kx0 && $y < $ky1 && $y + $height > $ky0} {
      lappend intruders $name
    }
  }
}
result [expr {[llength $intruders] == 0}] keep-out \
  [expr {[llength $intruders] ? "inside: [join [lrange $intruders 0 9] {, }]" : "nothing inside $kx0 $ky0 $kx1 $ky1"}]

# PIN SIDES
set regions [setting pin_regions]
set wrong {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set region ""
  foreach entry $regions {
    foreach pattern [lrange $entry 3 end] {
      if {$region eq "" && [string match $pattern $name]} {
        set region $entry
      }
    }
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set side [side_of $x $y [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
    lassign $region edge begin end
    set along [expr {$edge in {left right} ? $y : $x}]
    incr checked
    if {$region eq "" || $side ne $edge || $along < $begin - 0.5 || $along > $end + 0.5} {
      lappend wrong "$name ($side)"
    }
  }
}
result [expr {[llength $wrong] == 0 && $checked > 0}] pin-sides \
  [expr {[llength $wrong] ? "[llength $wrong] off their edge: [join [lrange $wrong 0 9] {, }]" : "$checked pins on their edges"}]

# MACRO ORIENTATIONS
# Each slot of the settings holds one macro, and every macro's pin edge (the west
# edge of the unturned SRAM) faces the side where the standard cells lie.
set sx 0.0
foreach inst $std_cells {
  set sx [expr {$sx + [um [lindex [$inst getLocation] 0]]}]
}
set cells_x [expr {[llength $std_cells] ? $sx / [llength $std_cells] : 0}]
set wrong {}
set count 0
dict for {master slots} [setting macro_slots] {
  set names {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  set names [lsort -dictionary $names]
  if {[llength $names] != [llength $slots]} {
    lappend wrong "$master: [llength $names] for [llength $slots] slots"
    continue
  }
  foreach name $names slot $slots {
    lassign $slot x y orient
    set inst [$block findInst $name]
    set box [$inst getBBox]
    incr count
    if {abs([um [$box xMin]] - $x) > 0.001 || abs([um [$box yMin]] - $y) > 0.001 || [$inst getOrient] ne $orient} {
      lappend wrong "$name at [um [$box xMin]] [um [$box yMin]] [$inst getOrient]"
      continue
    }
    set pins_east [expr {[$inst getOrient] in {MY R180}}]
    set centre [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    if {$pins_east != ($cells_x > $centre)} {
      lappend wrong "$name pin edge faces away from the logic"
    }
  }
}
if {$level eq "rxr_top"} {
  lassign [setting die_box] dx0 dy0 dx1 dy1
  foreach entry [setting partitions] {
    lassign $entry name master x y orient
    set inst [$block findInst $name]
    incr count
    if {$inst eq "NULL"} {
      lappend wrong "$name missing"
      continue
    }
    set box [$inst getBBox]
    if {abs([um [$box xMin]] - $x) > 0.001 || abs([um [$box yMin]] - $y) > 0.001 || [$inst getOrient] ne $orient} {
      lappend wrong "$name at [um [$box xMin]] [um [$box yMin]] [$inst getOrient]"
    }
  }
  # slice ports face the channel between the columns
  set columns {}
  foreach entry [setting partitions] {
    if {[lindex $entry 1] eq "rxr_slice"} {
      lappend columns [lindex $entry 2]
    }
  }
  set columns [lsort -real -unique $columns]
  lassign [setting partition_size(rxr_slice)] slice_width
  set channel [expr {([lindex $columns 0] + $slice_width + [lindex $columns end]) / 2}]
  foreach entry [setting partitions] {
    lassign $entry name master
    if {$master ne "rxr_slice"} {
      continue
    }
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set sum 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_box [$iterm getBBox]
      set sum [expr {$sum + [um [$pin_box xMin]]}]
      incr pins
    }
    set pin_x [expr {$sum / max($pins, 1)}]
    set centre [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    if {($pin_x > $centre) != ($channel > $centre)} {
      lappend wrong "$name ports face away from the channel"
    }
  }
}
result [expr {[llength $wrong] == 0 && $count > 0}] macro-orientation \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 9] {, }] : "$count macros in their slots, pin edges toward the logic"}]

# CHANNELS
# The gap from each partition to its nearest neighbour east and north.
if {$level eq "rxr_top"} {
  set boxes {}
  foreach entry [setting partitions] {
    set inst [$block findInst [lindex $entry 0]]
    if {$inst ne "NULL"} {
      set box [$inst getBBox]
      lappend boxes [list [lindex $entry 0] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  set wide {}
  set widest 0.0
  foreach a $boxes {
    lassign $a name ax0 ay0 ax1 ay1
    set east 1e9
    set north 1e9
    foreach b $boxes {
      lassign $b other bx0 by0 bx1 by1
      if {$other eq $name} {
        continue
      }
      if {$by0 < $ay1 && $by1 > $ay0 && $bx0 >= $ax1} {
        set east [expr {min($east, $bx0 - $ax1)}]
      }
      if {$bx0 < $ax1 && $bx1 > $ax0 && $by0 >= $ay1} {
        set north [expr {min($north, $by0 - $ay1)}]
      }
    }
    foreach gap [list $east $north] {
      if {$gap < 1e9} {
        set widest [expr {max($widest, $gap)}]
        if {$gap > [setting max_channel]} {
          lappend wide "$name [format %.2f $gap]"
        }
      }
    }
  }
  result [expr {[llength $wide] == 0 && [llength $boxes] > 1}] channels \
    [expr {[llength $wide] ? "wider than [setting max_channel] um: [join $wide {, }]" : [format "widest %.2f um" $widest]}]
}

# SCAN FLOPS AND CHAINS
# The spare flops that the place stage lists stay off the chains. Its list lies beside the placed DEF, and one
# level above a routed one.
set spare_list [file normalize [file dirname $def_file]/../place/spares.txt]
set spares {}
if {[file exists $spare_list]} {
  set channel [open $spare_list]
  foreach line [split [string trim [read $channel]] \n] {
    dict set spares [lindex $line 0] [lindex $line 1]
  }
  close $channel
}
set plain {}
set scan 0
set spare_flops 0
foreach inst $std_cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    if {[dict exists $spares [$inst getName]] && [dict get $spares [$inst getName]] eq $master} {
      incr spare_flops
    } else {
      lappend plain "[$inst getName] ($master)"
    }
  } elseif {[string match SDFH* $master]} {
    incr scan
  }
}
if {[dict size $spares] == 0} {
  result 0 scan-flops "no spare list at $spare_list"
} else {
  result [expr {[llength $plain] == 0 && $scan > 0}] scan-flops \
    [expr {[llength $plain] ? "[llength $plain] without scan: [join [lrange $plain 0 4] {, }]" : "$scan scan flops and $spare_flops listed spare flops, no other register"}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set sync_patterns [setting sync_first_stages]
set on_chain 0
set faults {}
for {set k 0} {$k < [setting scan_chains]} {incr k} {
  set bterm [$block findBTerm "scan_out\[$k\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend faults "scan_out\[$k\] unconnected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set end ""
  while {$end eq ""} {
    if {"scan_in\[$k\]" in [lmap term [$net getBTerms] {$term getName}]} {
      set end "scan_in\[$k\]"
      break
    }
    set out [driver_of $net]
    if {$out eq ""} {
      set end "undriven net [$net getName]"
      break
    }
    set inst [$out getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {$last eq ""} {
        set last [$inst getName]
      }
      incr length
      set net [[$inst findITerm SI] getNet]
      if {$net eq "NULL"} {
        set end "open SI at [$inst getName]"
      }
    } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } elseif {[[$inst getMaster] isBlock]} {
      set end "[$inst getName]/[[$out getMTerm] getName]"
    } else {
      set end "$master [$inst getName]"
    }
  }
  incr on_chain $length
  if {![string match scan_in* $end] && !([string match */scan_out* $end] && $level eq "rxr_top")} {
    lappend faults "chain $k starts at $end"
  }
  foreach pattern $sync_patterns {
    if {[string match $pattern $last]} {
      lappend faults "chain $k ends on $last"
    }
  }
}
result [expr {[llength $faults] == 0 && $on_chain == $scan}] scan-chains \
  [expr {[llength $faults] ? [join $faults {, }] : "$on_chain of $scan scan flops on [setting scan_chains] chains"}]

# ROUTING LAYERS
# Partitions route to M6 with their supply pins there, the top to M7, and M8 and M9
# carry the grid alone.
set expected_top [expr {$level eq "rxr_top" ? "M7" : "M6"}]
set faults {}
if {[setting max_routing_layer] ne $expected_top} {
  lappend faults "signal layers end at [setting max_routing_layer]"
}
if {$level ne "rxr_top" && [setting pdn_pin_layer] ne "M6"} {
  lappend faults "supply pins on [setting pdn_pin_layer]"
}
set tech [ord::get_db_tech]
set top_number [[$tech findLayer $expected_top] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? [[$tech findLayer M6] getRoutingLevel] : $top_number}]
      if {$level eq "rxr_top" && [$bterm getSigType] in {POWER GROUND}} {
        set limit 9
      }
      if {[$layer getRoutingLevel] > $limit} {
        lappend faults "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
set grid_layers {}
# Routed wires are walked with the decoder, because dbWire gives Tcl no list of its shapes.
set decoder [odb::dbWireDecoder]
set segment_codes [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_RECT]
foreach net [$block getNets] {
  set special [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia] || $layer eq "NULL"} {
        continue
      }
      set number [$layer getRoutingLevel]
      if {$special && $number > 0 && [$layer getName] ni $grid_layers} {
        lappend grid_layers [$layer getName]
      }
      if {!$special || ($level ne "rxr_top" && $number > 6)} {
        lappend faults "[$net getName] on [$layer getName]"
      }
    }
  }
  if {!$special && [$net getWire] ne "NULL"} {
    $decoder begin [$net getWire]
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$code in $segment_codes && [[$decoder getLayer] getRoutingLevel] > $top_number} {
        lappend faults "[$net getName] on [[$decoder getLayer] getName]"
        break
      }
    }
  }
}
if {$level eq "rxr_top" && ("M8" ni $grid_layers || "M9" ni $grid_layers)} {
  lappend faults "no grid on M8 and M9"
}
result [expr {[llength $faults] == 0}] routing-layers \
  [expr {[llength $faults] ? [join [lrange [lsort -unique $faults] 0 9] {, }] : "signals to $expected_top, grid on [join [lsort $grid_layers] { }]"}]

# THRESHOLD VOLTAGE MIX
set slvt 0
foreach inst $std_cells {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {[llength $std_cells] ? double($slvt) / [llength $std_cells] : 1.0}]
result [expr {$share <= $slvt_limit && [llength $std_cells] > 0}] slvt-share \
  [format "%d of %d cells, %.1f %% (at most %.0f %%)" $slvt [llength $std_cells] [expr {100 * $share}] [expr {100 * $slvt_limit}]]

finish
