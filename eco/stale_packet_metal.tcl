# Stale-packet check on the routed tracker slice in metal alone, from the spare cells that the place stage left.
# The logic is that of the all-layer edit, eco/stale_packet.tcl: a header whose generation differs from its
# context's sees its context out of range, and its verdict reason becomes duplicate. Here every gate is a spare
# whose tied inputs are taken off the tie net and whose open output gets a net of its own. No cell is added,
# removed, moved or resized. The edit lists the nets whose pins it changed in eco_nets and the spares it used in
# eco_spares.
set db [ord::get_db]
set tie_of {}
set generation_low 50 ;# the context word's generation field
set generation_bits 8
set stop_top 20 ;# m_stop's carry bit, above every message length
set length_low 10
set length_bits 20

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

# Whether a net has wire above the edit's top layer. A pin taken off such a net would leave that wire serving
# nothing, so the edit takes an equal point on a net below it.
proc has_upper_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set top [[[ord::get_db_tech] findLayer $::eco_top_layer] getNumber]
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
    if {[$layer getNumber] > $top} {
      return 1
    }
  }
  return 0
}

proc mark_changed {net} {
  if {$net ni $::eco_nets} {
    lappend ::eco_nets $net
  }
}

# SPARE CHOICE
# The free spare of the cell nearest to the mean of the driver pins that it will read and of the load pins that it
# will drive, where the edit names them. A spare is free while its output is open.
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_spare {cell nets loads} {
  set x 0
  set y 0
  set count 0
  set pins $loads
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend pins $driver
    }
  }
  foreach pin $pins {
    lassign [pin_point $pin] px py
    incr x $px
    incr y $py
    incr count
  }
  if {$count == 0} {
    error "eco: no driven input for a spare $cell"
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne "${cell}_ASAP7_75t_L"} {
      continue
    }
    if {[[$inst findITerm Y] getNet] ne "NULL"} {
      continue
    }
    lassign [pin_point [$inst findITerm Y]] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $cell"
  }
  return $best
}

# One gate from a spare: pins {A net B net ...}, output Y on a new net, or on the net given, and the load pins
# that it will drive where they are known. Each input leaves its tie net.
proc gate {cell name pins {loads {}} {output ""}} {
  set nets [lmap {pin net} $pins {set net}]
  set inst [nearest_spare $cell $nets $loads]
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
      $tie setDoNotTouch 0
      dict set ::tie_of [$inst getName]/$pin $tie
      $iterm disconnect
      if {$tie ni $::eco_nets} {
        lappend ::eco_nets $tie
      }
    }
    $iterm connect $net
    if {$net ni $::eco_nets} {
      lappend ::eco_nets $net
    }
  }
  if {$output eq ""} {
    set output [odb::dbNet_create $::block eco_${name}_net]
  }
  [$inst findITerm Y] connect $output
  $inst setDoNotTouch 1
  if {$output ni $::eco_nets} {
    lappend ::eco_nets $output
  }
  lappend ::eco_spares $inst
  puts "eco: $name is [$inst getName]"
  return $output
}

# REFINEMENT
# The first choice sees only the drivers, and the loads where the edit names them, so a gate of the middle of the
# patch can land far from where its output goes. Each pass moves every used gate to the free spare of its cell
# nearest to the mean of its input drivers and output loads, if that is nearer than its own, and gives the spare
# that it leaves back its tie nets.
proc refine {} {
  set moves 0
  foreach inst $::eco_spares {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
          lappend points [pin_point $driver]
        }
      } else {
        foreach load [$net getITerms] {
          if {$load ne $iterm} {
            lappend points [pin_point $load]
          }
        }
      }
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]
    lassign [pin_point [$inst findITerm Y]] own_x own_y
    set best $inst
    set best_distance [expr {abs($own_x - $x) + abs($own_y - $y)}]
    set master [[$inst getMaster] getName]
    foreach other [$::block getInsts] {
      if {![string match spare_* [$other getName]] || [[$other getMaster] getName] ne $master
          || [[$other findITerm Y] getNet] ne "NULL"} {
        continue
      }
      lassign [pin_point [$other findITerm Y]] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq $inst} {
      continue
    }
    $best setDoNotTouch 0
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set target [$best findITerm $pin]
      set tie [$target getNet]
      if {$tie ne "NULL"} {
        $tie setDoNotTouch 0
        dict set ::tie_of [$best getName]/$pin $tie
        $target disconnect
        if {$tie ni $::eco_nets} {
          lappend ::eco_nets $tie
        }
      }
      $iterm disconnect
      $target connect $net
      if {[dict exists $::tie_of [$inst getName]/$pin]} {
        set tie [dict get $::tie_of [$inst getName]/$pin]
        $tie setDoNotTouch 0
        $iterm connect $tie
        $tie setDoNotTouch 1
      }
    }
    $best setDoNotTouch 1
    $inst setDoNotTouch 1
    set ::eco_spares [lreplace $::eco_spares [lsearch -exact $::eco_spares $inst] \
      [lsearch -exact $::eco_spares $inst] $best]
    incr moves
  }
  return $moves
}

