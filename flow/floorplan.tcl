source [file join [file dirname [info script]] common.tcl]

# DESIGN
read_libraries
read_verilog $netlist
link_design $level

# DIE AND ROWS
if {$level eq "rxr_top"} {
  set die $die_box
} else {
  lassign $partition_size($level) width height
  set die [list 0 0 $width $height]
}
lassign $die x0 y0 x1 y1
lassign $core_margin bottom top
set core [list $x0 [expr {$y0 + $bottom}] $x1 [expr {$y1 - $top}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t

# TRACKS
# layer, pitch, offset from the die corner (both directions)
foreach {layer pitch offset} {
  M1 0.036 0.009  M3 0.036 0.009  M4 0.048 0.012  M5 0.048 0.012
  M6 0.064 0.016  M7 0.064 0.016  M8 0.080 0.116  M9 0.080 0.116
} {
  make_tracks $layer -x_pitch $pitch -y_pitch $pitch -x_offset $offset -y_offset $offset
}
# M2 tracks repeat with each 0.27 um row.
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_pitch 0.036 -x_offset 0.009 -y_pitch 0.27 -y_offset $offset
}

# MACROS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
dict for {master slots} $macro_slots {
  set insts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend insts [$inst getName]
    }
  }
  set insts [lsort -dictionary $insts]
  if {[llength $insts] != [llength $slots]} {
    error "$master: [llength $insts] instances for [llength $slots] slots"
  }
  foreach name $insts slot $slots {
    lassign $slot x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
  }
}

# PARTITIONS
if {$level eq "rxr_top"} {
  foreach entry $partitions {
    lassign $entry name master x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
  }
}

# KEEP-OUT
# Rows are trimmed off the keep-out so that no cell can be legalized into it, and
# every routing layer is obstructed there, which keeps the grid out as well.
if {$level eq "rxr_top"} {
  lassign $keepout_box kx0 ky0 kx1 ky1
  create_blockage -region $keepout_box
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] > 0} {
      odb::dbObstruction_create $block $layer [expr {int($kx0 * $dbu)}] [expr {int($ky0 * $dbu)}] \
        [expr {int($kx1 * $dbu)}] [expr {int($ky1 * $dbu)}]
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $ky0 * $dbu || [$box xMax] <= $kx0 * $dbu} {
      continue
    }
    set site [$row getSite]
    set sites [expr {int(($kx0 * $dbu - [$box xMin]) / [$site getWidth])}]
    lassign [$row getOrigin] ox oy
    set row_name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $row_name $site $ox $oy $orient HORIZONTAL $sites [$site getWidth]
  }
}

# PINS
set assigned {}
foreach region $pin_regions {
  set patterns [lassign $region edge begin end]
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $assigned} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        lappend assigned $name
        break
      }
    }
  }
  if {[llength $names] > 0} {
    set_io_pin_constraint -region $edge:$begin-$end -pin_names $names
  }
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

save_checkpoint $build_dir/floorplan/floorplan.odb
