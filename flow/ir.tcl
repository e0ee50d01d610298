source [file join [file dirname [info script]] common.tcl]

# Static drop at the typical corner, with each SRAM and partition at its stated power. STAGE=route takes the
# routed layout.
set stage [env_or STAGE place]
set checkpoint [dict get {place placed route final} $stage]
load_checkpoint $build_dir/$stage/$checkpoint.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops the analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}
report_power > $build_dir/$stage/power.rpt

set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
eval set_pdnsim_source_settings $ir_sources
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type $ir_source_type \
    -voltage_file $build_dir/$stage/$net.voltage.csv
}
