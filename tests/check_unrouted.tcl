# The route stages' unrouted-net check must pass the routed level and list a spare tie net whose wire is taken
# away. LEVEL names the level, whose routed database is read from build/LEVEL/route.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
load_checkpoint $build_dir/route/final.odb
set block [ord::get_db_block]

# CLEAN
set unrouted [unrouted_nets $block]
if {[llength $unrouted] > 0} {
  error "check unrouted: the routed $level lists [llength $unrouted] nets, [lrange $unrouted 0 4]"
}

# TIE NET WITHOUT WIRE
set tie_net NULL
foreach net [$block getNets] {
  if {[string match *_tie_* [$net getName]] && [$net isDoNotTouch] && [$net getWire] ne "NULL"} {
    set tie_net $net
    break
  }
}
if {$tie_net eq "NULL"} {
  error "check unrouted: no routed spare tie net in $level"
}
odb::dbWire_destroy [$tie_net getWire]
set unrouted [unrouted_nets $block]
if {$unrouted ne [list [$tie_net getName]]} {
  error "check unrouted: with [$tie_net getName] unrouted the check lists {$unrouted}"
}
puts "check unrouted: $level passes, and its tie net [$tie_net getName] without wire is found"
