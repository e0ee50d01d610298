lassign $argv level out threads
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set macros [dict get {
    rxr_top   {}
    rxr_place {fakeram7_64x256 fakeram_256x64}
    rxr_slice {fakeram_256x64 fakeram_256x128}
} $level]
file mkdir $out
set_thread_count $threads

# LIBRARIES
# LVT comes first, so it sets the units (ps, fF) and stays the default flavour. The macros' views are in ns.
foreach flavour {LVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour]
    }
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# CELLS
# Flops must be DFFHQN, because the scan swap after the floorplan replaces those by SDFH and DFFHQx4 has no
# scan twin. Scan flops come only from that swap, and clock gates only from the RTL's wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# DESIGN
# The partitions stand in the top as hardened blocks, so the top's netlist holds only its own logic.
if {$level eq "rxr_top"} {
    read_rtl -top $level -blackbox rxr_place -blackbox rxr_slice -ignore_assertions $sources
} else {
    read_rtl -top $level -ignore_assertions $sources
}

# Registers keep their names, polarity and copies, so that sign-off's register-by-register check can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/$level.sdc
set_dont_touch [get_cells -hierarchical *u_icg]

# SYNTHESIS
synthesize -stages $out/stages
write_netlist $out/synth.v

# REPORTS
report_results > $out/results.rpt
report_cell_usage -flat > $out/cell_usage.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt

# VT SHARE
set netlist [open $out/synth.v]
set text [read $netlist]
close $netlist
set total [regexp -all -line {^\s+\w+_ASAP7_75t_(?:L|SL)\s} $text]
set slvt [regexp -all -line {^\s+\w+_ASAP7_75t_SL\s} $text]
set registers [regexp -all -line {^\s+DFF\w+_ASAP7_75t_(?:L|SL)\s} $text]
set gates [regexp -all -line {^\s+ICG\w+_ASAP7_75t_(?:L|SL)\s} $text]
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set report [open $out/cells.rpt w]
puts $report [format "level %s\ncells %d\nregisters %d\nclock_gates %d\nslvt_cells %d\nslvt_pct %.1f" \
    $level $total $registers $gates $slvt $share]
foreach macro $macros {
    puts $report [format "%s %d" $macro [regexp -all -line "^\\s+$macro\\s" $text]]
}
close $report

# SLVT is capped at 25% of the cells at every level.
if {$share > 25.0} {
    error [format "SLVT share %.1f%% is over 25%%" $share]
}
