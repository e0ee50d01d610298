source [file join [file dirname [info script]] common.tcl]

# LAST LAYOUT
set stage $::env(STAGE)
set checkpoints [glob -nocomplain $build_dir/$stage/*.odb]
if {[llength $checkpoints] != 1} {
  error "expected one database in $build_dir/$stage, found [llength $checkpoints]"
}
read_db [lindex $checkpoints 0]

# PHYSICAL CELLS
# Taps, fillers and decaps have supply pins alone and no timing view, so they stay out of the netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

file mkdir $build_dir/equiv
write_verilog -remove_cells $physical $build_dir/equiv/netlist.v
