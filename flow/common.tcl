# PATHS
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set level $::env(LEVEL)

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set build_dir [file normalize [env_or BUILD_DIR $root_dir/build/$level]]
set netlist [env_or NETLIST $build_dir/synth/synth.v]
set sdc_file [env_or SDC_FILE $root_dir/constraints/$level.sdc]
set blocks_dir [file normalize [env_or BLOCKS_DIR $root_dir/build]]
set corner [env_or CORNER slow]

source $flow_dir/floorplan_settings.tcl
source $flow_dir/settings/$level.tcl

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# LIBRARIES
set lef_files [list \
  $platform_dir/lef/asap7_tech_1x_201209.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro [dict keys $macro_slots] {
  lappend lef_files $platform_dir/lef/$macro.lef
}
foreach block $hard_blocks {
  lappend lef_files $blocks_dir/$block/abstract/$block.lef
}

proc corner_lib_files {corner} {
  global platform_dir macro_slots hard_blocks blocks_dir
  set tag [dict get {slow SS fast FF typical TT} $corner]
  set files {}
  foreach vt {L R SL} {
    set vt_name [dict get {L LVT R RVT SL SLVT} $vt]
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt_name $tag]
    }
  }
  foreach macro [dict keys $macro_slots] {
    lappend files $platform_dir/lib/NLDM/$macro.lib
  }
  foreach block $hard_blocks {
    lappend files $blocks_dir/$block/abstract/${block}_$corner.lib
  }
  return $files
}
set lib_files [corner_lib_files $corner]

proc read_libraries {} {
  foreach lib $::lib_files {
    read_liberty $lib
  }
  foreach lef $::lef_files {
    read_lef $lef
  }
}

proc load_checkpoint {path} {
  foreach lib $::lib_files {
    read_liberty $lib
  }
  read_db $path
}

# Setup and hold are repaired together, with the slow and the fast corner in one session.
proc load_corners {path corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_lib_files $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $path
}

proc save_checkpoint {path} {
  file mkdir [file dirname $path]
  write_db $path
  write_def [file rootname $path].def
}

# HOOKS
# Where the router has a better form of a step, HOOKS_DIR/STEP.tcl stands in for the plain commands.
proc run_hook {step} {
  set dir [env_or HOOKS_DIR ""]
  if {$dir eq ""} {
    return 0
  }
  set path [file join $::root_dir $dir $step.tcl]
  if {![file exists $path]} {
    return 0
  }
  uplevel #0 [list source $path]
  return 1
}

proc read_timing {} {
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

# REPORTS
# Utilization counts standard cells over the core less macros and their halos. Fill and decap cells are left
# out.
proc cell_areas {} {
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
      set halo [expr {int($::macro_halo * $dbu)}]
      lappend blocked [odb::newSetFromRect [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set free_set [odb::newSetFromRect [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  foreach box $blocked {
    set free_set [odb::subtractSet $free_set $box]
  }
  set free_area 0.0
  foreach rect [odb::getRectangles $free_set] {
    set free_area [expr {$free_area + [$rect dx] * double([$rect dy]) / ($dbu * $dbu)}]
  }
  return [list $cell_area $tap_area $free_area]
}

# Every spare that the place stage listed is still there, as the same cell.
proc check_spares {} {
  set block [ord::get_db_block]
  set path $::build_dir/place/spares.txt
  set file [open $path]
  set missing {}
  set count 0
  foreach line [split [string trim [read $file]] "\n"] {
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      lappend missing $name
    }
    incr count
  }
  close $file
  if {$count == 0 || [llength $missing] > 0} {
    error "spares: [llength $missing] of $count in $path are gone or changed, [lrange $missing 0 4]"
  }
  puts "spares: all $count kept"
}

# Signal nets with a driver and a load but no wire. Only pins that touch on one layer, as abutting cells' pins do,
# may share a net without one.
proc unrouted_nets {block} {
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    set iterms [$net getITerms]
    set bterms [$net getBTerms]
    if {[llength $iterms] + [llength $bterms] < 2} {
      continue
    }
    if {[llength $bterms] == 0 && [pins_abut $iterms]} {
      continue
    }
    lappend unrouted [$net getName]
  }
  return $unrouted
}

proc pin_shapes {iterm} {
  set transform [[$iterm getInst] getTransform]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $shapes
}

# The pins form one group in which each touches another on a common layer.
proc pins_abut {iterms} {
  set groups {}
  foreach iterm $iterms {
    lappend groups [pin_shapes $iterm]
  }
  set joined [lindex $groups 0]
  set left [lrange $groups 1 end]
  set grown 1
  while {$grown && [llength $left]} {
    set grown 0
    set rest {}
    foreach shapes $left {
      set touches 0
      foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        foreach other $joined {
          lassign $other other_layer u0 v0 u1 v1
          if {$layer eq $other_layer && $x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} {
            set touches 1
            break
          }
        }
        if {$touches} {
          break
        }
      }
      if {$touches} {
        lappend joined {*}$shapes
        set grown 1
      } else {
        lappend rest $shapes
      }
    }
    set left $rest
  }
  return [expr {[llength $left] == 0}]
}

# Summary and paths of a stage after the tree, at every loaded corner.
proc report_stage {stage} {
  set dir $::build_dir/$stage
  lassign [cell_areas] cell_area tap_area free_area
  set report [open $dir/$stage.rpt w]
  foreach channel [list stdout $report] {
    puts $channel [format "cell area %.1f um2, taps %.1f um2, utilization %.1f %%" $cell_area $tap_area \
      [expr {100 * $cell_area / $free_area}]]
    puts $channel [format "setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
    puts $channel [format "hold WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
  }
  close $report
  foreach scene [sta::scenes] {
    set corner [$scene name]
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
      > $dir/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
      > $dir/hold_$corner.rpt
  }
  report_clock_skew > $dir/skew.rpt
  report_clock_latency >> $dir/skew.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.rpt
}
