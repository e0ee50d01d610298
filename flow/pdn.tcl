source [file join [file dirname [info script]] common.tcl]

load_checkpoint $build_dir/floorplan/floorplan.odb

# TAPS
# Short rows beside macros would get no tap, so they are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $row_halo -halo_width_y $row_halo -row_min_width $row_min_width

# EDGE ROWS
if {[info exists edge_rows]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} \
    [$block getRows]]
  set first [lindex $rows 0]
  set site [$first getSite]
  set row_height [$site getHeight]
  set first_y [lindex [$first getOrigin] 1]
  set first_flipped [expr {[$first getOrient] eq "MX"}]
  set tap_master [[ord::get_db] findMaster $tap_cell]
  set created 0
  foreach strip $edge_rows {
    lassign $strip ex0 ey0 ex1 ey1
    set x [expr {round($ex0 * $dbu)}]
    set sites [expr {int(($ex1 - $ex0) * $dbu) / [$site getWidth]}]
    for {set y [expr {round($ey0 * $dbu)}]} {$y + $row_height <= round($ey1 * $dbu)} {incr y $row_height} {
      set index [expr {($y - $first_y) / $row_height}]
      set orient [expr {($index % 2 == 0) == !$first_flipped ? "R0" : "MX"}]
      odb::dbRow_create $block edge_row_$created $site $x $y $orient HORIZONTAL $sites [$site getWidth]
      set tap [odb::dbInst_create $block $tap_master edge_tap_$created]
      $tap setOrient $orient
      $tap setLocation $x $y
      $tap setPlacementStatus FIRM
      incr created
    }
  }
  puts "edge rows: $created"
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
if {$pdn_pin_layer eq ""} {
  define_pdn_grid -name core
} else {
  define_pdn_grid -name core -pins $pdn_pin_layer
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach strap $pdn_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset
}
foreach connect $pdn_connects {
  lassign $connect lower upper cut_pitch
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# MACRO GRIDS
# SRAMs have their rails on M4, partitions their supply pins on M6. The core straps
# stop closer to a macro than its rows do, so that the rails beside it get vias.
foreach {name cells straps connects} $pdn_macro_grids {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $cells {
      if {[string match $pattern $master] && $master ni $masters} {
        lappend masters $master
      }
    }
  }
  if {[llength $masters] == 0} {
    continue
  }
  define_pdn_grid -name $name -macro -cells $masters -halo [lrepeat 4 $pdn_macro_halo]
  foreach strap $straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid $name -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  foreach connect $connects {
    lassign $connect lower upper cut_pitch
    if {$cut_pitch eq ""} {
      add_pdn_connect -grid $name -layers [list $lower $upper]
    } else {
      add_pdn_connect -grid $name -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
  }
}

pdngen

# SUPPLY PINS
# Rails and straps that reach the die edge become pins as well; only the pin layer
# keeps them.
foreach net {VDD VSS} {
  foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $pdn_pin_layer} {
          lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
      foreach shape $kept {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin {*}$shape
        $pin setPlacementStatus FIRM
      }
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

save_checkpoint $build_dir/pdn/pdn.odb
