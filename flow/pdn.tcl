source [file join [file dirname [info script]] common.tcl]

load_checkpoint $build_dir/floorplan/scan.odb

# TAPS
# Short rows beside macros would get no tap, so they are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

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
    -offset $offset -extend_to_core_ring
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
# SRAMs have their rails on M4, partitions their supply pins on M6.
foreach {name cells straps connects} $pdn_macro_grids {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $cells {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        lappend insts [$inst getName]
      }
    }
  }
  if {[llength $insts] == 0} {
    continue
  }
  define_pdn_grid -name $name -macro -instances $insts -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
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
check_power_grid -net VDD
check_power_grid -net VSS

save_checkpoint $build_dir/floorplan/pdn.odb
