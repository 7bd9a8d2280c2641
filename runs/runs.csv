run,commit,stage,window_depth,cells,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
r01_depth16,fe1c2bd,synthesis,16,27868,,,,,,6159.7,first synthesis; 0.9% SLVT
r01_depth20,fe1c2bd,synthesis,20,31474,,,,,,6658.7,
r01_depth24,b11260a,synthesis,24,32622,,,,,,6875.0,depth chosen; 1.1% SLVT
r02_mutants,f9027d0,bench,24,,,,,,,,mutant bench did not build; functions made automatic
r03_trial,3c6bff2,detailed placement,24,34604,0.138,0,0.010,,,7733,ideal clocks; SS setup and FF hold
r04_mutants,15f9b6c,bench,24,,,,,,,,mutants pass; 4 survivors (3 shown equal by scratch proofs and 1 listed)
r05_first_signoff,5ead136,signoff,24,42318,0.199,0,0.009,467,0,6004.2,whole sign-off; ir 7.49%; rtl read RTL edited during run; 45 unbuffered ports
r06_frozen_signoff,c533f82,signoff,24,44746,0.165,0,0.005,5581,0,6134.1,frozen outline; 27 checks pass; ir 3.32% (pending); rebuilt and record fixed after
r07_wide_top_straps,9b9b7e0,detailed route (stopped),24,,,,,,25,,M8 and M9 straps 2.0 um at 5.6 um; router left 25 violations; not kept
r08_static_drop_grid,f7f04c3,global route,24,,,,,4152,0,,M8 and M9 straps 2 um at 6 um; drop estimate 1.73% VDD and 1.96% VSS (2.63% and 2.88% before)
r09_first_make_signoff,93d7873,signoff,24,32789,0.094,0,0.002,4152,0,6152.9,make signoff from a clean checkout; electrical failed on 2 slew pins at SS; ir 1.89% VDD 1.87% VSS
r10_release,ec49c4e,signoff,24,32789,0.106,0,0.002,4152,0,6153.5,"make signoff from a clean checkout: SIGNOFF PASS, 29 checks, own checks pass; ir 1.89% VDD 1.87% VSS"
r11_release,aadf6cf,signoff,24,32789,0.106,0,0.002,4152,0,6153.5,"release 1.0: make signoff --release from a clean checkout: SIGNOFF PASS, 30 checks, own checks pass; same DEF as d35cccf"
r12_hold_eco_first,3c0337e,signoff,24,32789,0.106,0,0.011,4152,0,6169.7,"hold ECO on the 1.0 database (277 buffers), working build with the DEF of 6211594: SIGNOFF FAIL on frozen (an exception that matched nothing) and record (no rows yet); all else passes; own checks pass"
r12_hold_eco,6211594,signoff,24,32789,0.106,0,0.011,4152,0,6169.7,"hold ECO: make signoff --record from a clean checkout: SIGNOFF PASS on the ECO configuration, 30 checks; own checks pass; hold 11.0 ps FF 16.8 TT 24.5 SS; ir 1.89% VDD 1.87% VSS"
r12_release_1_1,eb6d039,signoff,24,32789,0.106,0,0.011,4152,0,6169.7,"release 1.1: make signoff --release from a clean checkout: SIGNOFF PASS on the ECO configuration, 31 checks with record; own checks pass; same DEF as 6211594"
r13_paths_at_1ghz,e6cce55,signoff slack,24,32798,-0.036,-0.114,0.011,4152,,6169.7,release 1.1 database timed by sign-off under the 1.0 GHz grade's constraints and register file derates: 5 macro inputs miss at SS (func); hold passes
r14_grade_1000_stale,e6cce55,signoff,24,32831,0.096,0,0.011,,0,6151.4,"1.0 GHz grade on a layout whose hold rounds took a stale database of an earlier route: 30 checks pass, record has no rows; not counted"
r14_grade_1000,c037619,signoff,24,32831,0.097,0,0.011,3439,0,6273.5,1.0 GHz grade first layout: 22 checks pass (bench and constraint audit left out); own checks and view checks pass; power 79.6 mW; ir 2.01% VDD 1.93% VSS
r15_record_first,234ffa9,signoff,24,,,,,,,,release 1.2 record run on a clean checkout: 1.0 and 1.1 rebuilt byte for byte; the 1.0 GHz grade was laid out from the 900 MHz netlist taken from the environment and rebuilt failed on its chain file; stopped
r15_record,dcb9287,signoff,24,32831,0.097,0,0.011,3439,0,6273.5,release 1.2: make signoff --record from a clean checkout: SIGNOFF PASS on uoq-eco (30) and uoq-1000 (30); own checks pass on both; grade equal to the working build byte for byte
r15_release_1_2,e5f268d,signoff,24,32831,0.097,0,0.011,3439,0,6273.5,release 1.2: make signoff --release from a clean checkout: SIGNOFF PASS on uoq-eco (31) and uoq-1000 (31) with record; own checks pass on both; same final databases as dcb9287
r16_power_window,5621251,signoff power and ir,24,,,,,,,,"releases 1.0, 1.1 and the 1.2 grade judged at full drain with --only power,ir: 74.89, 74.93 and 82.49 mW; ir 1.93%, 1.93% and 2.08%; all pass"
r17_record_1000,5621251,signoff,24,32883,0.097,0,0.011,,0,6279.8,"clock-gating ECO at 1.0 GHz, make signoff --record from a clean checkout: SIGNOFF PASS uoq-cg-1000, 30 checks; own checks, equivalence, views pass; average power 56.84 mW against 79.56"
r17_record_900,5621251,signoff,24,32803,0.099,0,0.011,,0,6175.5,"clock-gating ECO at 900 MHz, same record run: sign-off killed for memory, run again alone on a copy of the build: SIGNOFF FAIL uoq-cg on electrical (test-enable slew 0.72 ns at SS), 29 checks pass; own checks, equivalence, views pass; average power 51.79 mW against 72.16"
r18_release_900,217e8c3,signoff,24,32803,0.099,0,0.011,,0,6175.6,"release 1.3 at 900 MHz, make signoff --release from a clean checkout: SIGNOFF PASS uoq-cg, 31 checks with record 19 of 19; own checks, equivalence, views pass; average power 51.79 mW against 72.16; 88 min 20 s for both grades"
r18_release_1000,217e8c3,signoff,24,32883,0.097,0,0.011,,0,6279.8,"release 1.3 at 1.0 GHz, same release run: SIGNOFF PASS uoq-cg-1000, 31 checks with record 19 of 19; own checks, equivalence, views pass; average power 56.84 mW against 79.56; final DEF equal to the record run's"
r16_window_full,217e8c3,signoff,24,,,,,,0,,"releases 1.0, 1.1 and the 1.2 grade judged in full under the full-drain window on the release run's rebuilt databases: SIGNOFF PASS uoq (30), uoq-eco (31) and uoq-1000 (31), record 19 of 19 each; 74.885, 74.931 and 82.486 mW"
r19_spares_900,3c0c2ee,spare_eco,24,32803,0.081,0,0.011,,0,6260.3,"spare-cell ECO at 900 MHz in the working build, timed by the hold rounds' timer: 56 clusters and 964 spares on release 1.3's database, new nets routed among held wires in 6 attempts; FF hold 6.44 ps before repair, 43 hold buffers of the fallback rounds; untouched nets keep their resistors up to the rounds, capacitance moved on 20,916"
r19_spares_1000,3c0c2ee,spare_eco,24,32883,0.097,0,0.011,,0,6363.9,"spare-cell ECO at 1.0 GHz in the working build, same timer: 964 spares in 5 attempts; FF hold 7.46 ps before repair, 32 hold buffers; final DEF equal to the record run's"
r20_record_900,3c0c2ee,signoff,24,32803,0.090,0,0.011,,0,6260.3,"release 1.4 at 900 MHz, make signoff --record from a clean checkout: SIGNOFF PASS uoq-sp, 30 checks; own checks, spare reach (19.58 um), equivalence, views pass; 74.84 mW full drain, average 51.87 mW against 51.79; make exit 1 from the views folder race at 1.0 GHz"
r20_record_1000,3c0c2ee,signoff,24,32883,0.095,0,0.011,,0,6363.9,"release 1.4 at 1.0 GHz, same record run: SIGNOFF PASS uoq-sp-1000, 30 checks; own checks, spare reach (18.82 um), equivalence, views pass; 82.39 mW full drain, average 56.93 mW against 56.84; 64 min 45 s for both grades"
r20_release_900,a5a4a5c,signoff,24,32803,0.090,0,0.011,,0,6260.3,"release 1.4 at 900 MHz, make signoff --release from a clean checkout: SIGNOFF PASS uoq-sp, 31 checks with record 19 of 19; own checks, spare reach, equivalence, views pass; average power 51.87 mW against 51.79; 69 min 40 s for both grades"
r20_release_1000,a5a4a5c,signoff,24,32883,0.095,0,0.011,,0,6363.9,"release 1.4 at 1.0 GHz, same release run: SIGNOFF PASS uoq-sp-1000, 31 checks with record 19 of 19; own checks, spare reach, equivalence, views pass; average power 56.93 mW against 56.84; final DEF equal to the record run's"
r21_spares_900,ffb773d,spare_eco,24,32803,0.090,0,0.010,,0,6269.5,"spare-cell ECO at 900 MHz with every net of release 1.3 held, record run's build, timed by the hold rounds' timer: 63 clusters (7 fill-in) and 1097 spares, 6 attempts, 53 branches onto 52 leaf nets, no net released, no hold round; FF hold 10.38 ps; untouched nets keep their resistors, capacitance moved on 5921, all equal with the ECO's wires set back"
r21_spares_1000,ffb773d,spare_eco,24,32883,0.097,0,0.011,,0,6373.1,"spare-cell ECO at 1.0 GHz, same build: 64 clusters (8 fill-in, 2 of the channel mix) and 1096 spares, 4 attempts, 52 branches onto 51 leaf nets, no hold round; FF hold 10.75 ps; capacitance moved on 5581 untouched nets, all equal with the ECO's wires set back"
r22_record_900,ffb773d,signoff,24,32803,0.099,0,0.010,,0,6269.5,"release 1.4 second build at 900 MHz, make signoff --record from a clean checkout: SIGNOFF PASS uoq-sp, 30 checks; own checks, spare reach (19.58 um), equivalence, views pass; 74.81 mW full drain, average 51.85 mW against 51.79; hold 10.29 ps"
r22_record_1000,ffb773d,signoff,24,32883,0.097,0,0.011,,0,6373.1,"release 1.4 second build at 1.0 GHz, same record run: SIGNOFF PASS uoq-sp-1000, 30 checks; own checks, spare reach (19.74 um), equivalence, views pass; 82.36 mW full drain, average 56.91 mW against 56.84; 76 min 17 s for both grades"
r22_release_900,53fadd8,signoff,24,32803,0.099,0,0.010,,0,6269.5,"release 1.4 second build at 900 MHz, make signoff --release from a clean checkout: SIGNOFF PASS uoq-sp, 31 checks with record 19 of 19; own checks, spare reach, equivalence, views pass; average power 51.85 mW against 51.79; 85 min 10 s for both grades"
r22_release_1000,53fadd8,signoff,24,32883,0.097,0,0.011,,0,6373.1,"release 1.4 second build at 1.0 GHz, same release run: SIGNOFF PASS uoq-sp-1000, 31 checks with record 19 of 19; own checks, spare reach, equivalence, views pass; average power 56.91 mW against 56.84; final DEF equal to the record run's"
r23_record_900,8956a22,signoff,24,32782,0.144,0,0.010,,0,,"release 1.5 at 900 MHz, mended APB registers laid out anew, record run: SIGNOFF PASS uoq-sp, 30 checks; own checks, spare reach (19.58 um), equivalence, views pass; 75.45 mW full drain, average 52.41 mW against 52.35"
r23_record_1000,8956a22,signoff,24,32985,0.089,0,0.011,,0,,"release 1.5 at 1.0 GHz, same record run: SIGNOFF PASS uoq-sp-1000, 30 checks; own checks, spare reach (19.49 um), equivalence, views pass; 81.69 mW full drain, average 56.28 mW against 56.20"
r23_release_900,82bb4df,signoff,24,32782,0.144,0,0.010,,0,,"release 1.5 at 900 MHz, make signoff --release from a clean checkout: SIGNOFF PASS uoq-sp, 31 checks with record 19 of 19; own checks, spare reach, equivalence, views pass; 62 min 44 s for both grades"
r23_release_1000,82bb4df,signoff,24,32985,0.089,0,0.011,,0,,"release 1.5 at 1.0 GHz, same release run: SIGNOFF PASS uoq-sp-1000, 31 checks with record 19 of 19; final DEFs equal to the record run's"
r24_reports,78555ac,reports,24,,,,,,,,"release 1.5 report targets on the record build of 8956a22: sp_parasitics pass on both grades; leaf-net sinks clocked at most 2.22 ps (900 MHz) and 1.98 ps (1.0 GHz) later at FF; shift with scan_en free, every slack positive; cg_gate_cases pass"
r24_first_layout,e82f50f,clock-gated,24,,0.156,0,0.011,4226,0,,"first layout of the mended RTL built again to the clock-gated stage at 900 MHz: average power 51.467 mW as first measured; clk tree of 365 buffers against release 1.5's 739"
r24_tree_trial,78555ac,clock-gated,24,,0.125,0,0.011,4062,0,,"trial, not signed off: release 1.5's 900 MHz placement with the clk tree built on the clock alone (CTS_DATA_PATHS=0): 354 buffers; clock-gated stage average power 51.34 mW against 52.35 mW"
r24_stage_1_3_900,056bf3e,signoff,24,,0.144,0,0.011,,0,,"release 1.5's clock-gated stage at 900 MHz judged by release 1.3's signoff/uoq_cg.toml (make signoff_1_3 on a copy of the record build): 30 passed, record failed against release 1.3's figures; own checks, equivalence, views, average power pass"
r24_stage_1_3_1000,056bf3e,signoff,24,,0.092,0,0.011,,0,,"the same for 1.0 GHz with signoff/uoq_cg_1000.toml: 30 passed, record failed; control survivor 90 (proved equivalent)"
r24_stage_1_2_900,056bf3e,signoff,24,,0.178,0,0.011,,0,,"release 1.5's hold-ECO stage at 900 MHz judged by release 1.2's signoff/uoq_eco.toml (make signoff_1_2): 30 passed, record failed; own checks pass"
r24_stage_1_2_1000,056bf3e,signoff,24,,0.089,0,0.011,,0,,"the same for 1.0 GHz with signoff/uoq_1000.toml: 30 passed, record failed; own checks pass"
r24_stage_1_0_900,056bf3e,signoff,24,,0.178,0,0.007,,0,,"release 1.5's 900 MHz layout before the hold ECO judged by release 1.0's signoff/uoq.toml (make signoff_1_0): 29 passed, record failed; hold at FF 7.18 ps, which that configuration does not bound"
