source [file join [file dirname [info script]] metal_common.tcl]

# ECO_SCRIPT edits the netlist and lists the nets whose pins it changed in eco_nets, and the spare cells that it
# used in eco_spares. It may add, remove, move or swap no instance.
set eco_script [env_or ECO_SCRIPT ""]
if {$eco_script eq ""} {
  error "metal eco: ECO_SCRIPT is not set"
}
load_checkpoint $frozen_dir/route/final.odb
file mkdir $build_dir/route
set block [ord::get_db_block]

proc placement {} {
  set rows {}
  foreach inst [$::block getInsts] {
    dict set rows [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $rows
}
set start_placement [placement]

# EDITS
set eco_nets {}
set eco_spares {}
source [file normalize $eco_script]
set eco_nets [lsort -unique $eco_nets]
puts "metal eco: [llength $eco_nets] nets changed, spares used: [join [lmap inst $eco_spares {$inst getName}]]"

# INSTANCES
set faults {}
set final_placement [placement]
foreach name [lsort -unique [concat [dict keys $start_placement] [dict keys $final_placement]]] {
  if {![dict exists $final_placement $name]} {
    lappend faults "instance $name removed"
  } elseif {![dict exists $start_placement $name]} {
    lappend faults "instance $name added"
  } elseif {[dict get $start_placement $name] ne [dict get $final_placement $name]} {
    lappend faults "instance $name changed from {[dict get $start_placement $name]}\
      to {[dict get $final_placement $name]}"
  }
}

# CHANGED NETS
# Their old wires are destroyed, so a changed net with wiring above the top layer would change that layer too.
set tech [ord::get_db_tech]
set top_number [[$tech findLayer $eco_top_layer] getNumber]
set shape [odb::dbShape]
foreach net $eco_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set upper {}
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getNumber] > $top_number} {
      lappend upper [$layer getName]
    }
  }
  if {[llength $upper]} {
    lappend faults "changed net [$net getName] has wiring on [join [lsort -unique $upper] {, }], above $eco_top_layer"
  }
  odb::dbWire_destroy $wire
}
if {[llength $faults]} {
  error "metal eco: [llength $faults] faults: [join [lrange $faults 0 9] {; }]"
}

# PATCHED LAYOUT
write_def $patched_def
set channel [open $changed_list w]
foreach net $eco_nets {
  puts $channel [$net getName]
}
close $channel
