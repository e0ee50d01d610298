# Run by openroad from the project's root: openroad -no_init -exit scripts/ir_split.tcl
# IR_DIR_<level> can name the ir folder of a level's sign-off run instead of the newest one.
set targets_dir [expr {[info exists ::env(TARGETS_DIR)] ? $::env(TARGETS_DIR) : "build/targets"}]
set top rxr_top
set rails {VDD VSS}
set total_limit 3.0 ;# percent of the supply, per rail over all levels
set rows {}
set misses 0

proc row {result item text} {
  lappend ::rows "$result ir $item: $text"
  if {$result eq "FAIL"} {
    incr ::misses
  }
}

proc finish {} {
  file mkdir $::targets_dir
  set report [open $::targets_dir/ir.rpt w]
  foreach channel [list stdout $report] {
    foreach line $::rows {
      puts $channel $line
    }
    puts $channel [expr {$::misses ? "ir split: FAILED, $::misses missed" : "ir split: passed"}]
  }
  close $report
  exit [expr {$::misses > 0}]
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# PARTITIONS
interp create settings
settings eval {source flow/floorplan_settings.tcl}
set partitions [settings eval {set partitions}]
set levels [lsort -unique [lmap entry $partitions {lindex $entry 1}]]
lappend levels $top

# SIGN-OFF RUNS
# A run empties its folder first, so the newest folder whose rails have both finished is taken.
proc complete {dir} {
  foreach rail $::rails {
    if {![file readable $dir/$rail.voltage.csv] || ![file readable $dir/$rail.log]
        || ![regexp {Worstcase IR drop} [read_text $dir/$rail.log]]} {
      return 0
    }
  }
  return 1
}

set ir_dirs {}
foreach level $levels {
  if {[info exists ::env(IR_DIR_$level)]} {
    set dir $::env(IR_DIR_$level)
  } else {
    set found [glob -nocomplain -type d build/signoff/$level/ir build/signoff/$level.*/ir]
    set found [lsort -decreasing -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} $found]
    set finished [lmap candidate $found {expr {[complete $candidate] ? $candidate : [continue]}}]
    set dir [lindex [concat $finished $found [list build/signoff/$level.full/ir]] 0]
  }
  set missing {}
  foreach rail $rails {
    foreach file [list $dir/$rail.log $dir/$rail.voltage.csv] {
      if {![file readable $file]} {
        lappend missing $file
      }
    }
  }
  if {[llength $missing]} {
    row FAIL inputs/$level "missing [join $missing {, }]"
  } else {
    row PASS inputs/$level $dir
    dict set ir_dirs $level $dir
  }
}
if {[dict size $ir_dirs] == 0} {
  finish
}

# LIMITS
# Each level's share is its own sign-off limit.
set shares {}
foreach level $levels {
  set file signoff/$level.limits.toml
  if {![file readable $file] || ![regexp -line {^ir_drop_pct = ([0-9.]+)} [read_text $file] -> share]} {
    row FAIL limits/$level "no ir_drop_pct in $file"
    finish
  }
  dict set shares $level $share
}

# DROPS
# The supply is the one that the analysis of VDD states. A ground node's voltage is its drop.
proc supply_of {dir} {
  if {![regexp -line {^Supply voltage\s*:\s*(\S+) V} [read_text $dir/VDD.log] -> volts] || ![string is double $volts]
      || $volts <= 0} {
    row FAIL inputs "no supply voltage in $dir/VDD.log"
    finish
  }
  return $volts
}

# Worst drop in percent of each instance on the rail.
proc drops {dir rail volts} {
  set file $dir/$rail.voltage.csv
  set lines [split [string trim [read_text $file]] \n]
  if {[lindex $lines 0] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    row FAIL inputs "unexpected header in $file"
    finish
  }
  set worst {}
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line ,]
    set voltage [lindex $fields end]
    if {[llength $fields] != 6 || ![string is double -strict $voltage]} {
      row FAIL inputs "unparsed line $number of $file"
      finish
    }
    set drop [expr {100.0 * ($rail eq "VSS" ? $voltage : $volts - $voltage) / $volts}]
    set instance [string map {\\ {}} [lindex $fields 0]]
    if {![dict exists $worst $instance] || $drop > [dict get $worst $instance]} {
      dict set worst $instance $drop
    }
  }
  if {[dict size $worst] == 0} {
    row FAIL inputs "no node in $file"
    finish
  }
  return $worst
}

set reference [expr {[dict exists $ir_dirs $top] ? $top : [lindex [dict keys $ir_dirs] 0]}]
set volts [supply_of [dict get $ir_dirs $reference]]
dict for {level dir} $ir_dirs {
  set level_volts [supply_of $dir]
  if {abs($level_volts - $volts) > 1e-6} {
    row FAIL supply/$level "$level_volts V against $volts V in $reference"
  }
}

# SPLIT
# The shares of the levels that have run are judged even where another level's run is missing.
foreach rail $rails {
  set inner {}
  foreach level [lrange $levels 0 end-1] {
    if {![dict exists $ir_dirs $level]} {
      continue
    }
    set inner_drops [drops [dict get $ir_dirs $level] $rail $volts]
    dict set inner $level [tcl::mathfunc::max {*}[dict values $inner_drops]]
    set share [dict get $shares $level]
    set drop [dict get $inner $level]
    row [expr {$drop <= $share ? "PASS" : "FAIL"}] $level/$rail \
      [format "worst %.2f %% (%.1f mV), at most %.1f %%" $drop [expr {10 * $drop * $volts}] $share]
  }
  if {![dict exists $ir_dirs $top]} {
    continue
  }
  # The top's drop at a partition is the worst of the solver's nodes for that instance, where its pins meet
  # the top's grid.
  set top_drops [drops [dict get $ir_dirs $top] $rail $volts]
  foreach entry $partitions {
    lassign $entry instance master
    if {![dict exists $top_drops $instance]} {
      row FAIL $instance/$rail "no node of $instance in [dict get $ir_dirs $top]/$rail.voltage.csv"
      continue
    }
    set outer [dict get $top_drops $instance]
    set share [dict get $shares $top]
    row [expr {$outer <= $share ? "PASS" : "FAIL"}] $top/$instance/$rail \
      [format "%.2f %% (%.1f mV) at the pins, at most %.1f %%" $outer [expr {10 * $outer * $volts}] $share]
    if {![dict exists $inner $master]} {
      continue
    }
    set sum [expr {$outer + [dict get $inner $master]}]
    row [expr {$sum <= $total_limit ? "PASS" : "FAIL"}] total/$instance/$rail \
      [format "%.2f %% (%.1f mV) in the top and %s together, at most %.1f %%" $sum [expr {10 * $sum * $volts}] \
         $master $total_limit]
  }
}
finish
