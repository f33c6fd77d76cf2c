run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,utilization_pct,commit,note
bank_01_congestion,ruo_bank,global route,5.4,0.0,9.9,4930,,19415,2704.9,61.3,6d2bfa1,133 x 61 um core; global route failed; timing and area at the clock tree
bank_02_pin_access,ruo_bank,detailed route,5.3,0.0,10.0,71,18,19248,2666.6,60.5,6d2bfa1,110 x 74 um core; router faults at SRAM pins; timing and area at the clock tree
bank_03_utilization,ruo_bank,final,25.9,0.0,7.4,203,0,20189,2742.4,61.5,d6debe6,M5 strips on the SRAM pin edges; starting utilization 57.3 %
bank_04_final,ruo_bank,final,30.3,0.0,10.4,166,0,20178,2746.4,60.2,d6debe6,110.1 x 75.3 um core; starting utilization 56.1 %
apply_01_final,ruo_apply,final,21.0,0.0,6.2,0,0,26431,4539.2,70.3,6d2bfa1,44.3 x 145.8 um core; starting utilization 61.7 %
bank_05_rtl,ruo_bank,final,24.4,0.0,6.6,250,0,20788,2778.3,60.6,d6debe6,RTL after d6debe6 with near-full buckets ahead of aged ones; starting utilization 56.4 %
bank_06_hold,ruo_bank,final,27.4,0.0,8.3,328,0,21502,2832.0,61.2,143d618,hold margin 16 ps; sign-off setup +30.4 ps and hold +9.0 ps
apply_02_hold,ruo_apply,final,13.7,0.0,14.0,0,0,29134,4751.1,73.6,143d618,hold margin 16 ps; sign-off setup +18.8 ps and hold +14.4 ps
top_01_first_pass,ruo_top,final,80.5,0.0,10.0,0,0,13972,1398.1,68.9,478ba93,clock tree abstracts of the earlier banks; partitions empty in the GDS; timing and area at the clock tree
top_02_bump_mesh,ruo_top,final,52.7,0.0,9.4,3,0,17389,1660.8,70.6,478ba93,routed partition views packed east; 2 um mesh at 6.25 um with full via stacks
top_03_via_stacks,ruo_top,final,63.5,0.0,12.3,0,0,17326,1656.7,70.6,d6debe6,stacks of four vias into the partitions; IR estimate 1.21 % VDD and 3.33 % VSS
top_04_vss_straps,ruo_top,final,53.4,0.0,6.8,0,0,16962,1629.2,70.6,d6debe6,VSS straps centred on the bump grid; IR estimate 1.11 % VDD and 1.35 % VSS
top_05_shift_timing,ruo_top,final,64.8,0.0,10.8,0,0,17055,1618.7,70.5,21c2297,shift hold checks in the layout constraints; axi_clk_out a clock in shift; sign-off slack passes in every mode
top_06_final,ruo_top,final,55.1,0.0,10.0,0,0,17014,1626.1,70.6,21c2297,latest partition views and GDS merged; sign-off setup +52.3 ps and hold +5.0 ps
top_07_clock_balance,ruo_top,final,53.8,0.0,12.1,0,0,17302,1646.0,70.6,37a00ec,one clock buffer ahead of the top's registers; sign-off setup +54.5 ps and hold +12.0 ps; IR estimate 1.21 % VDD and 1.35 % VSS
signoff_partitions,ruo_bank,signoff,30.4,0.0,9.0,,0,19862,2784.2,61.2,43dd113,whole sign-off run: SIGNOFF PASS
signoff_partitions,ruo_apply,signoff,18.8,0.0,14.4,,0,27783,4711.7,73.6,43dd113,whole sign-off run: SIGNOFF PASS
signoff_top,ruo_top,signoff,54.5,0.0,12.0,0,664,17302,1646.0,70.6,43dd113,whole sign-off run: SIGNOFF FAIL on ir and drc; mutants open
bank_07_grant_straps,ruo_bank,signoff,30.3,0.0,15.3,,0,18936,2730.5,60.6,a4afdf9,saturated due buckets in the first class; M5 straps of 0.408 um; whole sign-off passes all but the record
top_08_outline,ruo_top,final,43.0,0.0,6.1,0,0,17638,1724.8,80.3,aeae1ec,331.56 x 165.78 um outline; straps at 5.4 um on M5 to M7; banks with 0.408 um straps; sign-off setup +43.8 ps and hold +5.2 ps; IR 0.57 % VDD and 0.61 % VSS
signoff_top_2,ruo_top,signoff,43.8,0.0,5.2,0,0,12680,1582.1,80.3,43a689d,second whole sign-off run with --record: SIGNOFF PASS
drc_seeds,ruo_top,signoff,,,,,0,,,,321c773,drc check of the release run with the default draw; 116 of 578 windows; PASS; 121284 stock markers not judged
drc_seeds,ruo_top,signoff,,,,,0,,,,321c773,drc check alone with seed 7 on the release layouts; 116 of 578 windows; PASS; 123813 stock markers not judged
drc_seeds,ruo_top,signoff,,,,,0,,,,321c773,drc check alone with seed 11 on the release layouts; 116 of 578 windows; PASS; 127432 stock markers not judged
drc_seeds,ruo_bank,signoff,,,,,0,,,,321c773,drc check of the release run with the default draw; 36 of 96 windows; PASS; 42937 stock markers not judged
drc_seeds,ruo_bank,signoff,,,,,0,,,,321c773,drc check alone with seed 7 on the release layouts; 36 of 96 windows; PASS; 45902 stock markers not judged
drc_seeds,ruo_apply,signoff,,,,,0,,,,321c773,drc check of the release run with the default draw; 36 of 75 windows; PASS; 18809 stock markers not judged
drc_seeds,ruo_apply,signoff,,,,,0,,,,321c773,drc check alone with seed 7 on the release layouts; 36 of 75 windows; PASS; 18737 stock markers not judged
hold_recovery_a,ruo_bank,final,44.5,0.0,11.0,,,17846,2699.5,59.6,,hold margin 2 ps at every step with the new ECO; first derived budgets; 628 hold buffers
hold_recovery_a,ruo_apply,final,19.9,0.0,6.7,,,23449,4378.6,67.8,,as above; 1027 hold buffers
hold_recovery_a,ruo_top,final,65.8,0.0,12.0,,,13273,,,,egress outputs without port buffers; 2696 hold buffers of which 970 at the egress ports; not kept
hold_recovery_b,ruo_bank,final,25.6,0.0,9.4,,,17763,2692.4,,ca3a946,margin -0.01 ps on estimated wires and 2 ps in the ECO; 545 hold buffers; budget check fails
hold_recovery_b,ruo_apply,final,23.7,0.0,5.6,,,23115,4347.6,,ca3a946,as above; 571 hold buffers; budget check fails
hold_recovery_b,ruo_top,final,34.2,0.0,12.1,,,12553,1728.5,,ca3a946,port buffers kept; 1644 hold buffers
hold_recovery_c,ruo_bank,final,25.1,0.0,8.9,,,18316,2747.2,,17c1bd6,minima of the third budget round; 1174 hold buffers; budget check passes
hold_recovery_c,ruo_apply,final,14.1,0.0,7.9,,,24192,4428.8,,17c1bd6,as above; 1798 hold buffers; budget check passes
hold_recovery_c,ruo_top,final,16.4,0.0,12.0,,,12079,1717.0,,17c1bd6,1547 hold buffers; flat timing +16.3 ps setup and +7.9 ps hold
release_1_1,ruo_bank,signoff,30.6,0.0,8.3,,0,18308,2699.3,60.2,b35d99b,clean checkout with the release bars; SIGNOFF PASS 29 passed
release_1_1,ruo_apply,signoff,22.3,0.0,8.0,,0,24192,4389.4,68.6,b35d99b,clean checkout with the release bars; SIGNOFF PASS 28 passed
release_1_1,ruo_top,signoff,6.1,0.0,11.6,,0,12079,1567.5,,b35d99b,clean checkout with the release bars; SIGNOFF PASS 30 passed; own checks and hand-off pass
eco_unsigned_min,ruo_apply,eco,18.6,0.0,7.9,,0,24218,4392.4,68.6,e4d9120,26 cells added and 63 nets rerouted on release 1.1's database; first version -8.4 ps setup
eco_unsigned_min,ruo_apply,signoff,22.3,0.0,8.0,,0,24218,4392.4,,e4d9120,working build; SIGNOFF PASS 28 passed as ruo_apply-unsigned_min; recorded
eco_unsigned_min,ruo_top,signoff,6.1,0.0,11.6,,0,12079,1567.5,,1e06990,working build; SIGNOFF PASS 30 passed as ruo_top-unsigned_min; recorded; own checks and hand-off of release 1.2 pass
release_1_2,ruo_bank,signoff,30.6,0.0,8.3,,0,18308,2699.3,60.2,68bb17a,clean checkout with the release bars; SIGNOFF PASS 29 passed
release_1_2,ruo_apply,signoff,22.3,0.0,8.0,,0,24218,4392.4,68.6,68bb17a,clean checkout with the release bars; ruo_apply-unsigned_min SIGNOFF PASS 29 passed; 26 cells added
release_1_2,ruo_top,signoff,6.1,0.0,11.6,,0,12079,1567.5,,68bb17a,clean checkout with the release bars; ruo_top-unsigned_min SIGNOFF PASS 31 passed; own checks and hand-off pass
spare_cells_top_strip,ruo_top,place,,,,,,,,,e062986,hard placement blockage over the strip south of u_apply; legalizer check failed at 90 tap cells under it (DPL-0033); strip rows cut instead
spare_cells_top_reach,ruo_top,final,51.0,0.0,12.1,3,,12193,1680.8,80.2,e062986,first top with spare groups (strip rows cut); reach rule failed at 3 flops in the channel west of u_apply (worst 50.8 um); soft blockage over the channel followed
spare_cells_budgets,ruo_top,final,,,,,,,,,e22804c,reach rule met (worst 16.2 um); budget check failed at 82 apply and 2 bank pin minima (kdt_data -5.9 ps against 10 ps); budget pads in the top's hold ECO followed
spare_cells_nospare,ruo_apply,final,21.4,0.0,5.4,,,23569,,,dcaf496,same RTL and settings without the spare stage; 946 hold buffers against 1645 with spares
spare_cells,ruo_bank,signoff,14.9,0.0,10.6,765,0,18705,2734.0,60.6,fd427f7,working build with spares (23 groups); SIGNOFF PASS 28 passed with --record
spare_cells,ruo_apply,signoff,12.4,0.0,7.3,2,0,24601,4467.5,69.8,fd427f7,working build with spares (21 groups); SIGNOFF PASS 27 passed with --record
spare_cells,ruo_top,signoff,19.4,0.0,11.9,3,0,12376,1547.3,80.3,fd427f7,working build with spares (39 groups) and 183 budget pads; SIGNOFF PASS 29 passed with --record; own checks pass
release_1_3,ruo_bank,signoff,14.9,0.0,10.6,765,0,18705,2734.0,60.6,29f0fdb,clean checkout with the release bars; SIGNOFF PASS 29 passed; 23 spare groups
release_1_3,ruo_apply,signoff,12.4,0.0,7.3,2,0,24601,4467.5,69.8,29f0fdb,clean checkout with the release bars; SIGNOFF PASS 28 passed; 21 spare groups
release_1_3,ruo_top,signoff,19.4,0.0,11.9,3,0,12376,1547.3,80.3,29f0fdb,clean checkout with the release bars; SIGNOFF PASS 30 passed; 39 spare groups; own checks and hand-off pass; CI 1159 s
w14_top_b,ruo_top-config_guard,signoff,18.2,0.0,11.9,0,0,12376,1547.3,80.3,0bd5d5b,ECO of the configuration guard before the drain_all tap; 22 passed; electrical failed (drain_all QN slew 0.327 ns at 5 pins); frozen M1 taken off the list after w14_top_a; bench checks not run
w14_top_c,ruo_top-config_guard,signoff,18.6,0.0,12.0,0,0,12376,1547.3,80.3,0bd5d5b,ECO with the drain_all tap (16 spares; 33 nets rerouted); frozen, electrical and slack passed (--only)
w14_top_d,ruo_top-config_guard,signoff,18.6,0.0,12.0,0,0,12376,1547.3,80.3,bf6cd63,ECO layout rebuilt on a new machine (same DEF); 22 passed incl. DRC and LVS on the final layout; bench checks not run
w14_top_drc_s1,ruo_top-config_guard,signoff,,,,,0,12376,1547.3,80.3,bf6cd63,DRC alone with --seed 1 (116 windows); clean; seeds 2 and 3 alike
w14_top_e,ruo_top-config_guard,signoff,,,,,,12376,1547.3,80.3,b5294fa,first patched bench with 16 runs; design failed (at most 12 runs); stopped
w14_top_f,ruo_top-config_guard,signoff,18.6,0.0,12.0,0,0,12376,1547.3,80.3,b5294fa,whole work run with the patched bench (guard cases inside 12 runs); SIGNOFF PASS 30 passed; MBIST 2860 cycles; IR 0.57/0.61% (est.)
w14_top_drc_s4,ruo_top-config_guard,signoff,,,,,0,12376,1547.3,80.3,f4d75bb,DRC alone with --seed 4 and 5 (116 windows each); clean; 36 of the 43 windows crossed by a changed net now checked
release_1_4,ruo_bank,signoff,14.9,0.0,10.6,765,0,18705,2734.0,60.6,f4d75bb,clean checkout with the release bars; SIGNOFF PASS 29 passed; release 1.3's layout rebuilt
release_1_4,ruo_apply,signoff,12.4,0.0,7.3,2,0,24601,4467.5,69.8,f4d75bb,clean checkout with the release bars; SIGNOFF PASS 28 passed; release 1.3's layout rebuilt
release_1_4,ruo_top-config_guard,signoff,18.6,0.0,12.0,3,0,12376,1547.3,80.3,f4d75bb,clean checkout with the release bars; SIGNOFF PASS 31 passed; ECO of 16 spares and 33 nets; own checks and hand-off pass; masks V1-V6 M2-M7; CI 1168 s alone
w15_top_a,ruo_top-reset_guard,signoff,18.6,0.0,12.0,0,0,12376,1547.3,80.3,7de9afd,work run without the function group; 22 passed incl. DRC (seed 0) LVS frozen equiv rtl slack; goals failed only on bench figures not run; 4 spares and 10 nets
w15_faults2,ruo_top-reset_guard,signoff,,,,,,,,,d794ac0,faults alone; 15 of 15 planted faults caught
w15_drc15_s3,ruo_top-reset_guard,signoff,,,,,0,12376,1547.3,80.3,04919f3,DRC alone with --seed 1 to 3; clean; 5 of the 6 windows crossed by the ECO's nets checked
w15_drc14_s10,ruo_top-config_guard,signoff,,,,,0,12376,1547.3,80.3,04919f3,DRC of release 1.4's top with --seed 6 to 10; clean; 38 of 43 windows crossed by release 1.4's nets now checked (with release 1.5's draws)
w15_top_rec2,ruo_top-reset_guard,signoff,18.6,0.0,12.0,0,0,12376,1547.3,80.3,0591113,whole work run with --record and no pending row; SIGNOFF PASS 31 passed; bench built by the command (front end 3.5 min; compile 6.8 min); MBIST 2860 cycles; mutants 93.3% (same 4 survivors as w14_top_f); 15 of 15 faults
w15_scan_s27,ruo_top-reset_guard,signoff,,,,,0,12376,1547.3,80.3,c429722,DRC alone with --seed 13 15 16 18 and 27 (each kept only when it drew an unchecked window; 15 other seeds stopped after their draw); clean; every window crossed by either ECO's nets now checked
release_1_5,ruo_bank,signoff,14.9,0.0,10.6,765,0,18705,2734.0,60.6,c429722,clean checkout with the release bars; SIGNOFF PASS 29 passed; release 1.3's layout rebuilt
release_1_5,ruo_apply,signoff,12.4,0.0,7.3,2,0,24601,4467.5,69.8,c429722,clean checkout with the release bars; SIGNOFF PASS 28 passed; release 1.3's layout rebuilt
release_1_5,ruo_top-reset_guard,signoff,18.6,0.0,12.0,3,0,12376,1547.3,80.3,c429722,clean checkout with the release bars; SIGNOFF PASS 32 passed; second ECO of 4 spares and 10 nets; 15 of 15 planted faults; own checks and hand-off pass; masks vs 1.4 V1-V6 M2-M7; 90 min
apply_03_code7_runs,ruo_apply,signoff,,,,,,,,,521b02b,function groups alone (design bench coverage mutants gatesim power) with unsigned_min seeds 1 and 2 back in the run list; all passed; 11 of 11 runs; coverage 100/100%; mutants 96.7% and control 100%; 22 of 22 gate runs; 5.61 mW
w16_top_fn1,ruo_top-reset_guard,signoff,,,,,,12376,1547.3,80.3,61f70ad,function groups alone (lock design bench gatesim coverage power mutants faults) with the scan exit window and case; all passed; 12 of 12 runs in 27.0 s; 24 of 24 gate runs; coverage 99.75/99.72%; mutants 93.3% and control 90%; 16 of 16 faults
release_1_6,ruo_bank,signoff,14.9,0.0,10.6,765,0,18705,2734.0,60.6,9ad0be8,clean checkout with the release bars; SIGNOFF PASS 29 passed; release 1.5's layout rebuilt byte for byte
release_1_6,ruo_apply,signoff,12.4,0.0,7.3,2,0,24601,4467.5,69.8,9ad0be8,clean checkout with the release bars; SIGNOFF PASS 28 passed; 11 bench runs with unsigned_min seeds 1 and 2
release_1_6,ruo_top-reset_guard,signoff,18.6,0.0,12.0,3,0,12376,1547.3,80.3,9ad0be8,clean checkout with the release bars; SIGNOFF PASS 32 passed; scan exit window and case; 16 of 16 planted faults; own checks and hand-off pass; 106 min
top_10_reset_pins,ruo_top-reset_guard,rtl simulation,,,,,,,,,660dfdc,scratch simulation of the patched RTL; rx_ready after an AXI reset alone rises at core edge 6 or 7 and the first beat is taken at 7 or 8; both reset pins low in scan capture force div_phase to 0 and can stretch one AXI period to 3 core cycles
