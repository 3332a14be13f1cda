run,commit,stage,eq_taps,cells,cell_area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,note
r01,d7cf473,synthesis,6,12695,1649,na,na,na,na,na,first synthesis of the full design at the smallest legal EQ_TAPS
r01,d7cf473,synthesis,8,14021,1859,na,na,na,na,na,first synthesis at the planned EQ_TAPS
r01,d7cf473,synthesis,12,16952,2301,na,na,na,na,na,first synthesis at the largest legal EQ_TAPS
r02,91afebc,global placement,12,17883,2661,26.2,0.0,na,na,na,first placement on the designed floorplan at 909 ps
r03,4d96549+,clock tree,12,na,na,-1161,na,2,na,na,SRAM clock pins hung on the store gate output alone; fixed by a subtree and a higher tap
r04,4d96549+,routed GDS,12,18436,2739,22.3,0.0,9.3,6,0,first routed GDS with 25% global route reserve on every layer
r04,4d96549+,routed GDS,12,18429,2739,31.2,0.0,5.6,1,0,global route reserve lowered to 15% on M4 to M7
r05,4d96549+,routed GDS,12,18560,2750,28.2,0.0,13.2,0,0,scan pins on the formatter budget in func mode; store gate stops at the root buffer
r06,dc71f20,sign-off,12,18560,2750,28.2,0.0,13.2,0,0,whole sign-off: SIGNOFF PASS; single-reader power 70.3% against 62%
r07,0cd676d,sign-off,12,18786,2777,23.8,0.0,12.5,0,0,skew-only datapath and reader B's NCO copy held in single mode; SIGNOFF PASS and every own check; single-reader power 61.7%
r08,bf350a4+,routed GDS,12,na,na,na,na,na,0,0,attempt 1: ungated clock sinks behind one buffer; single-reader power 61.2%
r08,bf350a4+,routed GDS,12,na,na,na,na,na,0,0,attempt 2: ungated registers on a hand-built clock branch; single-reader power 61.0%
r08,740c3c0,routed GDS,12,na,na,na,na,na,0,0,attempt 3: loop-root registers on a second branch; single-reader power 60.6%; arrival spread 84 ps
r08,db89c41,sign-off,12,18570,2758,21.7,0.0,7.6,0,0,one stage at least on each branch; SIGNOFF PASS and every own check; single-reader power 60.7%
r09,4c34349,sign-off,12,18577,2758,20.5,0.0,9.1,0,0,clock leaves trimmed to the mean arrival; register spread 17.8 ps at SS; SIGNOFF PASS and every own check
r10,b339958,sign-off,12,18577,2758,20.5,0.0,9.1,0,0,release 1.0; SIGNOFF PASS and every own check; --release run passes
r11,scratch,change trial,12,na,na,-59.4,na,na,na,na,loss term from the lock register's input: count registers 59 ps short at SS in the change stage's own timing; registers now take a loss one edge late
r11,54e62b6+,change sign-off,12,18720,2774,20.7,0.0,6.4,0,0,matches by simulation only: equivalence failed on 8 registers; chain map traced through the netlist lost chains 2 5 6; faults ran make with the change's build folder
r11,44d0d5c,change sign-off,12,18705,2774,20.5,0.0,6.7,0,0,release 1.1; proved matches; 128 cells added and 319 nets rerouted; SIGNOFF PASS and every own check for both configurations
r12,scratch,global placement,12,19126,2776,-19.9,-40.9,na,na,na,release flow at 833 ps on the folded RTL: scan stitch refused six inversions on scan_en; then placed with ideal clocks
r12,scratch,sign-off,12,19979,2881,5.6,0.0,11.2,0,0,routed at 833 ps: 11 pins of the scan_en tree over the slew limit at SS; repair after global routing added
r13,443bd38,sign-off,12,19979,2881,5.6,0.0,11.2,0,0,release 2.0 record run; SIGNOFF PASS of both grades (1.1 GHz setup +81.6 ps) and every own check
r13,a4d0586,sign-off,12,19979,2881,5.6,0.0,11.2,0,0,release 2.0; make signoff with the release bars from a clean checkout; SIGNOFF PASS of both grades (1.1 GHz setup +81.6 ps) and every own check; same DEF as the recording run
r14,19761d4,sign-off,12,20705,2962,12.8,0.0,12.8,0,0,spare islands (10 control from the trimmed register spread); whole sign-off of both grades passes but the record of release 2.0
r14,f468614,route,12,20619,2959,15.2,0.0,8.5,0,0,spare islands over the whole control register spread (13 control; 37 islands; 648 cells); timing of both grades (1.1 GHz setup +91.2 ps)
r15,06d1a7e,change (metal-only trial),12,20705,2962,10.9,0.0,12.7,0,0,trial on the first spare layout; 32 spares (3 flops); 60 nets rerouted; frozen equiv routing DRC slack and electrical pass at both grades; scan shift passes; not released
r15,740a9da,change (metal-only trial),12,20619,2959,15.2,0.0,8.4,0,0,trial on the layout of f468614 (13 control islands; plan mix); 32 spares; 61 nets rerouted; six checks and scan shift pass; not released
r16,f468614,sign-off,12,20619,2959,15.2,0.0,8.5,0,0,first release 2.1 record run (plan mix); SIGNOFF PASS of both grades and every own check; superseded by the control mix of the trial
r14,d991902,route,12,20571,2942,14.2,0.0,11.8,0,0,control mix after the trial (6 NAND2; 7 NOR2; 3 flops an island); 674 spare cells; timing of both grades (1.1 GHz setup +90.2 ps)
r15,d991902,change (metal-only trial),12,20571,2942,14.4,0.0,11.8,0,0,trial on the release layout; 32 spares (3 flops); largest distance 14.1 um; 59 nets rerouted; six checks and scan shift pass; not released
r16,d991902,sign-off,12,20571,2942,14.2,0.0,11.8,0,0,release 2.1 record run; SIGNOFF PASS of both grades (1.1 GHz setup +90.2 ps) and every own check
r16,5136c42,sign-off,12,20571,2942,14.2,0.0,11.8,0,0,release 2.1; make signoff with the release bars from a clean checkout; SIGNOFF PASS of both grades (1.1 GHz setup +90.2 ps) and every own check; same DEF as the recording run
r17,9ba37d7,change (metal-only acquisition),12,20571,2942,16.9,0.0,11.8,0,0,first layout of the acquisition change; 42 spares (3 flops) in six control islands; every touched net routed again whole; changed metal in 29 windows; a load 21.6 um from held_single (+12.7 ps at 833 ps) fixed by placing such cells beside the pin; metal-check passes both grades
r17,3e5fdbf,change (metal-only acquisition),12,20571,2942,14.4,0.0,11.8,0,0,released layout of the change; 36 nets that only gain pins keep their wires; changed metal 1755 segments in 16 windows; router 0 violations
r18,08be453,change sign-off,12,20571,2942,16.9,0.0,11.8,0,0,recording runs of the first layout; SIGNOFF PASS of both change configurations; record replaced by the released layout's
r18,3e5fdbf,change sign-off,12,20571,2942,14.4,0.0,11.8,0,0,recording run of the released layout; SIGNOFF PASS of both change configurations (30 passed; record written) and every own check
r18,7028d10,change sign-off,12,20571,2942,14.4,0.0,11.8,0,0,release 2.2; make signoff with the release bars from a clean checkout; SIGNOFF PASS of base and change at both grades (record 24 of 24) and every own check; DRC draws 0 to 10 on the same layout checked all 16 windows of changed metal
r19,d1d686a,routed (reference of release 3.0),12,20648,2952,22.2,0.0,8.4,0,na,folded RTL unchanged through the release flow; power TT 9.066 mW at 833 ps and 8.312 mW at 909 ps (10.188 and 9.342 with delays); trial stage WNS 9.8 ps; hold at FF below +10 ps on fmt_head into u_store.set_q; router 0 violations; sign-off DRC not run
r20,a9f57b2,trial stage (reader form F5 of six),12,20084,na,12.1,0.0,na,0,na,six carry-save forms of the reader after clock tree and global route at 833 ps; F5 kept (four vectors in both stages and Booth-coded taps); trial-stage full load 7.975 mW against the reference's 8.725
r20,a9f57b2,routed (F5 with clock tree and threshold recovery),12,20091,na,15.3,0.0,12.8,0,na,power TT 7.855 mW at 833 ps (9.005 with delays); SLVT 18.5%; clock tree 1.511 mW; sign-off slack electrical and clocks passed; router 0 violations; sign-off DRC not run
r21,5fd7088,sign-off (recording run),12,20172,2827,17.9,0.0,11.9,0,0,SIGNOFF PASS of both grades (29 passed) with every own check; power TT 7.806 mW at 833 ps and 7.157 mW at 909 ps (8.941 and 8.199 with delays); sign-off cell power 7.634 mW; SLVT 15.1%; skew integrator A and lock window compare under their floors
r21,5fd7088,change (metal-only trial on the new base),12,20172,2827,na,0.0,na,0,0,21 spares (3 flops) and 46 nets; no cell added or moved; frozen equivalence routing DRC slack and electrical checks passed
r22,7fc3d4b,sign-off (recording run),12,20269,2837,17.9,0.0,14.7,0,0,SIGNOFF PASS of both grades (29 passed) with every own check; power TT 7.827 mW at 833 ps and 7.176 mW at 909 ps (9.007 and 8.258 with delays); sign-off cell power 7.652 mW; SLVT 14.6%; every endpoint group at its floor; DEF bcb3ce7d as in run r21 at fb80178
r22,7fc3d4b,change (metal-only trial on the release base),12,20269,2837,na,0.0,na,0,0,21 spares (3 flops) and 46 nets; base digests equal; no cell added or moved; frozen equivalence routing DRC slack and electrical checks passed at both grades and the scan shift
r22,2c28c66,release sign-off,12,20269,2837,17.9,0.0,14.7,0,0,release 3.0; make signoff with the release bars from a clean checkout (22.2 min); SIGNOFF PASS of both grades (record 24 of 24 and 25 of 25) and every own check; mutants by the main bench 29 of 30 and 17 of 20; DEF and GDS equal the release digests
r23,81191b7,trial stage (four-SRAM derivative; row north flush east),12,24467,na,0.8,na,na,11,na,arrangement (a) at the trial stage at 833 ps: worst +0.8 ps (release 3.0 -15.6); 1.4% of the die above routing capacity; 7.570 mW at TT; kept
r23,81191b7,trial stage (four-SRAM derivative; row set back 10.8 um),12,24407,na,4.5,na,na,10,na,arrangement (b): loop integrator +15.6 and into SRAM +70.9 ps; 2.2% above capacity; 7.635 mW; the east column stayed empty; not kept
r23,81191b7,routed (four-SRAM derivative a1),12,na,na,9.6,0.0,12.7,0,0,skew integrator A +28.6 against its +34.7 floor and ADC inputs +9.6 against +10.4 after the repair resized skew A's cone
r23,81191b7,routed (four-SRAM derivative a2),12,24424,3389,10.8,0.0,12.9,0,0,every loop-control floor held through the repair after global routing; every group at its floor
r24,aba3de2,sign-off (recording run; release 3.0 layout),12,20269,2837,17.9,0.0,14.7,0,0,SIGNOFF PASS of recanati_tr and recanati_tr_1200 (29 passed each) with every own check; DEF and GDS equal run r22's digests
r24,aba3de2,sign-off (recording run; derivative),12,24424,3389,10.8,0.0,12.9,0,0,SIGNOFF FAIL of recanati_tr_sram128 on rtl: the write buffer's data array read as a memory that the RTL check could not map
r24,06be8b3,routed (derivative; detector terms held),12,na,na,13.8,0.0,13.3,0,0,register to register moved to the joint sum at +13.8 ps and skew integrator B fell to +31.8 ps; not kept
r24,06be8b3,sign-off (recording run; derivative),12,24272,3379,17.7,0.0,13.4,0,0,SIGNOFF PASS of recanati_tr_sram128 and recanati_tr_sram128_1200 (29 passed each) with every own check; power TT 7.826 mW at 833 ps and 7.177 mW at 909 ps (9.003 and 8.257 with delays); sign-off cell power 7.661 mW; every endpoint group at its floor; DEF 31536fb3
r24,06be8b3,change (metal-only trial on the derivative's base),12,24272,3379,-18.7,na,13.5,0,0,32 spares (3 flops) and 91 nets; base digests equal; no cell added or moved; frozen equivalence routing DRC and electrical checks passed at both grades; slack passed at 909 ps and failed at 833 ps on two endpoints
r24,88a9cb7,release sign-off,12,24272,3379,17.7,0.0,13.4,0,0,release 3.1; make signoff with the release bars from a clean checkout (87.0 min); SIGNOFF PASS of all four configurations (record 24 of 24 and 25 of 25 in each grade) and every own check but the DRC window coverage (66 and 70 of 176 windows in three draws; open); both layouts equal their digests; unit proofs 15 of 15
r25,0800566,layout (derivative; write buffer branch; first layout),12,24742,3423,19.8,0.0,13.7,0,0,register skew at SS 40.4 ps (run r24: 121.8); SIGNOFF PASS of both derivative configurations in recording runs; skew integrator A +30.8 ps against its floor of +34.7 at 833 ps because the threshold recovery took a launching register to LVT; superseded
r25,0800566,change (metal-only trial on the first layout; decode rebuilt from spares),12,24742,3423,19.7,na,13.7,0,0,29 spares (3 flops); frozen equivalence routing DRC slack and electrical checks passed at both grades; +119.1 ps from the held address at 833 ps; superseded
r25,0800566,change (metal-only trial on the first layout; decode kept),12,24742,3423,19.7,na,13.8,0,0,22 spares (3 flops); clear from the released STATUS decode; passed at both grades; +152.8 ps from the held address at 833 ps; superseded
r25,d95b13a,sign-off (recording run; derivative),12,24743,3423,19.9,0.0,14.3,0,0,SIGNOFF PASS of recanati_tr_sram128 and recanati_tr_sram128_1200 (29 passed each) with every own check; register skew at SS 40.3 ps; power TT 7.991 mW at 833 ps and 7.328 mW at 909 ps (9.085 and 8.331 with delays); sign-off cell power 7.823 mW; every endpoint group at its floor; DEF ae61813f
r25,d95b13a,change (metal-only trial on the revised derivative),12,24743,3423,19.9,na,14.3,0,0,22 spares (3 flops) and 40 nets; clear from the released STATUS decode; no cell added or moved; frozen equivalence routing DRC slack and electrical checks and the scan shift passed at both grades; +153.2 ps from the held address at 833 ps
r25,d95b13a,sign-off (release 3.0's layout rebuilt),12,20269,2837,17.9,0.0,14.7,0,0,DEF and GDS equal to run r22's digests; netlist byte for byte run r22's; SIGNOFF PASS of recanati_tr and recanati_tr_1200 (30 passed each with the record check); unit proofs 15 of 15
r26,1ee8b82,layout (both; first form of the acquisition step),12,na,na,12.8,0.0,12.5,0,0,eight SRAMs +16.5 ps and derivative +12.8 ps setup at 833 ps from sign-off's slack check alone; every endpoint group at its floor; superseded by the review's changes before its recording runs ended
r26,44a9872,layout (derivative; second form of the step),12,na,na,3.9,0.0,11.9,0,0,ADC input registers +3.9 ps against their floor of +10.4; the flow's input budgets count from one reference pin for both corners and sign-off's from the mean of each corner; not kept
r26,44a9872,trial (derivative; ADC floor after global routing at the sign-off floor),12,na,na,1.9,0.0,12.5,0,0,ADC input registers +1.9 ps; the repairs after it judge the paths against the same pin; not kept
r26,76ad42f,sign-off (recording run; eight SRAMs),12,20081,2824,18.2,0.0,13.3,0,0,SIGNOFF PASS of recanati_tr and recanati_tr_1200 (29 passed each) with every own check but the new layout's DRC window table; power TT 7.870 mW at 833 ps and 7.217 mW at 909 ps (8.979 and 8.234 with delays); DEF 21ce0cd7
r26,76ad42f,sign-off (recording run; derivative; floors held after detailed routing),12,24639,3410,15.7,0.0,11.9,0,0,16 hold buffers on the ADC inputs made smaller after detailed routing; SIGNOFF PASS of recanati_tr_sram128 and recanati_tr_sram128_1200 (29 passed each) with every own check but the new layout's DRC window table; skew at SS 37.3 ps; power TT 8.029 mW at 833 ps and 7.362 mW at 909 ps (9.225 and 8.460 with delays); DEF 0b46741d
r26,7686cdb,release sign-off (release run; not a release),12,24639,3410,15.7,0.0,11.9,0,0,make signoff with the release bars from a clean checkout (48 min); SIGNOFF PASS of all four configurations (30 passed each; record 24 of 24 and 25 of 25) and every own check but the DRC window tables of run r26's layouts (no draws at that commit); unit proofs 14 of 14; both layouts equal their digests
r26,2aaffcb,change (metal-only trial on the eight-SRAM layout of run r26),12,20081,na,18.3,na,13.4,0,0,25 spares and 54 nets; no cell added or moved; frozen equivalence routing DRC slack and electrical checks and the scan shift passed at both grades
r26,2aaffcb,change (metal-only trial on the derivative of run r26),12,24639,na,15.1,na,11.8,0,0,23 spares (3 flops) and 49 nets; frozen equivalence routing DRC slack and electrical checks and the scan shift passed at both grades
r27,96f91b3,sign-off (eight SRAMs; 1.1 GHz grade; step window of its own),12,17856,na,na,0.0,3.6,0,0,first layout of the step window with release 3.2's flow; SIGNOFF PASS but hold at FF +3.6 ps from fmt_zone and fmt_head into the store's set register against the +10 ps target; the flow's reference pin lay 16.8 ps after the fast corner's mean at global routing; not kept
r27,96f91b3+,trial (both; input hold margin judged against the fast corner's mean),12,na,na,23.7,0.0,4.8,0,0,formatter inputs mended on the eight-SRAM layout but its ADC inputs +4.8 ps of hold: their setup room read against the flow's pin stayed under 60 ps; derivative +19.9 ps setup and +13.0 ps hold; not kept
r27,96f91b3+,trial (both; constraints read after the hand-built clock branches),12,na,na,7.2,0.0,9.2,0,0,the pin picked there drifted as far by global routing (14.0 and -11.7 ps; derivative -19.3 and +7.4 ps); derivative ADC inputs +7.2 ps of setup; eight SRAMs +9.2 ps of hold from scan_in; not kept
r27,8703533,layout (both; input hold and setup room against each corner's mean; 45 ps of setup room),12,na,na,22.4,0.0,12.8,0,0,eight SRAMs +23.7 ps setup at 833 ps and +14.2 ps hold; derivative +22.4 and +12.8; every endpoint group at its floor; same DEF and GDS at 7 and 8 threads
r27,cd48bbb,sign-off (recording run; eight SRAMs),12,20679,2872,23.7,0.0,14.2,0,0,SIGNOFF PASS of recanati_tr and recanati_tr_1200 (29 passed each) with every own check but the new layout's DRC window table; power TT 7.857 mW at 833 ps and 7.205 mW at 909 ps (8.973 with delays at 833 ps); skew at SS 32.8 ps; DEF 9d81ac6b
r27,cd48bbb,sign-off (recording run; derivative),12,25161,3452,22.4,0.0,12.8,0,0,SIGNOFF PASS of recanati_tr_sram128 and recanati_tr_sram128_1200 (29 passed each) with every own check but the new layout's DRC window table; power TT 8.028 mW at 833 ps and 7.363 mW at 909 ps; skew at SS 43.1 ps; single/full 61.4% at 909 ps; DEF 164d5e55
r27,6dd0a5b,sign-off (release run; both configurations),12,na,na,22.4,0.0,12.8,0,0,make signoff SIGNOFF_FLAGS=--release on a clean checkout: SIGNOFF PASS of all four configurations (30 passed each) with the recording runs' figures; every own check of each grade; layout checks fail only drc_check and drc_check_case (tables incomplete); main bench alone 28 of 30 and 17 of 20 (eight SRAMs) and 26 of 30 and 17 of 20 (derivative)
r27,6dd0a5b,metal-only trial change (eight SRAMs),12,na,na,23.7,0.0,13.9,0,0,30 spares (3 flops); new cells +106.2 ps at 833 ps; hold at FF +21.4 ps into the new flops; sign-off partial runs pass at both grades (setup +23.7 and +99.7 ps)
r27,6dd0a5b,metal-only trial change (derivative),12,na,na,20.5,0.0,12.8,0,0,22 spares (3 flops); new cells +80.9 ps at 833 ps; hold at FF +18.1 ps into the new flops; sign-off partial runs pass at both grades (setup +20.5 and +96.5 ps)
r27,36d2744,sign-off function groups (overrun_reset run added; all four configurations),12,na,na,na,na,na,na,na,signoff run --only lock;design;bench;coverage;mutants -j 3: PARTIAL with 5 of 5 groups passed in each configuration; mutants with the extra benches 29 of 30 and 18 of 20; main bench alone 28 of 30 and 17 of 20 (eight SRAMs) and 26 of 30 and 17 of 20 (derivative); the run fails on a copy without the overrun flag reset
