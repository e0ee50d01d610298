# Bad input: the inputs of the first NAND2 gate are swapped, but only the A net is listed as changed, so the B
# net keeps its old wiring to a pin that it no longer has.
foreach inst [$block getInsts] {
  if {[string match NAND2x* [[$inst getMaster] getName]]} {
    break
  }
}
set pin_a [$inst findITerm A]
set pin_b [$inst findITerm B]
set net_a [$pin_a getNet]
set net_b [$pin_b getNet]
$pin_a disconnect
$pin_b disconnect
$pin_a connect $net_b
$pin_b connect $net_a
lappend eco_nets $net_a
puts "unlisted: [$inst getName] B net [$net_b getName] is not listed"
