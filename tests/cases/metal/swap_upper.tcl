# Bad input: the inputs of the first NAND2 or NOR2 gate whose input nets reach M5 are swapped, and those nets can't
# be routed again without changing M5.
set top_number [[[ord::get_db_tech] findLayer $eco_top_layer] getNumber]

proc reaches_above {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getNumber] > $::top_number} {
      return 1
    }
  }
  return 0
}

foreach inst [$block getInsts] {
  if {![regexp {^(NAND2|NOR2)x} [[$inst getMaster] getName]]} {
    continue
  }
  set pin_a [$inst findITerm A]
  set pin_b [$inst findITerm B]
  set net_a [$pin_a getNet]
  set net_b [$pin_b getNet]
  if {$net_a ne $net_b && [reaches_above $net_a]} {
    $pin_a disconnect
    $pin_b disconnect
    $pin_a connect $net_b
    $pin_b connect $net_a
    lappend eco_nets $net_a $net_b
    break
  }
}
