source [file join [file dirname [info script]] common.tcl]

load_checkpoint $build_dir/scan_swap/scan_swap.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE SPLIT
# Where the settings name a buffer (at the top), the level's own scan flops and clock gates take scan_en through
# it, and repair keeps it. The partitions' enable pins then stay on a net of a few loads that repair buffers as a
# wire, instead of hanging at the leaves of a tree of some ten thousand flops.
if {[info exists scan_en_split_buffer]} {
  set scan_en_net [[$block findBTerm scan_en] getNet]
  set own_loads {}
  foreach iterm [$scan_en_net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend own_loads $iterm
    }
  }
  set own_net [odb::dbNet_create $block scan_en_own]
  foreach iterm $own_loads {
    $iterm disconnect
    $iterm connect $own_net
  }
  set split [odb::dbInst_create $block [$db findMaster $scan_en_split_buffer] scan_en_split]
  [$split findITerm A] connect $scan_en_net
  [$split findITerm Y] connect $own_net
  $split setDoNotTouch 1
  puts "scan enable split: [llength $own_loads] own loads"
}

# UNIT REGIONS
# Registers and clock gates keep their unit's name after synthesis, and each goes to the region that names it.
# Logic has no such name, so a cell joins a region when every neighbour that has a region has that one, and logic
# between two regions stays free. The swap recreates every flop, so the groups are made here and not in the
# floorplan.
if {[info exists unit_regions]} {
  set dbu [$block getDbUnitsPerMicron]
  set region_of {}
  foreach {name box patterns} $unit_regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group($name) [odb::dbGroup_create $region $name]
    foreach inst [$block getInsts] {
      set inst_name [$inst getName]
      if {[dict exists $region_of $inst_name]} {
        continue
      }
      foreach pattern $patterns {
        if {[string match $pattern $inst_name]} {
          dict set region_of $inst_name $name
          break
        }
      }
    }
  }

  # Neighbours over signal nets; clock and other wide nets are left out.
  set free {}
  set neighbours {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [dict exists $region_of [$inst getName]]} {
      continue
    }
    set others {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $region_net_pins} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst} {
          lappend others [$other_inst getName]
        }
      }
    }
    lappend free [$inst getName]
    dict set neighbours [$inst getName] $others
  }
  set changed 1
  while {$changed} {
    set changed 0
    set still_free {}
    foreach inst_name $free {
      set found {}
      foreach other [dict get $neighbours $inst_name] {
        if {[dict exists $region_of $other]} {
          dict set found [dict get $region_of $other] 1
        }
      }
      if {[dict size $found] == 1} {
        dict set region_of $inst_name [lindex [dict keys $found] 0]
        set changed 1
      } else {
        lappend still_free $inst_name
      }
    }
    set free $still_free
  }

  dict for {inst_name name} $region_of {
    $group($name) addInst [$block findInst $inst_name]
  }
  foreach {name box patterns} $unit_regions {
    puts "region $name: [llength [$group($name) getInsts]] cells"
  }
  puts "free: [llength $free] cells"
}

# FIRST GLOBAL PLACEMENT
# Wire length alone. It gives the flops their places for the chain order, and the place stage starts from it.
global_placement -density $place_density -skip_io

# The regions only seed the placement. Left in the design they keep every cell outside a group, buffers and
# repairs too, out of their boxes.
foreach unit_group [$block getGroups] {
  odb::dbGroup_destroy $unit_group
}
foreach unit_region [$block getRegions] {
  odb::dbRegion_destroy $unit_region
}

# CHAIN ORDER
# A serpentine over horizontal bands, cut into equal chains.
set flops {}
set ymax 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list [$inst getName] $x $y]
    set ymax [expr {max($ymax, $y)}]
  }
}
set bands [expr {2 * $scan_chains}]
set band_height [expr {$ymax / double($bands) + 1}]
set keyed {}
foreach flop $flops {
  lassign $flop name x y
  set band [expr {int($y / $band_height)}]
  set along [expr {$band % 2 ? -$x : $x}]
  lappend keyed [list $name $band $along]
}
set order [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $flop 0}]

