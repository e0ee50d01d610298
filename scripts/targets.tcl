# Run by openroad from the project's root: LEVEL=rxr_top openroad -no_init -exit scripts/targets.tcl
set level $::env(LEVEL)
set targets_dir [expr {[info exists ::env(TARGETS_DIR)] ? $::env(TARGETS_DIR) : "build/targets"}]
set partition_levels {rxr_slice rxr_place}
set corners {slow fast}
set rows {}
set misses 0

proc row {result target text} {
  lappend ::rows [format "%-6s %-26s %s" $result $target $text]
  if {$result eq "FAIL"} {
    incr ::misses
  }
}

proc finish {} {
  set report [open $::targets_dir/$::level.rpt w]
  foreach channel [list stdout $report] {
    puts $channel "$::level routed layout against its targets"
    puts $channel ""
    puts $channel [format "%-6s %-26s %s" result target "measured and limit"]
    foreach line $::rows {
      puts $channel $line
    }
    puts $channel ""
    puts $channel [expr {$::misses ? "$::level targets: FAILED, $::misses missed" : "$::level targets: passed"}]
  }
  close $report
  exit [expr {$::misses > 0}]
}

proc read_text {file} {
  if {![file readable $file]} {
    row FAIL inputs "missing $file"
    return ""
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# FLOORPLAN AND VT
# The floorplan check has run on the routed DEF, and its own lines are taken over for the items below.
set floorplan_items [expr {$level in $partition_levels ? {inputs utilization keep-out slvt-share} : {inputs keep-out channels slvt-share}}]
set floorplan_log $targets_dir/$level.floorplan.log
set text [read_text $floorplan_log]
foreach item $floorplan_items {
  if {[regexp -line "^(PASS|FAIL) $level $item: (.*)\$" $text -> result measured]} {
    # The utilization target is a starting figure, judged on the placed layout by the floorplan check. Repair,
    # the tree and hold buffers add to it, so the routed figure is reported alone.
    if {$item eq "utilization"} {
      set result FIGURE
    }
    row $result $item $measured
  } elseif {$text ne ""} {
    row FAIL $item "no result in $floorplan_log"
  }
}

# CLOCK
# Sign-off holds the registers at a level's ports within 5% of the period or 30 ps, whichever is more, of
# that level's mean arrival. The top's tree must bring each partition's port registers within the same bar of
# the top's own mean, so that a path across a boundary sees no more skew than one inside a level.
proc skew_figures {level} {
  set file $::targets_dir/$level.skew.rpt
  set text [read_text $file]
  if {$text eq ""} {
    return {}
  }
  set figures {}
  foreach corner $::corners {
    if {![regexp -line "^$corner: insertion mean (\\S+) ps, registers (\\S+) to (\\S+) ps" $text -> mean low high]
        || ![regexp -line "^$corner: port registers mean \\S+ ps, (\\S+) to (\\S+) ps, at most (\\S+) ps" \
               $text -> port_low port_high port_worst]} {
      row FAIL inputs "no $corner insertion or port register line in $file"
      return {}
    }
    dict set figures $corner [dict create mean $mean low $low high $high port_low $port_low \
      port_high $port_high port_worst $port_worst]
    foreach {-> pin master arrival} [regexp -all -line -inline \
                                       "^$corner: partition clock pin (\\S+) \\((\\S+)\\) at (\\S+) ps" $text] {
      dict set figures $corner pins $pin [list $master $arrival]
    }
  }
  return $figures
}

set limits_file signoff/$level.limits.toml
set limits [read_text $limits_file]
if {![regexp -line {^period_ns = ([0-9.]+)} $limits -> period_ns]} {
  if {$limits ne ""} {
    row FAIL inputs "no period_ns in $limits_file"
  }
  finish
}
set bar [expr {max(0.05 * $period_ns * 1000, 30.0)}]

set own [skew_figures $level]
if {$own eq ""} {
  finish
}
foreach corner $corners {
  set figures [dict get $own $corner]
  row FIGURE "insertion/$corner" [format "mean %.1f ps, registers %.1f to %.1f ps" \
    [dict get $figures mean] [dict get $figures low] [dict get $figures high]]
}
if {$level in $partition_levels} {
  foreach corner $corners {
    row FIGURE "port-registers/$corner" [format "at most %.1f ps from the mean, judged by sign-off against %.1f ps" \
      [dict get $own $corner port_worst] $bar]
  }
  finish
}

set partitions {}
foreach master $partition_levels {
  dict set partitions $master [skew_figures $master]
}
foreach corner $corners {
  set top_mean [dict get $own $corner mean]
  if {![dict exists $own $corner pins] || [dict size [dict get $own $corner pins]] == 0} {
    row FAIL "partition-pins/$corner" "no partition clock pin in $targets_dir/$level.skew.rpt"
    continue
  }
  set arrivals [lmap {pin entry} [dict get $own $corner pins] {lindex $entry 1}]
  row FIGURE "partition-pins/$corner" [format "%.1f to %.1f ps, spread %.1f ps, no limit given for matched arrival" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  dict for {pin entry} [dict get $own $corner pins] {
    lassign $entry master arrival
    set instance [lindex [split $pin /] 0]
    if {[dict get $partitions $master] eq ""} {
      row FAIL "clock/$instance/$corner" "no skew figures of $master"
      continue
    }
    set inner [dict get $partitions $master $corner]
    set offset [expr {$arrival + [dict get $inner mean] - $top_mean}]
    set early [expr {$arrival + [dict get $inner port_low] - $top_mean}]
    set late [expr {$arrival + [dict get $inner port_high] - $top_mean}]
    set worst [expr {max(abs($early), abs($late))}]
    row [expr {$worst <= $bar ? "PASS" : "FAIL"}] "clock/$instance/$corner" [format \
      "pin %.1f ps, mean %+.1f ps and port registers %+.1f to %+.1f ps from the top's mean, at most %.1f ps" \
      $arrival $offset $early $late $bar]
  }
}
finish
