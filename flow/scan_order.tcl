# CHAIN ORDER BY CLOCK LEAF
# The chains were stitched by location before the tree existed, so neighbours on a chain often hang on leaves of
# different branches and the shift path misses hold by their skew. Once the tree stands, each chain keeps its flops,
# its first and last flop and its ports, and its inside is ordered by leaf: leaves in the order of a walk down the
# tree, so that the next leaf is a near relative, and flops within a leaf by nearest neighbour.
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Flops of chain k from its head to its tail, read backwards from scan_out.
proc chain_flops {block k} {
  set flops {}
  set net [[$block findBTerm "scan_out\[$k\]"] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {[is_repeater $inst]} {
      set net [input_net $inst]
    } else {
      break
    }
  }
  return $flops
}

# Leaves in walk order: each clock net that reaches a scan flop gets the next number.
set leaf_of {}
set leaf_count 0
set visited {}
set pending {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  set below {}
  set has_flop 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst]} {
      dict set leaf_of [$inst getName] $leaf_count
      set has_flop 1
    } elseif {![[$inst getMaster] isBlock]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend below [$out getNet]
        }
      }
    }
  }
  if {$has_flop} {
    incr leaf_count
  }
  set pending [concat $below $pending]
}

# A flop that the walk did not reach sorts first.
proc leaf {inst} {
  set name [$inst getName]
  return [expr {[dict exists $::leaf_of $name] ? [dict get $::leaf_of $name] : -1}]
}

proc leaf_changes {flops} {
  set changes 0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    if {[leaf [lindex $flops $i-1]] != [leaf [lindex $flops $i]]} {
      incr changes
    }
  }
  return $changes
}

# A synchronizer's first stage stays just ahead of the flop that followed it, so that the pair is never split.
set glued {}
set changes_before 0
set changes_after 0
set removed 0
for {set k 0} {$k < $scan_chains} {incr k} {
  set flops [chain_flops $block $k]
  set count [llength $flops]
  if {$count < 3} {
    continue
  }
  incr changes_before [leaf_changes $flops]

  # Units of one flop, or a first stage with its follower.
  set units {}
  for {set i 0} {$i < $count} {incr i} {
    set flop [lindex $flops $i]
    set unit [list $flop]
    foreach pattern $sync_first_stages {
      if {[string match $pattern [$flop getName]] && $i + 1 < $count} {
        incr i
        lappend unit [lindex $flops $i]
        break
      }
    }
    lappend units $unit
  }
  set head [lindex $units 0]
  set tail [lindex $units end]
  set groups {}
  foreach unit [lrange $units 1 end-1] {
    dict lappend groups [leaf [lindex $unit end]] $unit
  }

  # Nearest neighbour within each leaf, from where the order stands.
  set order [list $head]
  lassign [[lindex $head end] getLocation] x y
  foreach leaf [lsort -integer [dict keys $groups]] {
    set left [dict get $groups $leaf]
    while {[llength $left] > 0} {
      set best 0
      set best_distance Inf
      set index 0
      foreach unit $left {
        lassign [[lindex $unit 0] getLocation] ux uy
        set distance [expr {abs($ux - $x) + abs($uy - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set unit [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $unit
      lassign [[lindex $unit end] getLocation] x y
    }
  }
  lappend order $tail
  set new_flops [concat {*}$order]
  if {[llength $new_flops] != $count} {
    error "chain $k: ordered [llength $new_flops] of $count flops"
  }

  # Restitch: each SI moves to the QN net of the flop now before it, and repeaters left without load go.
  set stale {}
  for {set i 1} {$i < $count} {incr i} {
    set si [[lindex $new_flops $i] findITerm SI]
    set qn_net [[[lindex $new_flops $i-1] findITerm QN] getNet]
    if {[$si getNet] ne $qn_net} {
      lappend stale [[$si getNet] getName]
      $si disconnect
      $si connect $qn_net
    }
  }
  while {[llength $stale] > 0} {
    set stale [lassign $stale name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} {
      continue
    }
    set inst [$driver getInst]
    set upstream [input_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$upstream ne "NULL"} {
      lappend stale [$upstream getName]
    }
  }

  # The chain must read back with the same flops and ends.
  set traced [chain_flops $block $k]
  if {[lmap flop $traced {$flop getName}] ne [lmap flop $new_flops {$flop getName}]} {
    error "chain $k reads back as [llength $traced] flops after the new order"
  }
  incr changes_after [leaf_changes $new_flops]
}
puts "scan order: $leaf_count leaves, leaf changes along the chains $changes_before before and $changes_after after,\
  $removed repeaters removed"
