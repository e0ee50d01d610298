source [file join [file dirname [info script]] metal_common.tcl]

# A scratch session on the patched DEF, whose database is thrown away. The router is known to crash where the held
# wires are made on a database read from .odb, so the DEF is read.
foreach lef $lef_files {
  read_lef $lef
}
read_def $patched_def
set block [ord::get_db_block]
set changed {}
set channel [open $changed_list]
foreach name [split [string trim [read $channel]] \n] {
  dict set changed $name 1
}
close $channel

# HELD WIRES
# Each shape of a wire becomes a special-wire shape of another net, except those that meet the box given.
proc copy_shapes {wire special {skip {}}} {
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[llength $skip] && [$shape xMax] >= [lindex $skip 0] && [$shape xMin] <= [lindex $skip 2]
        && [$shape yMax] >= [lindex $skip 1] && [$shape yMin] <= [lindex $skip 3]} {
      continue
    }
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
}

# HELD NETS
# Every other net becomes special, with its shapes as special wires, since the router moves regular wires of
# nets beside the ones it routes. The special wires stay ROUTED: FIXED ones stall the router.
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  $net setSpecial
  incr held
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  copy_shapes $wire [odb::dbSWire_create $net ROUTED]
  odb::dbWire_destroy $wire
}
puts "metal route: $held nets held, [dict size $changed] nets to route"

# CHANGED NETS WITH UPPER WIRES
# The router routes anew every net that has wire above its top layer. A changed net with such wire keeps it, so
# its kept wires are held apart on a special net of their own, and the net keeps here only its driver and its new
# loads. The new branches then start at the driver's pin, whose cut layer and M1 shapes are left out of the held
# copy so that the router reaches the pin. Other changed nets keep their wires as they are, and the router adds
# the branches.
set new_pins {}
set channel [open $new_pin_list]
foreach line [split [string trim [read $channel]] \n] {
  if {$line ne ""} {
    dict lappend new_pins [lindex $line 0] [lindex $line 1]
  }
}
close $channel
set tech [ord::get_db_tech]
set top_number [[$tech findLayer $eco_top_layer] getNumber]
set pin_number [[$tech findLayer M1] getNumber]

proc top_number {wire} {
  set highest 0
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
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
    set highest [expr {max($highest, [$layer getNumber])}]
  }
  return $highest
}

set reduced [open $reduced_list w]
set kept 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL" || [top_number $wire] <= $top_number} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getBTerms]]} {
    error "metal route: changed net $name has wires above $eco_top_layer but no driving cell pin, or a port"
  }
  set held_net [odb::dbNet_create $block metal_held_$kept]
  $held_net setSpecial
  set special [odb::dbSWire_create $held_net ROUTED]
  set box [$driver getBBox]
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set bottom [[$via getBottomLayer] getNumber]
    } else {
      set bottom [[$shape getTechLayer] getNumber]
    }
    if {$bottom <= $pin_number && [$shape xMax] >= [$box xMin] && [$shape xMin] <= [$box xMax]
        && [$shape yMax] >= [$box yMin] && [$shape yMin] <= [$box yMax]} {
      continue
    }
    if {[$shape isVia]} {
      set origin [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$origin xMin]}] \
        [expr {[$shape yMin] - [$origin yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  set wanted [expr {[dict exists $new_pins $name] ? [dict get $new_pins $name] : {}}]
  foreach iterm [$net getITerms] {
    set pin [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
    if {$iterm ne $driver && $pin ni $wanted} {
      $iterm disconnect
    }
  }
  puts $reduced $name
  incr kept
}
close $reduced
puts "metal route: $kept changed nets with wires above $eco_top_layer keep them held apart"

# ROUTING
# Clock nets take the signal layers here, since the clock's lowest layer is the top one.
set_routing_layers -signal $min_routing_layer-$eco_top_layer -clock $min_routing_layer-$eco_top_layer
global_route -verbose
detailed_route -output_drc $build_dir/route/scratch_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $eco_top_layer -verbose 1
write_def $scratch_def

# SPLICE
exec [env_or PYTHON_EXE python3] $root_dir/scripts/splice_def.py $patched_def $scratch_def $changed_list \
  $reduced_list $spliced_def >@ stdout 2>@ stderr
