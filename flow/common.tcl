# PATHS
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set level $::env(LEVEL)

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set build_dir [file normalize [env_or BUILD_DIR $root_dir/build/$level]]
set netlist [env_or NETLIST $build_dir/synth/synth.v]
set sdc_file [env_or SDC_FILE $root_dir/constraints/$level.sdc]
set blocks_dir [file normalize [env_or BLOCKS_DIR $root_dir/build]]
set corner [env_or CORNER slow]

source $flow_dir/floorplan_settings.tcl
source $flow_dir/settings/$level.tcl

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# LIBRARIES
set lef_files [list \
  $platform_dir/lef/asap7_tech_1x_201209.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
foreach macro [dict keys $macro_slots] {
  lappend lef_files $platform_dir/lef/$macro.lef
}
foreach block $hard_blocks {
  lappend lef_files $blocks_dir/$block/abstract/$block.lef
}

set corner_tag [dict get {slow SS fast FF typical TT} $corner]
set lib_files {}
foreach vt {L R SL} {
  set vt_name [dict get {L LVT R RVT SL SLVT} $vt]
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib} {
    lappend lib_files $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt_name $corner_tag]
  }
}
foreach macro [dict keys $macro_slots] {
  lappend lib_files $platform_dir/lib/NLDM/$macro.lib
}
foreach block $hard_blocks {
  lappend lib_files $blocks_dir/$block/abstract/${block}_$corner.lib
}

proc read_libraries {} {
  foreach lib $::lib_files {
    read_liberty $lib
  }
  foreach lef $::lef_files {
    read_lef $lef
  }
}

proc load_checkpoint {path} {
  foreach lib $::lib_files {
    read_liberty $lib
  }
  read_db $path
}

proc save_checkpoint {path} {
  file mkdir [file dirname $path]
  write_db $path
  write_def [file rootname $path].def
}

proc read_timing {} {
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}
