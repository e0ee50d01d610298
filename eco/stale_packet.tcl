# Stale-packet check on the routed tracker slice, as eco/stale_packet.patch writes it in the RTL. A header whose
# generation differs from its context's must see its context out of range, which leaves the merged word, the
# count and the record exactly as a refused header does, and its verdict reason becomes duplicate. Stage M's
# registers and the verdict register keep their RTL names, so the edit finds them by name.
set db [ord::get_db]
set generation_low 50 ;# the context word's generation field
set generation_bits 8
set stop_top 20 ;# m_stop's carry bit, above every message length
set vt L

proc register {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: register $name is not in the database"
  }
  return $inst
}

# The net that carries the register's value, and whether it carries it inverted. The scan flops have QN alone,
# and a register that the scan swap gave an inverter on D keeps its true value on QN.
proc register_value {name} {
  set inst [register $name]
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco: register $name drives nothing"
  }
  set inverted [expr {[$::block findInst ${name}_d_inv] eq "NULL"}]
  return [list $net $inverted]
}

# The pin where the register's next value enters: the swap's inverter where there is one, else D.
proc register_input {name} {
  set inverter [$::block findInst ${name}_d_inv]
  if {$inverter ne "NULL"} {
    return [$inverter findITerm A]
  }
  return [[register $name] findITerm D]
}

proc near {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# One new gate: pins {A net B net ...}, output Y on a new net, placed at the mean of its input pins.
proc gate {cell name pins} {
  set master [$::db findMaster ${cell}_ASAP7_75t_$::vt]
  if {$master eq "NULL"} {
    error "eco: no cell ${cell}_ASAP7_75t_$::vt"
  }
  set inst [odb::dbInst_create $::block $master eco_$name]
  set output [odb::dbNet_create $::block eco_${name}_net]
  set sources {}
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend sources $driver
    }
  }
  [$inst findITerm Y] connect $output
  $inst setLocation {*}[near $sources]
  $inst setPlacementStatus PLACED
  lappend ::eco_cells $inst
  lappend ::eco_nets $output
  return $output
}

# GENERATION COMPARE
set differs {}
for {set bit 0} {$bit < $generation_bits} {incr bit} {
  lassign [register_value "u_pipeline.m_generation\[$bit\]\$_DFF_P_"] header header_inverted
  lassign [register_value "u_pipeline.m_operand\[[expr {$generation_low + $bit}]\]\$_DFF_P_"] stored stored_inverted
  set cell [expr {$header_inverted != $stored_inverted ? "XNOR2x1" : "XOR2x1"}]
  lappend differs [gate $cell generation_differs_$bit [list A $header B $stored]]
}
set differs_low [gate OR4x1 stale_low [list A [lindex $differs 0] B [lindex $differs 1] C [lindex $differs 2] D [lindex $differs 3]]]
set differs_high [gate OR4x1 stale_high [list A [lindex $differs 4] B [lindex $differs 5] C [lindex $differs 6] D [lindex $differs 7]]]
set stale [gate OR2x2 stale [list A $differs_low B $differs_high]]
set current [gate NOR2x1 current [list A $differs_low B $differs_high]]

# STOP OUT OF RANGE
# Only the range compare sees the forced carry bit, because the extent compares that also read it lie on the merge
# loop. A load of the carry bit, reached through its repeaters, belongs to the range compare when the cone of its
# gate reads the context's length field.
set length_low 10
set length_bits 20

proc reads_length {net} {
  set seen {}
  set todo [list $net]
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      if {[regexp {m_operand\\?\[(\d+)\\?\]} [$inst getName] -> bit]
          && $bit >= $::length_low && $bit < $::length_low + $::length_bits} {
        return 1
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend todo [$iterm getNet]
      }
    }
  }
  return 0
}

# {pin inverted} of every gate input behind the net's repeaters
proc leaf_loads {net inverted} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      continue
    }
    if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      set flip [string match INV* [$master getName]]
      lappend leaves {*}[leaf_loads [[$inst findITerm Y] getNet] [expr {$inverted ^ $flip}]]
    } else {
      lappend leaves [list $iterm $inverted]
    }
  }
  return $leaves
}

lassign [register_value "u_pipeline.m_stop\[$stop_top\]\$_DFF_P_"] stop stop_inverted
set forced_nets {}
set moved 0
foreach leaf [leaf_loads $stop $stop_inverted] {
  lassign $leaf iterm inverted
  set inst [$iterm getInst]
  if {![reads_length [[$inst findITerm Y] getNet]]} {
    continue
  }
  set net [$iterm getNet]
  if {![dict exists $forced_nets $net]} {
    if {$inverted} {
      dict set forced_nets $net [gate AND2x2 stop_forced_$moved [list A $net B $current]]
    } else {
      dict set forced_nets $net [gate OR2x2 stop_forced_$moved [list A $net B $stale]]
    }
    lappend eco_nets $net
  }
  $iterm disconnect
  $iterm connect [dict get $forced_nets $net]
  incr moved
}
if {$moved == 0} {
  error "eco: no load of m_stop\[$stop_top\] reads the length field"
}
puts "eco: $moved range compare inputs of m_stop\[$stop_top\] take the forced bit"

# VERDICT REASON
# An active context that sees the forced stop gives the range reason, the only one with bit 2 set in a slice.
# For a stale header that becomes duplicate: bit 2 cleared and bit 0 set.
set reason_high [register_input "u_pipeline.vd_reason\[2\]\$_DFF_P_"]
set reason_low [register_input "u_pipeline.vd_reason\[0\]\$_DFF_P_"]
set reason_high_net [$reason_high getNet]
set reason_low_net [$reason_low getNet]
set new_high [gate AND2x2 reason_high [list A $reason_high_net B $current]]
set new_low [gate AO21x1 reason_low [list A1 $reason_high_net A2 $stale B $reason_low_net]]
$reason_high disconnect
$reason_high connect $new_high
$reason_low disconnect
$reason_low connect $new_low
lappend eco_nets $reason_high_net $reason_low_net
