# Spare cells for a late change in metal alone, added after global placement. Each cluster holds the mix of the
# settings around a point of a square grid, and the slice gets denser groups beside its context macro and at its
# merge stage's generation registers. Every input of a spare is tied low by a tie cell of its cluster, and every output stays open. Spares other
# than flops are dont_touch, so that repair neither sizes nor removes them. The flops stay free, because the tree
# builder stops on a dont_touch sink: their clock pins join the level's clock, and they stay off the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# BLOCKED AREA
# Macros and partitions with their halo, and the keep-out at the top
set blocked {}
set halo [expr {round(($macro_halo + $spare_clearance) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
if {$level eq "rxr_top"} {
  set clearance [expr {round($spare_clearance * $dbu)}]
  lassign $keepout_box x0 y0 x1 y1
  lappend blocked [list [expr {round($x0 * $dbu) - $clearance}] [expr {round($y0 * $dbu) - $clearance}] \
    [expr {round($x1 * $dbu) + $clearance}] [expr {round($y1 * $dbu) + $clearance}]]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# A cluster needs a row under its point, its whole span on that row and nothing blocked within its reach.
proc free_point {x y} {
  global block blocked spare_span dbu
  set span [expr {round($spare_span * $dbu)}]
  foreach box $blocked {
    if {[inside $x $y $box] || [inside [expr {$x + $span}] $y $box] || [inside $x [expr {$y + $span / 2}] $box]} {
      return 0
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x + $span <= [$box xMax]} {
      return 1
    }
  }
  return 0
}

# CLUSTER
# The cells go side by side on two rows from the point, and the legalizer puts them on sites.
proc add_cluster {name x y mix} {
  global block db dbu clock_net spare_cells spare_vt spare_tie_loads
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_$spare_vt]
  set placed {}
  set ties 0
  set tie_net NULL
  set tie_nets {}
  set loads 0
  foreach {cell count} $mix {
    set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
    if {$master eq "NULL"} {
      error "spares: no cell ${cell}_ASAP7_75t_$spare_vt"
    }
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master ${name}_[string tolower $cell]_$k]
      lappend placed $inst
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
          continue
        }
        # A new tie cell for every few inputs
        if {$tie_net eq "NULL" || $loads == $spare_tie_loads} {
          set tie [odb::dbInst_create $block $tie_master ${name}_tielo_$ties]
          set tie_net [odb::dbNet_create $block ${name}_tie_$ties]
          [$tie findITerm L] connect $tie_net
          lappend tie_nets $tie_net
          set placed [linsert $placed end-1 $tie]
          incr ties
          set loads 0
        }
        $iterm connect $tie_net
        incr loads
      }
    }
  }
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
  set half [expr {([llength $placed] + 1) / 2}]
  set offset 0
  set index 0
  foreach inst $placed {
    if {$index == $half} {
      set offset 0
    }
    set row [expr {$index < $half ? 0 : 1}]
    $inst setLocation [expr {$x + $offset}] [expr {$y + $row * $row_height}]
    $inst setPlacementStatus PLACED
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
    incr offset [[$inst getMaster] getWidth]
    incr index
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  lappend spare_cells {*}$placed
}

# GRID
# The points are offset by half a pitch from the core's lower left corner.
set spare_cells {}
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set clusters 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    if {[free_point $x $y]} {
      add_cluster spare_[format %02d $clusters] $x $y $spare_mix
      incr clusters
    }
  }
}

# DENSE GROUPS
# Each at the middle height of a macro's pin edge, or at the centre of the cells that a pattern names, as the
# settings say.
if {[info exists spare_dense]} {
  set gap [expr {round(($macro_halo + $spare_clearance) * $dbu)}]
  foreach {group anchor dense_mix} $spare_dense {
    lassign $anchor kind pattern
    set boxes {}
    foreach inst [$block getInsts] {
      if {($kind eq "macro" && [[$inst getMaster] getName] eq $pattern)
          || ($kind eq "cells" && [string match $pattern [$inst getName]])} {
        lappend boxes [$inst getBBox] [$inst getOrient]
      }
    }
    if {$kind eq "macro" && [llength $boxes] == 2} {
      lassign $boxes box orient
      set x [expr {$orient eq "MY" ? [$box xMax] + $gap : [$box xMin] - $gap - round($spare_span * $dbu)}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {$kind eq "cells" && [llength $boxes] > 0} {
      set x 0
      set y 0
      foreach {box orient} $boxes {
        incr x [$box xMin]
        incr y [$box yMin]
      }
      set count [expr {[llength $boxes] / 2}]
      set x [expr {$x / $count - round($spare_span * $dbu) / 2}]
      set y [expr {$y / $count}]
    } else {
      error "spares: $kind $pattern gives [expr {[llength $boxes] / 2}] anchors for the group $group"
    }
    add_cluster spare_$group $x $y $dense_mix
  }
}

# LIST
# Later stages hold the layout to this list.
file mkdir $build_dir/place
set list [open $build_dir/place/spares.txt w]
foreach inst $spare_cells {
  puts $list "[$inst getName] [[$inst getMaster] getName]"
}
close $list
puts "spares: $clusters clusters on a $spare_pitch um grid, [expr {[info exists spare_dense] ? [llength $spare_dense] / 3 : 0}] dense groups,\
  [llength $spare_cells] cells"
