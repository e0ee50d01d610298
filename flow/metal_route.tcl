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

# HELD NETS
# Every other net becomes special, with its shapes as special wires, since the router moves regular wires of
# nets beside the ones it routes. The special wires stay ROUTED: FIXED ones stall the router.
set shape [odb::dbShape]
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
  set special [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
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
  odb::dbWire_destroy $wire
}
puts "metal route: $held nets held, [dict size $changed] nets to route"

# ROUTING
# Clock nets take the signal layers here, since the clock's lowest layer is the top one.
set_routing_layers -signal $min_routing_layer-$eco_top_layer -clock $min_routing_layer-$eco_top_layer
global_route -verbose
detailed_route -output_drc $build_dir/route/drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $eco_top_layer -verbose 1
write_def $scratch_def

# SPLICE
exec [env_or PYTHON_EXE python3] $root_dir/scripts/splice_def.py $patched_def $scratch_def $changed_list \
  $spliced_def >@ stdout 2>@ stderr
