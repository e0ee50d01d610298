source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

set mode [env_or SIGNOFF_MODE func]
set flat_dir [file normalize [env_or FLAT_DIR $root_dir/build/flat]]
set run ${mode}_$corner
file mkdir $flat_dir

# INPUTS
set partitions $hard_blocks
set netlists {}
foreach name [concat $partitions [list $level]] {
  lappend netlists $blocks_dir/$name/equiv/netlist.v
}
set spef_files {}
foreach name [concat [list $level] $partitions] {
  dict set spef_files $name $blocks_dir/$name/route/final.spef
}
foreach path [concat $netlists [dict values $spef_files] $root_dir/constraints/mode_$mode.sdc $sdc_file] {
  if {![file readable $path]} {
    error "flat timing $run: missing input $path"
  }
}

# LIBRARIES
# The partitions come in as netlists, so their SRAMs are read in place of the partitions' own timing views.
set macros {}
foreach partition $partitions {
  set settings [interp create]
  $settings eval [list source $flow_dir/settings/$partition.tcl]
  lappend macros {*}[dict keys [$settings eval {set macro_slots}]]
  interp delete $settings
}
set hard_blocks {}
set macro_slots {}
foreach macro [lsort -unique $macros] {
  dict set macro_slots $macro {}
}
foreach lib [corner_lib_files $corner] {
  read_liberty $lib
}

# NETLISTS
foreach netlist $netlists {
  read_verilog $netlist
}
if {![link_design -hier -no_black_boxes $level]} {
  error "flat timing $run: $level does not link, a module or cell is missing"
}

# PARASITICS
read_spef [dict get $spef_files $level]
set copies {}
foreach partition $partitions {
  set instances [get_cells -quiet -filter "ref_name == $partition"]
  if {![llength $instances]} {
    error "flat timing $run: $level has no instance of $partition"
  }
  foreach instance $instances {
    set path [get_full_name $instance]
    read_spef -path $path [dict get $spef_files $partition]
    lappend copies $path
  }
}

# Drivers with no load at all, such as spare SRAM outputs and unused carry outputs, have no net in the SPEF and
# are left out of the count. Any other driver without parasitics fails the run.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
set dangling {}
set counted {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partial]} {
    set kind [expr {$partial eq "" ? "none" : "partial"}]
    lappend counted $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    set connected 0
    if {[llength $net]} {
      set pins [$net connected_pin_iterator]
      while {[$pins has_next]} {
        $pins next
        incr connected
      }
      $pins finish
    }
    if {$connected <= 1} {
      lappend dangling $name
    } else {
      lappend missing "$name ($kind)"
    }
  }
}
if {[llength $counted] != 2 || [tcl::mathop::+ {*}$counted] != [llength $missing] + [llength $dangling]} {
  error "flat timing $run: the annotation report does not read as expected"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $root_dir/constraints/mode_$mode.sdc
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The SRAMs take the derates that their partitions' constraints give them.
set macro_derates 0
foreach partition $partitions {
  set file [open $root_dir/constraints/$partition.sdc]
  foreach line [split [read $file] \n] {
    if {[regexp {^set_timing_derate .*\[get_lib_cells } $line]} {
      eval $line
      incr macro_derates
    }
  }
  close $file
}
if {$macro_derates == 0} {
  error "flat timing $run: no SRAM derate in the partitions' constraints"
}

# RESULTS
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
if {![llength [all_clocks]] || abs($setup_wns) > 1e6 || abs($hold_wns) > 1e6} {
  error "flat timing $run: no clock or no timed path"
}

set failures {}
if {[llength $missing]} {
  lappend failures "[llength $missing] drivers without parasitics"
}
if {$corner eq "slow" && $setup_wns < 0} {
  lappend failures "setup misses at the slow corner"
}
if {$corner eq "fast" && $hold_wns < 0} {
  lappend failures "hold misses at the fast corner"
}
set verdict [expr {[llength $failures] ? "failed: [join $failures {, }]" : "passed"}]
set summary [format "%-5s %-4s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps, %d unannotated, %s" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns [llength $missing] $verdict]

# REPORT
proc worst_paths {side count} {
  set lines {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count $count -sort_by_slack] {
    lappend lines [format "%9.2f  %s -> %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  return $lines
}

set report_file $flat_dir/$run.rpt
set report [open $report_file w]
puts $report $summary
puts $report ""
puts $report "Mode $mode, corner $corner, partitions [join $copies {, }]"
puts $report "Netlists: [join $netlists {, }]"
puts $report "SPEF: [join [dict values $spef_files] {, }]"
puts $report "Drivers without parasitics: [llength $missing], with no load (ignored): [llength $dangling]"
foreach name $missing {
  puts $report "  $name"
}
puts $report ""
puts $report "Worst setup paths (slack, start -> end)"
puts $report [join [worst_paths max 20] \n]
puts $report ""
puts $report "Worst hold paths (slack, start -> end)"
puts $report [join [worst_paths min 20] \n]
puts $report ""
close $report
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded >> $report_file
report_checks -path_delay min -group_path_count 3 -sort_by_slack -format full_clock_expanded >> $report_file

puts $summary
if {[llength $failures]} {
  error "flat timing $run $verdict"
}
