# A gate input about 20 um from a register near the context macro leaves its net and joins the register's output
# net. The logic changes, and the register's net needs a new branch of that length across held wiring.
set tech [ord::get_db_tech]
set top_number [[$tech findLayer $eco_top_layer] getNumber]
set reach 20000 ;# dbu

proc below_top {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 1
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getNumber] > $::top_number} {
      return 0
    }
  }
  return 1
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set macro NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set macro $inst
  }
}
lassign [centre $macro] macro_x macro_y
set edge [[$macro getBBox] xMax]

# REGISTER
set registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  set output [$inst findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || ![below_top [$output getNet]]} {
    continue
  }
  lassign [centre $inst] x y
  lappend registers [list [expr {abs($x - $edge) + abs($y - $macro_y)}] $inst]
}
set register [lindex [lsort -integer -index 0 $registers] 0 1]
set target [[$register findITerm QN] getNet]
lassign [centre $register] register_x register_y

# LOAD
# A two-input gate's input whose net keeps another load, at the distance nearest the reach.
set loads {}
foreach inst [$block getInsts] {
  if {![regexp {^(NAND2|NOR2|AND2|OR2)x} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [centre $inst] x y
  set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
  set pin [$inst findITerm B]
  set net [$pin getNet]
  if {$net eq "NULL" || $net eq $target || [llength [$net getITerms]] < 3 || ![below_top $net]} {
    continue
  }
  lappend loads [list [expr {abs($distance - $reach)}] $distance $pin]
}
lassign [lindex [lsort -integer -index 0 $loads] 0] -> distance pin
set old [$pin getNet]
$pin disconnect
$pin connect $target
lappend eco_nets $old $target
puts "reach: [[$pin getInst] getName] B leaves [$old getName] for [$target getName] of [$register getName],\
  [format %.1f [expr {$distance / 1000.0}]] um away"