# GENERATION COMPARE
# Each bit's equality, then two levels of NAND and NOR to stale and its inverse.
set equal {}
for {set bit 0} {$bit < $generation_bits} {incr bit} {
  lassign [register_value "u_pipeline.m_generation\[$bit\]\$_DFF_P_"] header header_inverted
  lassign [register_value "u_pipeline.m_operand\[[expr {$generation_low + $bit}]\]\$_DFF_P_"] stored stored_inverted
  set cell [expr {$header_inverted != $stored_inverted ? "XOR2x1" : "XNOR2x1"}]
  lappend equal [gate $cell generation_equal_$bit [list A $header B $stored]]
}
set pair_differs {}
foreach {low high} $equal {
  lappend pair_differs [gate NAND2x1 generation_pair_[llength $pair_differs] [list A $low B $high]]
}
set low_equal [gate NOR2x1 generation_low [list A [lindex $pair_differs 0] B [lindex $pair_differs 1]]]
set high_equal [gate NOR2x1 generation_high [list A [lindex $pair_differs 2] B [lindex $pair_differs 3]]]
set stale [gate NAND2x1 stale [list A $low_equal B $high_equal]]

# The forced stop bit lies on the merge's path, and the verdict reason has time to spare, so a spare buffer takes
# the reason's loads off the net that the stop bit reads.
set stale_late [gate BUFx2 stale_late [list A $stale]]
set current [gate INVx1 current [list A $stale_late]]

# STOP OUT OF RANGE
# Only the range compare sees the forced carry bit, because the extent compares that also read it lie on the merge
# loop. A load of the carry bit, reached through its repeaters, belongs to the range compare when the cone of its
# gate reads the context's length field.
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
    if {[$master isSequential] || [string match spare_* [$inst getName]]} {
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

# A true stop bit becomes stop or stale, NOR and INV; an inverted one becomes its value and current, NAND and INV.
# Where the stop bit's net runs above the edit's layers and the compare's gate is an AO21 that reads it on B, the
# gate's output is forced to 1 instead, which B at 1 gives: the gate drives a new net, and NOR and INV of it and
# stale drive the gate's old output net.
lassign [register_value "u_pipeline.m_stop\[$stop_top\]\$_DFF_P_"] stop stop_inverted
set forced_nets {}
set moved 0
foreach leaf [leaf_loads $stop $stop_inverted] {
  lassign $leaf iterm inverted
  set inst [$iterm getInst]
  set out [[$inst findITerm Y] getNet]
  if {![reads_length $out]} {
    continue
  }
  set net [$iterm getNet]
  if {[has_upper_wire $net]} {
    if {$inverted || ![string match AO21x* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "B"} {
      error "eco: the stop bit reaches [$inst getName] above $eco_top_layer, and only a true bit on an AO21's B is\
        forced at the gate's output"
    }
    set raw [odb::dbNet_create $block eco_stop_raw_$moved]
    [$inst findITerm Y] disconnect
    [$inst findITerm Y] connect $raw
    mark_changed $raw
    mark_changed $out
    set loads [$out getITerms]
    set cleared [gate NOR2x1 stop_cleared_$moved [list A $raw B $stale] $loads]
    gate INVx1 stop_forced_$moved [list A $cleared] $loads $out
    incr moved
    continue
  }
  if {![dict exists $forced_nets $net]} {
    if {$inverted} {
      set kept [gate NAND2x1 stop_kept_$moved [list A $net B $current] [list $iterm]]
      dict set forced_nets $net [gate INVx1 stop_forced_$moved [list A $kept] [list $iterm]]
    } else {
      set cleared [gate NOR2x1 stop_cleared_$moved [list A $net B $stale] [list $iterm]]
      dict set forced_nets $net [gate INVx1 stop_forced_$moved [list A $cleared] [list $iterm]]
    }
  }
  $iterm disconnect
  $iterm connect [dict get $forced_nets $net]
  mark_changed $net
  incr moved
}
if {$moved == 0} {
  error "eco: no load of m_stop\[$stop_top\] reads the length field"
}
puts "eco: $moved range compare inputs of m_stop\[$stop_top\] take the forced bit"

# VERDICT REASON
# An active context that sees the forced stop gives the range reason, the only one with bit 2 set in a slice.
# For a stale header that becomes duplicate: bit 2 cleared and bit 0 set. Where bit 0's register input runs above
# the edit's layers and comes from an AO21, the term is added at the AO21's B input, which ORs into its output.
set reason_high [register_input "u_pipeline.vd_reason\[2\]\$_DFF_P_"]
set reason_low [register_input "u_pipeline.vd_reason\[0\]\$_DFF_P_"]
set reason_high_net [$reason_high getNet]
set reason_low_net [$reason_low getNet]
if {[has_upper_wire $reason_high_net]} {
  error "eco: the register input of vd_reason\[2\] runs above $eco_top_layer"
}
set high_kept [gate NAND2x1 reason_high_kept [list A $reason_high_net B $current] [list $reason_high]]
set new_high [gate INVx1 reason_high [list A $high_kept] [list $reason_high]]
$reason_high disconnect
$reason_high connect $new_high
mark_changed $reason_high_net

set low_pin $reason_low
if {[has_upper_wire $reason_low_net]} {
  set driver [[$reason_low_net getFirstOutput] getInst]
  if {![string match AO21x* [[$driver getMaster] getName]]} {
    error "eco: the register input of vd_reason\[0\] runs above $eco_top_layer from a\
      [[$driver getMaster] getName], not an AO21"
  }
  set low_pin [$driver findITerm B]
}
set low_net [$low_pin getNet]
set low_cleared [gate AOI21x1 reason_low_cleared [list A1 $reason_high_net A2 $stale_late B $low_net] \
  [list $low_pin]]
set new_low [gate INVx1 reason_low [list A $low_cleared] [list $low_pin]]
$low_pin disconnect
$low_pin connect $new_low
mark_changed $low_net

for {set pass 1} {$pass <= 4} {incr pass} {
  set moves [refine]
  puts "eco: refinement pass $pass moved $moves gates"
  if {$moves == 0} {
    break
  }
}
foreach inst $eco_spares {
  puts "eco: used [$inst getName]"
}
