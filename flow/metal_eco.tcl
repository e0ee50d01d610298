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

proc pins_of {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}
set start_pins {}
foreach net [$block getNets] {
  dict set start_pins [$net getName] [pins_of $net]
}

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
# A changed net keeps its wires, and the router adds the branches to its new loads. Where a net lost pins, the
# branches that served them are cut from the patched DEF, back to where they left the rest of the net, and the
# pins that it keeps are listed for that cut.
set trimmed {}
set extended 0
set pin_list [open $build_dir/route/kept_pins.txt w]
set cut_list [open $build_dir/route/cut_nets.txt w]
foreach net $eco_nets {
  set name [$net getName]
  if {[$net getWire] eq "NULL" || ![dict exists $start_pins $name]} {
    continue
  }
  set pins [pins_of $net]
  set lost 0
  foreach pin [dict get $start_pins $name] {
    if {$pin ni $pins} {
      incr lost
    }
  }
  if {$lost == 0} {
    incr extended
    continue
  }
  lappend trimmed $name
  puts $cut_list $name
  foreach iterm [$net getITerms] {
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    set box [$iterm getBBox]
    foreach layer [lsort -unique $layers] {
      puts $pin_list "$name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $pin_list "$name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
close $pin_list
close $cut_list
puts "metal eco: $extended changed nets gain loads, [llength $trimmed] lose pins and are cut back: $trimmed"
if {[llength $faults]} {
  error "metal eco: [llength $faults] faults: [join [lrange $faults 0 9] {; }]"
}

# PATCHED LAYOUT
write_def $build_dir/route/patched_raw.def
if {[llength $trimmed]} {
  exec [env_or PYTHON_EXE python3] $root_dir/scripts/trim_def.py $build_dir/route/patched_raw.def \
    $build_dir/route/kept_pins.txt $patched_def --lef {*}$lef_files >@ stdout 2>@ stderr
} else {
  file copy -force $build_dir/route/patched_raw.def $patched_def
}
set channel [open $changed_list w]
set added [open $new_pin_list w]
foreach net $eco_nets {
  set name [$net getName]
  puts $channel $name
  set before [expr {[dict exists $start_pins $name] ? [dict get $start_pins $name] : {}}]
  foreach pin [pins_of $net] {
    if {$pin ni $before} {
      puts $added "$name $pin"
    }
  }
}
close $added
close $channel
