# Ten NAND2 and NOR2 gates nearest the context macro's pin edge swap their A and B inputs. The logic stays the
# same, but both input nets lose a pin and gain another, so they are routed again.
set tech [ord::get_db_tech]
set top_number [[$tech findLayer $eco_top_layer] getNumber]
set swaps 10

# Gates whose input nets reach above the top layer can't be rerouted below it.
proc below_top {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 1
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    if {[[$shape getTechLayer] getNumber] > $::top_number} {
      return 0
    }
  }
  return 1
}

set macro NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set macro $inst
  }
}
set edge [[$macro getBBox] xMax]
set middle [expr {([[$macro getBBox] yMin] + [[$macro getBBox] yMax]) / 2}]

set gates {}
foreach inst [$block getInsts] {
  if {![regexp {^(NAND2|NOR2)x} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend gates [list [expr {abs([$box xMin] - $edge) + abs(([$box yMin] + [$box yMax]) / 2 - $middle)}] $inst]
}

set done 0
foreach entry [lsort -integer -index 0 $gates] {
  set inst [lindex $entry 1]
  set pin_a [$inst findITerm A]
  set pin_b [$inst findITerm B]
  set net_a [$pin_a getNet]
  set net_b [$pin_b getNet]
  if {$net_a eq $net_b || $net_a in $eco_nets || $net_b in $eco_nets} {
    continue
  }
  if {![below_top $net_a] || ![below_top $net_b]} {
    continue
  }
  $pin_a disconnect
  $pin_b disconnect
  $pin_a connect $net_b
  $pin_b connect $net_a
  lappend eco_nets $net_a $net_b
  puts "swap: [$inst getName] [[$inst getMaster] getName] A [$net_a getName] B [$net_b getName]"
  if {[incr done] == $swaps} {
    break
  }
}