# SYNCHRONIZERS
# A first stage goes just ahead of its second stage, so that no chain ends on it
# and its only loads stay the second stage.
proc flop_after {block name} {
  set nets [list [[[$block findInst $name] findITerm QN] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* $master]} {
        return [$inst getName]
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return ""
}
set first_stages {}
foreach name $order {
  foreach pattern $sync_first_stages {
    if {[string match $pattern $name]} {
      lappend first_stages $name
    }
  }
}
foreach name $first_stages {
  set next [flop_after $block $name]
  set order [lsearch -all -inline -not -exact $order $name]
  set position [expr {$next eq "" ? 0 : [lsearch -exact $order $next]}]
  set order [linsert $order $position $name]
}

set length [expr {int(ceil([llength $order] / double($scan_chains)))}]
set chains {}
for {set k 0} {$k < $scan_chains} {incr k} {
  lappend chains [lrange $order [expr {$k * $length}] [expr {($k + 1) * $length - 1}]]
}
for {set k 0} {$k < $scan_chains - 1} {incr k} {
  set last [lindex $chains $k end]
  if {$last in $first_stages} {
    lset chains $k [lrange [lindex $chains $k] 0 end-1]
    lset chains [expr {$k + 1}] [linsert [lindex $chains [expr {$k + 1}]] 0 $last]
  }
}

# SCAN OUTPUT TIES
# The RTL ties each scan output low, through output buffers after synthesis. Where
# it is driven by other logic instead (the top's partitions), that net becomes the
# head of the chain.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc tie_path {net} {
  set path {}
  while {[set out [driver $net]] ne ""} {
    set inst [$out getInst]
    set master [[$inst getMaster] getName]
    lappend path $inst
    if {[string match TIE* $master]} {
      return $path
    }
    if {![regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
      return {}
    }
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      return {}
    }
  }
  return {}
}

proc remove_unloaded {path} {
  foreach inst $path {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
          return
        }
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}

proc chain_head {block k} {
  set out_term [$block findBTerm "scan_out\[$k\]"]
  set in_term [$block findBTerm "scan_in\[$k\]"]
  set old [$out_term getNet]
  set head ""
  if {$old ne "NULL"} {
    set path [tie_path $old]
    $out_term disconnect
    if {[llength $path] > 0} {
      remove_unloaded $path
    } else {
      # The partition's chain output keeps feeding the chain, under a name of its own, so that the written
      # netlist has no wire named like the port that a second driver now drives.
      $old rename "scan_chain_$k"
      set head $old
    }
  }
  if {$head eq ""} {
    set head [$in_term getNet]
    if {$head eq "NULL"} {
      set head [odb::dbNet_create $block "scan_in_$k"]
      $in_term connect $head
    }
  }
  set tail [odb::dbNet_create $block "scan_out_$k"]
  $out_term connect $tail
  return [list $head $tail]
}

# STITCHING
# Every scan flop drives SI from QN, so a chain inverts once a flop. An odd chain
# gets an inverter at its end, so that each level passes its chains on unchanged.
file mkdir $build_dir/stitch
set report [open $build_dir/stitch/scan_chains.txt w]
for {set k 0} {$k < $scan_chains} {incr k} {
  lassign [chain_head $block $k] previous tail
  foreach name [lindex $chains $k] {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block ${name}_scan]
    }
    set previous [$qn getNet]
  }
  set count [llength [lindex $chains $k]]
  if {$count % 2} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] scan_out_inv_$k]
    [$inverter findITerm A] connect $previous
    [$inverter findITerm Y] connect $tail
  } else {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_out_buf_$k]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $tail
  }
  puts $report "chain $k flops $count first [lindex $chains $k 0] last [lindex $chains $k end]"
}
close $report
puts "scan chains: [llength $order] flops in $scan_chains chains of at most $length"

global_connect
save_checkpoint $build_dir/stitch/stitch.odb
