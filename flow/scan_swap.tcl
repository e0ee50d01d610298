source [file join [file dirname [info script]] common.tcl]

load_checkpoint $build_dir/pdn/pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_en_term [$block findBTerm scan_en]
set scan_en [$scan_en_term getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_term connect $scan_en
}

# FLOP SWAP
# Every ASAP7 scan flop has QN alone. A DFFHQx4 keeps its Q by taking an inverter on D.
set swapped 0
set inverted 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN?x([1-4])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* $master_name] \
          && ![string match ICG* $master_name]} {
      lappend refused "[$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan [odb::dbInst_create $block $scan_master $name]
  [$scan findITerm CLK] connect [dict get $nets CLK]
  [$scan findITerm SE] connect $scan_en
  if {[dict exists $nets QN]} {
    [$scan findITerm D] connect [dict get $nets D]
    [$scan findITerm QN] connect [dict get $nets QN]
  } else {
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] ${name}_d_inv]
    set d_bar [odb::dbNet_create $block ${name}_d_bar]
    [$inverter findITerm A] connect [dict get $nets D]
    [$inverter findITerm Y] connect $d_bar
    [$scan findITerm D] connect $d_bar
    if {[dict exists $nets Q]} {
      [$scan findITerm QN] connect [dict get $nets Q]
    }
    incr inverted
  }
  if {$status ne "NONE"} {
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  incr swapped
}
puts "scan swap: $swapped flops, $inverted with an inverter on D"
if {[llength $refused] > 0} {
  error "registers without a scan twin: [join [lrange $refused 0 19] {, }]"
}

global_connect
save_checkpoint $build_dir/scan_swap/scan_swap.odb
