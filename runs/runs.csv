run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
r01,rxr_slice,4cc3e24,place,-53.2,-13086.7,,0,,4170.2,first placement; utilization 59.9%; worst path scan_en to SE pins
r01,rxr_place,4cc3e24,place,-117.6,-104721.0,,0,,7213.8,first placement; utilization 62.5%; worst path scan_en to SE pins
r01,rxr_top,4cc3e24,place,-84.6,-1581.5,,0,,5489.4,first placement on placed partition views; utilization 15.4%
r02,rxr_slice,e940d62,place,53.7,0.0,,,,4088.0,scan_en budget 45% of the period; utilization 58.7%
r02,rxr_place,e940d62,place,27.1,0.0,,,,7720.2,scan_en budget 45% of the period; utilization 66.9%
r02,rxr_top,e940d62,place,-89.7,-377.0,,,,5502.9,worst path scan_en pin to u_place and slice scan_en pins
r04,rxr_slice,4501ad4,cts,19.1,0.0,0.9,,,4632.4,tree skew bound 20 ps; SRAM clock pins left on the net; hold margin 6 ps
r04,rxr_place,4501ad4,cts,-79.1,-79.1,-49.9,,,8671.1,rx_tvalid to the beat registers' clock gate; hold stopped at the buffer cap
r05,rxr_slice,ef3d132,groute,32.4,0.0,6.0,0,,4875.8,3.9% of the die above detailed routing capacity
r05,rxr_slice,ef3d132,route,48.7,0.0,4.1,0,0,4875.8,extracted; insertion 254.4 ps slow; port registers within 13.3 ps of the mean
r06,rxr_place,ef3d132,groute,-67.0,-4859.0,6.0,0,,9275.3,15.7% of the die above detailed routing capacity; receive port paths
r06,rxr_place,ef3d132,route,,,,0,28172,9275.3,detailed route stopped after 4 iterations; shorts in the staging spine
r10,rxr_top,4501ad4,place,-100.0,-676.8,,,,5537.3,starting point; scan_en to u_place and hw_awaddr from the address queue in mid corridor
r11,rxr_top,4501ad4,place,-660.3,-212721.0,,,,6310.8,registers held in unit regions; slice records and configuration responses cross the corridor
r13,rxr_top,4501ad4,place,-547.7,-290966.8,,,,5886.5,registers and logic held in regions; repair buffers kept out of them
r13d,rxr_top,4501ad4,place,-59.5,-226.8,,,,5931.0,regions dropped after the first placement; RTL of 59e1771
r15,rxr_top,2687734,cts,-548.1,-1821078.8,-705.7,,,6763.0,tree runs; placed views give the partition clock pins 433 and 864 fF
r16,rxr_top,2687734,place,-5.8,-18.9,,,,5959.3,regions as seed; scan_en midway between the channel mouths; four scan ends left
r22,rxr_top,64614c7,place,3.5,0.0,,,,6159.0,placed partition views; scan_en split from the top's flops; corridor register on the write bus
r22,rxr_top,64614c7,place,7.3,0.0,,,,6144.1,routed slice view with placed placement-partition view
r22,rxr_top,64614c7,cts,-108.4,-335.6,-33.5,,,6330.9,routed slice view; placement partition clock pin 864 fF in its placed view
r03,rxr_slice,671cfd7,place,6.7,0.0,,,,4110.9,scan_en budget 55% of the period; utilization 59.0%
r03,rxr_place,671cfd7,place,29.4,0.0,,,,7759.0,scan_en budget 55% of the period; utilization 67.7%
r30,rxr_place,882cba4,route,30.9,0.0,7.8,0,0,8337.8,clean clone; chains ordered by clock leaf; receive ports at 475 ps; utilization 72.8%
r31,rxr_slice,8e9a455,route,40.3,0.0,3.3,0,0,4467.6,port buffers after the last repair; utilization 64.2%
r31,rxr_place,8e9a455,route,30.8,0.0,8.0,0,0,8359.7,port buffers after the last repair; utilization 72.9%
r20,rxr_place,97e5f99,groute,-28.4,-37.1,8.1,0,,8544.0,receive ports at 475 ps; beat gate on ready; chains ordered by clock leaf; pv_valid to the verdict input gate; utilization 74.6%
r21,rxr_place,8e9a455,groute,-3.8,-3.8,3.3,0,,8359.7,verdict input register ungated; delay cells for hold; 15% of the die above detailed routing capacity; utilization 72.9%
r21,rxr_place,8e9a455,route,29.0,0.0,7.9,0,0,8359.7,0 router violations after 5 iterations in 87 s; 4874 hold cells
r21,rxr_slice,8e9a455,route,40.3,0.0,3.3,0,0,4467.6,chains ordered by clock leaf; 2 port buffers; 2716 hold buffers; utilization 64.2%
r32,rxr_top,0ec4d12,route,,,,,42,,clean clone from an empty build; routed partition views; extraction refused on 42 faults of the layout
r40,rxr_top,a41ad30,route,55.5,0.0,9.0,0,0,6385.9,abutting nets kept from repair; pins on M4 and M5; utilization 17.9%
r40,rxr_place,a41ad30,route,13.6,0.0,1.8,0,0,8370.6,rx_enable pin moved to the east edge; utilization 73.0%
r41,rxr_slice,06fd951,route,61.6,0.0,7.4,0,0,4611.2,completion queue of 14 entries; utilization 66.2%
r42,rxr_top,b3c837d,route,31.7,0.0,9.9,0,0,6530.1,port buffers on every port; receive strip and channel repeater rows; utilization 18.5%
r43,rxr_slice,6ff57a5,route,58.4,0.0,8.4,0,0,4644.8,"completion read bounded to 14 rows; sign-off PASS (setup +65.5 ps, hold +8.3 ps); utilization 66.7%"
r43,rxr_top,6ff57a5,route,1.2,0.0,10.1,0,0,6873.0,on the routed slice of r43; flat hold -2.6 ps at the fast corner; utilization 19.5%
r43,ci,fef60a0,route,,,,,0,,"CI from an empty build in 28 minutes: 18 steps passed or open, 0 failed (flat-timing open)"
r44,rxr_top,uncommitted,route,-7.2,-23.9,9.4,0,0,6849.6,hold repaired 20 ps early on the message post and host write inputs; setup-critical write handshakes slowed; route stage failed
r44,rxr_top,uncommitted,route,-10.8,-13.0,9.1,0,0,6824.1,20 ps on the message post inputs and 10 ps on the write and completion handshakes; route stage failed
r44,rxr_top,uncommitted,route,22.7,0.0,9.5,0,0,6832.9,20 ps on the message post inputs alone; flat hold -1.5 ps on hw_wready into the write queue's count
r44,rxr_top,0d88423,route,21.3,0.0,9.6,0,0,6833.4,"20 ps on the message post inputs and a buffer at each of the write queue's 7 count and pointer D pins; flat timing passes (setup +12.7 ps, hold +1.8 ps)"
r45,rxr_slice,uncommitted,eco,-130.7,,8.4,0,0,,stale-packet ECO with the stop carry bit forced at every load; the extent compares on the merge loop got the stale compare ahead of them
r45,rxr_slice,5421d84,eco,58.4,0.0,8.4,0,0,4644.8,"forced at the range compare's input alone; 15 cells added, none moved; proved equal to the patched RTL"
r47,rxr_top,uncommitted,route,-21.6,-124.4,9.8,0,0,6967.7,M8 and M9 straps of 1.8 um every 10.8 um for the drop at bumps; hold repair at global route put buffers on setup-critical write inputs; route stage failed; not taken
r46,rxr_place,f4b8c08,signoff,11.6,0.0,1.9,0,0,8370.6,whole sign-off run OPEN on mutants alone (25 of 30 against 26) after the partition port checks were taken out of the bench
r46,rxr_slice_eco,f4b8c08,signoff,63.8,0.0,8.3,0,0,4646.8,"stale-packet ECO slice: whole sign-off run PASS with frozen (0 changes, 15 cells added)"
r46,rxr_top,72d3935,signoff,20.6,0.0,9.4,0,0,6833.4,whole sign-off run OPEN on IR at bumps (2.63% and 3.36%) and levels (placement partition open)
r46,rxr_top_eco,6cf0396,signoff,20.6,0.0,9.4,0,0,6833.4,"ECO top: whole sign-off run OPEN on the same two items; frozen netlist, ports and tree kept"
r46,ci,fb87762,route,,,,,0,,"CI from an empty build in 31 minutes: 20 steps passed, 0 failed, the ECO and its equivalence check included"
r48,rxr_top,uncommitted,route,-22.5,,8.7,0,0,,partition clock pins balanced to the top's registers and M8 and M9 straps of 1.9 um every 10.8 um; hold repair at global route padded the hw_wready paths; route stage failed
r48,rxr_top,uncommitted,route,-9.5,-32.4,7.5,0,0,6508.9,flat-hold workarounds of r44 taken out; route stage failed
r48,rxr_top,uncommitted,route,-6.5,-6.5,7.9,0,0,6546.8,"port buffers ahead of the repairs; route stage failed; sign-off IR check alone read 0.50% VDD and 0.71% VSS with both partitions counted at 0 W, so not the block's drop"
r48,rxr_slice,88334ee,route,53.8,0.0,8.6,0,0,4641.0,port buffers ahead of the repairs and repair on the routed layout (no round needed); built from an empty folder
r48,rxr_place,88334ee,route,35.4,0.0,8.8,0,0,8330.2,port buffers ahead of the repairs and repair on the routed layout; built from an empty folder
r48,rxr_top,88334ee,route,22.7,0.0,9.8,0,0,6484.6,"repair on the routed layout mended 126 pins at their limits; 424 hold buffers at global route; flat timing passes (setup +9.6 ps, hold +8.6 ps)"
r49,rxr_slice,88334ee,signoff,68.0,0.0,7.9,0,0,4641.0,whole sign-off run PASS; mutants 30 of 30 (19 of 20 control)
r49,rxr_place,88334ee,signoff,31.5,0.0,8.3,0,0,8330.2,whole sign-off run OPEN on mutants alone (25 of 30 against 26)
r49,rxr_top,88334ee,signoff,27.6,0.0,9.4,0,0,6484.6,whole sign-off run OPEN on levels alone (placement partition open); drop at bumps 1.48% VDD and 1.44% VSS
r49,rxr_slice_eco,88334ee,signoff,69.0,0.0,7.9,0,0,4643.0,"stale-packet ECO slice: whole sign-off run PASS with frozen (0 changes, 15 cells added)"
r49,rxr_top_eco,88334ee,signoff,27.6,0.0,9.4,0,0,6484.6,ECO top: whole sign-off run OPEN on levels alone
r49,ci,f955677,route,,,,,0,,"CI from an empty build in 38 minutes beside two sign-off runs: 21 steps passed, 0 failed"
r50,rxr_slice,d3879ca,signoff,,,,,,,"bench-dependent checks on the reset sweeps: bench, coverage, gatesim pass; mutants 30 of 30 (19 of 20 control)"
r50,rxr_place,d3879ca,signoff,,,,,,,"bench-dependent checks on the reset sweeps: bench, coverage, gatesim pass; mutants 25 of 30 (open)"
r50,rxr_top,d3879ca,signoff,,,,,,,"bench-dependent checks on the reset sweeps: bench, coverage, gatesim pass; mutants 28 of 30 (20 of 20 control), survivors 25 and 29 still pass"
r50,ci,b288ba8,route,,,,,0,,"CI from an empty build in 35 minutes: 21 steps passed, 0 failed"
r50,ci,a64e534,route,,,,,0,,"CI from an empty build in 37 minutes: 21 steps passed, 0 failed"
r51,rxr_slice,daa3584,signoff,68.0,0.0,7.9,0,0,4641.0,"rebuilt from an empty build, reset replay bench: whole sign-off run PASS; mutants 30 of 30 (19 of 20 control)"
r51,rxr_place,daa3584,signoff,31.5,0.0,8.3,0,0,8330.2,"rebuilt, reset replay bench: whole sign-off run OPEN on mutants alone, 25 of 30 against 26 (19 of 20 control, mutant 104 now caught)"
r51,rxr_top,daa3584,signoff,27.6,0.0,9.4,0,0,6484.6,"rebuilt, reset replay bench: whole sign-off run OPEN on levels alone; mutants 28 of 30 (20 of 20 control)"
r51,rxr_slice_eco,daa3584,signoff,69.0,0.0,7.9,0,0,4643.0,"rebuilt, reset replay bench: ECO slice whole sign-off run PASS with frozen"
r51,rxr_top_eco,daa3584,signoff,27.6,0.0,9.4,0,0,6484.6,"rebuilt, reset replay bench: ECO top whole sign-off run OPEN on levels alone"
r51,ci,daa3584,route,,,,,0,,"CI from an empty build in 34 minutes beside two sign-off runs: 21 steps passed, 0 failed"
r51,rxr_place,uncommitted,signoff,,,,,,,"monitor of the partition ports through hierarchical references, not kept: design check fails (bench/inside); with it the mutant draw would be 26 of 30 (survivor 28 caught)"
r52,rxr_slice,71540d0,signoff,68.0,0.0,7.9,0,0,4641.0,"partition bench: whole sign-off run PASS on the r51 layouts; mutants 30 of 30 (19 of 20 control)"
r52,rxr_place,71540d0,signoff,31.5,0.0,8.3,0,0,8330.2,"partition bench: whole sign-off run PASS; mutants 27 of 30 (19 of 20 control) with the partition's own bench, 25 of 30 by the top's bench alone"
r52,rxr_top,71540d0,signoff,27.6,0.0,9.4,0,0,6484.6,"partition bench: whole sign-off run PASS, levels closed; mutants 28 of 30 (20 of 20 control)"
r52,rxr_slice_eco,71540d0,signoff,69.0,0.0,7.9,0,0,4643.0,"partition bench: ECO slice whole sign-off run PASS with frozen"
r52,rxr_top_eco,71540d0,signoff,27.6,0.0,9.4,0,0,6484.6,"partition bench: ECO top whole sign-off run PASS, levels closed"
r52,ci,71540d0,route,,,,,0,,"CI from an empty build in 36 minutes beside the two top runs: 21 steps passed, 0 failed"
r53,all,d1d32c6,signoff,,,,,,,"make signoff from an empty build with SIGNOFF_JOBS=8: 22 steps passed, 0 failed in 114 minutes; every level and both ECO levels SIGNOFF PASS; routed DEFs and netlists as in r51"
r53,rxr_place,23a4ff8,bench,,,,,,,"partition bench with handles and replay runs: make checks-rxr_place passes, mutants 27 of 30 (19 of 20 control); measured alone as the main bench (uncommitted configuration) 27 of 30 and 18 of 20, against 21 and 14"
r53,ci,1cec170,route,,,,,0,,"CI from an empty build in 35 minutes: 21 steps passed, 0 failed"
r54,rxr_place,f758959,bench,,,,,,,"partition's own bench with a workload run made its sign-off bench: checks pass, mutants 27 of 30 (18 of 20 control), coverage 100% lines and branches, rx_beats_per_kcycle and hh_headers_per_kcycle 1000"
r54,all,f758959,signoff,,,,,,,"make signoff with release and record together from an empty build: every sign-off step stops with SIGNOFF ERROR (release compares with the record); the other steps pass but targets, whose drop reports were missing; routed DEFs as in r53"
r54,rxr_place,f758959,signoff,31.5,0.0,8.3,0,0,8330.2,"whole run with record: SIGNOFF PASS, 28 passed; the top bench's three figures leave the record; power 69.10 mW"
r54,rxr_slice,f758959,signoff,68.0,0.0,7.9,0,0,4641.0,"release run: SIGNOFF PASS, 28 passed"
r54,rxr_place,6ce16e7,signoff,31.5,0.0,8.3,0,0,8330.2,"release run: SIGNOFF PASS, 29 passed, goals met"
r54,rxr_slice_eco,f758959,signoff,69.0,0.0,7.9,0,0,4643.0,"release run: SIGNOFF PASS, 29 passed with frozen"
r54,rxr_top,6ce16e7,signoff,27.6,0.0,9.4,0,0,6484.6,"release run: SIGNOFF PASS, 30 passed, levels closed; power 281.95 mW, drop 1.49% at bumps"
r54,rxr_top_eco,6ce16e7,signoff,27.6,0.0,9.4,0,0,6484.6,"release run: SIGNOFF PASS, 31 passed, levels closed"
r54,ci,f758959,route,,,,,0,,"CI from an empty build in 35 minutes: 21 steps passed, 0 failed"
r55,all,6ce16e7,signoff,,,,,,,"make signoff with SIGNOFF_RELEASE=--release from an empty build: 22 steps passed, 0 failed in 139 minutes; every level and both ECO levels SIGNOFF PASS under the release bars; routed DEFs as in r54"
r56,all,b8d5476,mutants,,,,,,,"mutant proofs of the eight survivors with the macros' unknown read word shared by both copies: rxr_top-25 PASS in 15 s (k-induction on the completion unit); rxr_place-93 TIMEOUT 1200 s (PDR) and rxr_place-19 TIMEOUT 600 s (k-induction) on the read path, rxr_place-101 and rxr_slice-94 TIMEOUT 600 s (BMC), rxr_place-4 FAIL at step 27 and rxr_place-14 FAIL at step 0; the caught control 108 fails the script in 2 s"
r57,all,fe33ef2,signoff,,,,,,,"release 1.0: make signoff with SIGNOFF_RELEASE=--release from an empty build: 22 steps passed, 0 failed in 112 minutes; SIGNOFF PASS at every level and both ECO levels with the outline goals; routed DEFs as in r54"
r57,ci,14bce9c,route,,,,,0,,"CI from an empty build beside r57: 21 steps passed, 0 failed in 37 minutes"
r58,ci,4c4f73e,route,,,,,0,,"CI from an empty build after release 1.0: 21 steps passed, 0 failed in 32 minutes"
r59,rxr_slice,c6d5854,signoff,60.7,0.0,4.9,0,0,4667.8,"base 1.1 with 432 spare cells (20 clusters, 2 dense groups); whole run with record: SIGNOFF PASS, 28 passed; placement utilization 61.6%"
r59,rxr_place,c6d5854,signoff,35.9,0.0,7.5,0,0,8314.4,"base 1.1 with 391 spare cells (23 clusters); whole run with record: SIGNOFF PASS, 28 passed; placement utilization 67.5%"
r59,rxr_top,c6d5854,signoff,21.8,0.0,7.5,0,0,6583.8,"base 1.1 with 512 spare cells (32 clusters without flops); whole run with record: SIGNOFF PASS, 29 passed; flat +18.2 ps setup, +7.6 ps hold; with a spare flop in each cluster flat setup missed by 8.6 ps"
r59,rxr_slice_eco,c6d5854,signoff,60.7,0.0,4.9,0,0,4669.9,"all-layer ECO on base 1.1, 15 cells added; whole run with record: SIGNOFF PASS, 29 passed"
r59,rxr_top_eco,c6d5854,signoff,21.8,0.0,7.5,0,0,6583.8,"all-layer ECO top on base 1.1; whole run with record: SIGNOFF PASS, 30 passed; flat +17.2 ps setup"
r59,rxr_slice_metal,c6d5854,signoff,49.3,0.0,4.9,0,0,4667.8,"metal-only ECO, 23 spares, V4 to M6 held; whole run with record: SIGNOFF PASS, 29 passed, frozen 10 of 10"
r59,rxr_top_metal,c6d5854,signoff,21.8,0.0,7.5,0,0,6583.8,"metal-only ECO top; whole run with record: SIGNOFF PASS, 30 passed; flat +16.2 ps setup"
r60,rxr_slice_metal,6eee844,route,29.8,0.0,7.6,0,0,4667.8,"metal-only ECO stage, nine attempts: setup -40.8 ps to +29.8 ps; 0 router violations; layers differing from the base: M2 M3 M4 V1 V2 V3"
r61,all,111ff2d,signoff,,,,,,,"release 1.1: make signoff with SIGNOFF_RELEASE=--release SIGNOFF_JOBS=8 from an empty build: 31 steps passed, 0 failed in 155 minutes; SIGNOFF PASS at all seven levels; routed DEFs as in r59; GDS of every level equal to r59's on every layer"
r61,ci,111ff2d,route,,,,,0,,"CI from an empty build beside r61: 23 steps passed, check-floorplan failed on the spare flops (scan-flop rule), 2369 s"
r61,ci,37e2b7d,route,,,,,0,,"CI from an empty build beside r61 after the floorplan check's fix: 24 steps passed, 0 failed in 2205 s"
r62,rxr_slice,f7e0da4,route,43.0,0.0,8.4,0,0,4842.5,"SRAM derates from the kit's corner spread, new unrouted-net check; sign-off slack run +53.5 ps setup, +6.0 ps hold"
r62,rxr_place,ba4d2a7,route,30.3,0.0,8.9,0,0,8493.8,"reader passes over dropped packets at a beat a cycle; sign-off slack run passed"
r62,rxr_top,ba4d2a7,route,16.0,0.0,9.5,0,0,,"post priority and latency assertion in the hub; flat setup -3.7 ps, hw_wready to the W queue's ICGx5p33DC gates"
r62,rxr_top,ba4d2a7,route,19.5,0.0,7.3,0,0,,"DC clock gates not used; flat setup +0.1 ps at hw_wready to the W register gate"
r62,rxr_top,ba4d2a7,route,18.8,0.0,7.3,0,0,,"as before with a routed setup aim of 30 ps; flat setup -0.3 ps"
r62,rxr_top,591be6f,route,22.9,0.0,7.5,0,0,6633.3,"DC clock gates not used and SLVT port buffers, kept; flat +3.1 ps setup, +7.5 ps hold; sign-off slack run +18.0 ps, +7.3 ps"
r62,rxr_slice,a97e6ad,signoff,53.5,0.0,6.0,0,0,4842.5,"whole run with record: SIGNOFF PASS, 28 passed; mutants 29/30 (4 and 94 survive)"
r62,rxr_place,a97e6ad,signoff,27.2,0.0,8.4,0,0,8493.8,"whole run with record: SIGNOFF PASS, 28 passed; mutants 27/30"
r62,rxr_top,a97e6ad,signoff,18.0,0.0,7.3,0,0,6633.3,"whole run with record: SIGNOFF PASS, 29 passed; flat +3.1 ps setup, +7.5 ps hold"
r62,rxr_slice_eco,a97e6ad,signoff,55.0,0.0,6.0,0,0,4844.6,"all-layer ECO, 15 cells added; whole run with record: SIGNOFF PASS, 29 passed"
r62,rxr_top_eco,a97e6ad,signoff,18.0,0.0,7.3,0,0,6633.3,"all-layer ECO top; whole run with record: SIGNOFF PASS, 30 passed; flat +2.5 ps setup"
r62,rxr_slice_metal,a97e6ad,signoff,53.5,0.0,6.0,0,0,4842.5,"metal-only ECO, 23 spares, V4 to M6 held; whole run with record: SIGNOFF PASS, 29 passed, frozen 10 of 10"
r62,rxr_top_metal,a97e6ad,signoff,18.0,0.0,7.3,0,0,6633.3,"metal-only ECO top; whole run with record: SIGNOFF PASS, 30 passed; flat +2.1 ps setup"
r62,ci,a97e6ad,route,,,,,0,,"CI from an empty build beside r62: 24 steps passed, 0 failed in 3011 s"
r62,checks,e746775,signoff,,,,,,,"lock, design, bench, coverage and mutants of six levels on the assertion commit: all pass; slice 30/30, top 27/30"
r63,bench,6d2fde5,bench,,,,,,,"drop rates from two markers' host writes 10,000 packets apart: five feeds at 1000; RTL of ee86783 reads 500, 500, 500, 500, 666 and a reader slowed to 63/64 reads 984 and fails"
r63,checks,6d2fde5,signoff,,,,,,,"lock, design, bench, coverage and mutants of six levels: all pass; slice 30/30, top 27/30"
r63,ci,9e763dc,route,,,,,0,,"CI in two lanes from an empty build: 24 steps passed, 0 failed, 0 missing in 1701 s"
