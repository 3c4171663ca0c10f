run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
slice-r01,fdir_slice,synth,,,,,,905.5,6000,first synthesis of the five-stage RTL; die 215.35 x 182.52 um for 48%
slice-r02-before,fdir_slice,3_place,-1051.9,-724524.3,-14.1,,,1316.4,7433,scan_enable buffered as a 22-buffer chain; budgets of 550 ps on every input
slice-r02,fdir_slice,3_place,-57.5,-57.5,-15.0,,,1308.7,7480,enable tree and U-shaped chains; port budgets for slice_id core_reset scan_enable
slice-r03,fdir_slice,3_place,-47.0,-1094.5,-14.1,,,1314.7,7514,regions for response registers and row map; four-stage RTL
slice-r04,fdir_slice,3_place,10.5,0.0,-9.1,,,1353.0,7599,five-stage RTL; setup repair after detailed placement; clock pin moved
slice-r05-before,fdir_slice,4_cts,,,,,,,,SRAMs on the nearest register leaf; hold repair stopped at 2745 buffers (RSZ-0060)
slice-r05,fdir_slice,4_cts,0.1,0.0,-18.4,,,1543.8,8917,own buffer per SRAM clock; delay cell ahead of each clock gate; HB cells freed
slice-r07,fdir_slice,4_cts,1.4,0.0,14.9,,,1511.3,8834,root buffer at the pin; BUFx12f tree; ICGx4 gates; SRAM clocks on own buffer pairs; corners timed one at a time
slice-r08,fdir_slice,5_route,-7.2,-19.8,-1.1,0,0,1523.6,8952,extracted parasitics; level-0 compare OR4x1 chain short at SS; one scan input short at FF
slice-r09,fdir_slice,5_route_eco,8.0,0.0,-1.6,0,11009,1524.6,8962,two ECO rounds with full reroute; patches lost to extraction before the write (sign-off markers); 21 slews over 320 ps
top-r01-a,fdir_top,3_place,-189.7,-18680.6,6.2,,,,,stand-in slice views; S1 select behind S1
top-r01-b,fdir_top,3_place,-146.4,-1839.5,14.0,,,,,single S4 broadcast bank to the far slices
top-r01-c,fdir_top,3_place,0.1,0.0,14.7,,,,,S5 column copies; revision-B margin 42.1 ps on the reset path
top-r01-d,fdir_top,3_place,-184.8,-1465.6,12.1,,,4094.6,25079,hook changes; engine decision path open
top-r01-e,fdir_top,3_place,-156.0,-156.0,15.3,,,,,one endpoint: s1_lanes to a CRC partial register
slice-r10,fdir_slice,6_final,7.2,0.0,-1.4,0,0,1573.0,9443,rebuild on renamed RTL; M5 straps at 2.7 um; slew margin 15%; ECO writes before extraction; sign-off: one request input short of hold at FF
slice-r11,fdir_slice,6_final,7.1,0.0,12.7,0,0,1573.7,9450,ECO hold margin 20 ps and 35 ps on the request inputs; sign-off passes slack clocks electrical routing drc lvs; spare reach 33.1 um
top-r02,fdir_top,synth,,,,,,2408.4,14768,current RTL with the S5 copies; the first RTL gave 11637 cells and 1875 um2
top-r03-before,fdir_top,3_place,-872.3,-83395.1,-137.6,,,3938.5,19196,planned stand-in outline; soft blockages; no setup repair before the tree
top-r03,fdir_top,3_place,-335.8,-175045.5,15.3,,,3267.8,18522,rows only in the spine; slice clock pins 250 ps early until the tree
top-r04,fdir_top,3_place,-101.1,-4590.6,14.3,,,3639.9,21955,register banks by stage; broadcast drivers beside their S4 registers
top-r05,fdir_top,3_place,0.0,0.0,9.1,,,4310.2,24754,S5 copies under their columns; broadcast trees; engine status at the centre; revision-B margin 0.3 ps
top-r06-before,fdir_top,3_place,-10.8,-10.8,11.8,,,3965.3,23776,S11 beside the result registers; miss queue at the centre; revision-B margin 11.4 ps
top-r06,fdir_top,3_place,0.2,0.0,10.7,,,4035.7,23897,650 ps flow bound on the S12 inputs; revision-B margin 150.8 ps; early sign-off PARTIAL
top-r10,fdir_top,5_1_grt,-173.4,-17859.9,-97.5,162,,,,routability placement; twig feeds for port registers; stopped in global route (figures after the tree)
top-r11,fdir_top,5_1_grt,-114.1,-17297.2,-100.5,648,,,,tuple lanes straight into S1 and grouped select; detailed route cut off by a machine shutdown (figures after the tree)
slice-r14,fdir_slice,6_final,7.1,0.0,12.7,0,0,1573.7,9450,rebuild on a new machine; identical to slice-r13; SIGNOFF PASS
top-r12,fdir_top,5_1_grt,0.0,0.0,-82.2,0,,,29742,column carry (S12); 60 um spine; stray side-band leaf 218 ps late; detailed route not finished in the session
top-r13,fdir_top,5_1_grt,0.1,0.0,-46.4,0,32,4615.9,29691,stray leaf refed; S1 bank up to 59 ps late; detailed route at 32 violations after pass 15 and unfinished; last ones at the hash bank east edge (93% density)
top-r14,fdir_top,6_final,-54.3,-1251.0,-18.8,0,170,,29101,"lanes out of the hash bank; far leaves on twigs of their own; detailed route capped at 16 passes (170 violations at the hash bank east edge); no ECO round; whole sign-off run (23 checks pass; slack, electrical, clocks, lvs, routing and drc open; 22 DRC markers at the hash bank east edge): setup at SS and hold at FF as given; shift hold -47.9 ps; S1 bank up to +35.6 ps at SS"
slice-r15,fdir_slice,6_final,6.5,0.0,15.9,0,0,1573.75,9450,spare reach step after the repairs (33.1 to 27.1 um); SIGNOFF PASS (28 checks) in 10 min at 4 threads; placement to views in 48 min at 8 threads
top-r15,fdir_top,5_2_route,-44.3,-103.6,-31.6,0,8671,,31074,"placement without routability rounds at step 1.05 (3 min); bounded leaf clusters and far sinks moved; S1 bank +35.0 ps after the tree; figures at global route; detailed route stopped in pass 6 at 8671 violations (after pass 5), not signed off"
top-r16,fdir_top,5_1_grt,-116.4,-438.1,,0,,,,"regions removed after the placer's stop and spread on (densest tile 0.73 against 0.86); placer without timing mode; column 0's request bank 71 um; strays and far sinks behind clock repeaters; global route kept 5% of tracks; setup misses only on the core reset to columns 2 and 3; detailed route 31192 and 14328 after passes 0 and 1, stopped"
top-r17,fdir_top,6_final,-95.7,-15210.0,-25.5,0,0,5312.9,28848,"command bank; core reset synchroniser launched 106 ps early; global route keeps 25% of tracks; detailed route clean after 8 passes in 53 min at 9 threads; sign-off without drc: 23 passed, routing and lvs clean; slack (511 setup endpoints at SS from the engine state and S1 lanes to CRC partials), electrical (411 slew pins) and clocks (S14 port skew 65.3 ps, clock slew 139.9 ps at TT) open; no ECO round"
revb-r17,fdir_top_revb,eco,,,,,,,,revision-B ECO on routed top-r17: change 1 3 spare cells and change 2 13 spare cells (limit 30 each); 36 nets routed again; detailed router 541 and 235 violations after passes 0 and 1 then stopped on DRT-1231 in pass 2; no database written
top-r18,fdir_top,5_1_grt,-186.5,-4652.5,-13.4,0,,,,"command fields back in the hash bank; estimates calibrated on routed top-r17 (signal capacitance x1.22 at placement, M6 and clock wires as routed); repeaters kept in setup repair; slew and capacitance repaired to 80%; far clock sinks on leaves of their own; early port twigs delayed; every miss on the core reset (core_reset driven from 280 um west of its synchroniser); stopped in the first detailed-route pass"
top-r19,fdir_top,6_final,-35.9,-984.9,-13.4,0,0,5879.9,31481,"top-r18 with the gates from the core reset synchroniser to core_reset's driver placed beside it; global route -49.0 ps on one endpoint; detailed route clean after 9 passes in 63 min at 9 threads; whole sign-off run: 26 passed incl. routing lvs and drc; open slack (78 setup endpoints engine state to beat lanes; hold -13.4 ps at FF), electrical (4 slew pins) and clocks (port skew 63.6 ps with S1 late and S14 early; clock slew 117.6 ps at TT); spares 2.39%; no ECO round"
revb-r19,fdir_top_revb,6_final,-40.0,-917.9,-15.5,,0,5879.9,,revision-B metal-only ECO on routed top-r19: change 1 3 spare cells and change 2 13 (limit 30 each); no cell added moved or resized; every signal net routed again from the guides; clean after 8 passes in 81 min at 6 threads; whole sign-off run: frozen equiv rtl drc routing lvs goals pass; crossings failed on the entry that named the flag's RTL register; repeated whole run with the spare flag flop named: SIGNOFF OPEN, 27 passed incl. crossings; slack clocks electrical carried from revision A (15 slew pins)
top-r20,fdir_top,eco,-57.1,,-16.2,,0,,,ECO round trial on routed top-r19 (clock steps 1 to 4 and repair; every signal net routed again): clean after 7 passes in 37 min at 14 threads; round's own extraction; port registers +7.5 to +55.8 ps of the clock's mean at SS; clock slew 71.7 ps at TT (3 slice pins); not judged by the sign-off; not taken (runs/top_r20_eco.rst)
top-r22,fdir_top,eco,-59.1,,-21.1,,0,,,ECO round trial at commit 2fef89d (TOP_ECO_ROUNDS=1): clean after 8 passes in 34 min at 14 threads; round's own extraction; port registers -31.4 to +55.4 ps of the clock's mean at SS (19 beyond 30 ps); clock slew 71.7 ps at TT (3 slice pins); worst setup the core reset synchroniser's lost early launch; not judged by the sign-off; not taken (runs/top_r20_eco.rst)
top-r23,fdir_top,6_final,-35.9,-984.9,-13.4,0,0,5879.9,31481,"clean checkout of 21f2d30 at the pinned 12 threads without a detailed-route pass limit: same databases as top-r19 stage by stage (SHA-1 from placement to fill), 75 min synthesis to GDS; make signoff rehearsal with stamps current: top SIGNOFF OPEN 27 passed (75 min at -j 6) beside revision B's build (74 min); figures as top-r19 (runs/top_r23_rebuild.rst)"
revb-r23,fdir_top_revb,6_final,-40.0,-917.9,-15.5,,0,5879.9,,"revision-B ECO in the make signoff rehearsal on top-r23 at the pinned 9 threads: netlist and database byte for byte revb-r19's; whole sign-off run SIGNOFF OPEN, 28 passed (37 min at -j 12); make checks-revb: scan shift and design figures pass, flat timing and banks miss as revision A (runs/top_r23_rebuild.rst)"
top-r24,fdir_top,eco,-41.6,,-4.0,,0,,,"ECO round without its clock steps (ECO_CLOCK=0) on top-r23's filled database at 14 threads: 139 delay cells, 65 cells resized, 24 slew buffers; clean after 8 passes in 43 min; round's own extraction: hold at FF -13.4 to -4.0 ps and slew 4 pins to 1, setup 5.7 ps worse; not judged by the sign-off; not taken (runs/top_r20_eco.rst)"
slice-r16,fdir_slice,6_final,6.5,,15.9,,0,1402.1,,release 1.0 (commit 054c51d): make signoff from an empty build folder; slice 52 min 40 s; SIGNOFF PASS 29 passed; figures as slice-r15 (runs/release_1_0.rst)
top-r25,fdir_top,6_final,-35.9,-984.9,-13.4,0,0,5879.9,31481,release 1.0 (commit 054c51d): top 1 h 28 min beside other runs; stage databases as top-r19 except the global route (detailed route equal); SIGNOFF OPEN 27 passed; own checks fail as top-r19; make signoff 4 h 7 min in all (runs/release_1_0.rst)
revb-r25,fdir_top_revb,6_final,-40.0,-917.9,-15.5,,0,5879.9,,"release 1.0 (commit 054c51d): revision-B ECO on top-r25, router counts as revb-r19; SIGNOFF OPEN 28 passed (34 min at -j 12); make checks-revb fails as revb-r19; hand-off files equal to the committed ones (runs/release_1_0.rst)"
top-r26,fdir_top,grt,-19.1,-19.1,11.5,0,,,29635,"designed trunk alone on top-r25 placement (3 threads): clock-tree stage core-clock spread sd 14.2 ps against 43.1, banks S1 -5.5..+11.4 / S14 -10.9..-4.4 ps estimated; west twigs 20.7 ps after east (runs/top_r26_trunk.rst)"
top-r27,fdir_top,cts,,,,,,,,trunk + early launch through its own leaf buffer: no net 100 ps earlier within 6 nets; far-register bounds; stopped after the clock-tree stage (runs/top_r26_trunk.rst)
top-r28,fdir_top,cts,,,,,,,,"trunk, early launch up to 10 nets (157.6 ps): far spare flops fed from far twigs, 435 ps at leaf inputs; stopped in global route (runs/top_r26_trunk.rst)"
top-r29,fdir_top,grt,0.4,0.0,-16.6,0,,,,trunk with nearest-twig far leaves and tap balance: setup met at global route; hold repair from -58.2 ps stopped at -16.6 ps after 900 iterations; port-twig pass moved a 120-register twig 50 ps early (runs/top_r26_trunk.rst)
top-r30,fdir_top,cts,,,,,,,,"trunk, repeaters under a twig counted as leaves by the far pass (18 new leaves); stopped after the clock-tree stage (runs/top_r26_trunk.rst)"
top-r31,fdir_top,grt,0.0,0.0,-45.6,0,,,,"trunk, taps balanced after the early launch, port-twig passes off: twigs 797.6 to 807.1 ps; trunk registers 25 ps later on average; hold repair from -67.8 ps stopped at -45.6 ps (runs/top_r26_trunk.rst)"
top-r32,fdir_top,grt,1.4,0.0,-31.0,0,,,31780,"trunk as committed (delay chain trimmed, leaves -3.5 ps of the old mean): clock-tree stage sd 12.4 ps, banks SS S1 -9.7..+14.6 / S14 +11.1..+19.3, FF S1 -7.2..+7.2 / S14 +4.6..+12.3 ps estimated; global route setup +1.4 ps, hold -78.1 to -31.0 ps (5 endpoints) in 34 min (runs/top_r26_trunk.rst)"
top-r32,fdir_top,5_route,,,,,0,,,"top-r32 routed at 12 threads: clean after 14 passes in 50 min; flow extraction at SS: west twigs 669.2 ps against east 587.1 ps, register spread sd 42.4 ps, banks S1 +11.9..+36.7 / S14 -58.4..-53.9 ps (FF S1 +11.5..+26.1 / S14 -48.2..-44.2); the two halves route differently; no sign-off run; trunk off by default (runs/top_r26_trunk.rst)"
top-r33,fdir_top,grt,0.1,0.0,-17.5,0,,,,"top-r32's trunk with the clock nets above the leaves on M5-M7 (6 threads): global-route arrivals at SS sd 35.5 ps, S1 +6.0..+32.5, S14 -44.8..-38.4 ps; the west level-1 node 47 ps late under the early launch's buffer; hold repair 18.6 min; detailed route stopped for top-r35 (runs/top_r33_trunk_route.rst)"
top-r34,fdir_top,grt,-54.4,-54.4,-1.2,0,,,,"release tree (top-r25 clock-tree database) with the clock nets above the leaves on M5-M7 (6 threads): 1,444 hold buffers; arrivals at SS sd 41.1 ps, S1 +5.5..+67.6, S14 -65.0..-46.6 ps, the release's pattern; not routed (runs/top_r33_trunk_route.rst)"
top-r35,fdir_top,cts,,,,,,,,"trunk, early launch through 19 chain buffers from the root net (111.7 ps at SS, estimated), 8 threads; balance on a first global route: taps 669.9 to 772.2 ps, 23 copies added and 2 removed, trunk +96.7 ps from the gated branches' mean, 5 delay buffers removed (runs/top_r33_trunk_route.rst)"
top-r35,fdir_top,grt,-8.4,-8.4,-4.8,0,,,,"8 threads, 10 min 23 s, 15 hold buffers; arrivals at SS sd 18.5 ps, twigs 623 to 641 ps, S1 -13.5..+15.0, S14 +3.0..+9.3 ps; trunk 32 ps before the gated branches' mean (runs/top_r33_trunk_route.rst)"
top-r35,fdir_top,6_final,-31.4,-163.8,5.2,0,0,5670.1,,"12 threads: clean after 9 passes in 39 min 34 s; whole sign-off run: 26 passed, open slack (setup 20 endpoints), clocks (clock slew 75.4 ps at TT, 13 pins; port skew passes), electrical (10 slew pins); hold met at every corner; check-port-banks PASS at SS and FF, check-revision-b 205.3 ps; flat FF hold -4.9 ps (runs/top_r33_trunk_route.rst)"
top-r36,fdir_top,grt,19.9,0.0,11.4,0,,,,"top-r35 with wide leaves split (12 nets) and repair margins at global route of 20 ps setup and 35% slew (trial copy, not committed), 8 threads: 904 repair_design buffers, 27 min 31 s; balance: taps 675.2 to 739.5 ps, latency +23.2 ps, 1 delay buffer out (runs/top_r33_trunk_route.rst)"
top-r36,fdir_top,6_final,-15.4,-68.2,-9.4,0,0,,,"12 threads: clean after 7 passes in 57 min beside a sign-off run; sign-off timing checks only: setup 15 endpoints, hold -9.4 ps at FF on 15 endpoints (tuple inputs), 6 slew pins worst 500.2 ps, clock slew 78.1 ps on 1 pin, port skew passes; not taken: split committed off, margins not committed (runs/top_r33_trunk_route.rst)"
slice-r17,fdir_slice,6_final,6.5,,15.9,,0,1402.1,,"rebuild from an empty build folder at 8 threads (make slice-gds): whole sign-off run SIGNOFF PASS, 29 checks, with slice-r15's figures (runs/top_r37_reset_race.rst)"
top-r37,fdir_top,cts,,,,,,,,"RTL with the ring handshake change (304c183), 12 threads; balance on a first global route (30 congestion iterations, 89dae9d; with 10 the route stopped with GRT-0183): taps 691.4 to 807.4 ps, 41 copies added and 0 removed, trunk +107.5 ps from the other registers, 5 delay buffers removed (runs/top_r37_reset_race.rst)"
top-r37,fdir_top,grt,0.1,0.0,15.0,0,,,,"12 threads: setup repair +0.14 ps on the flow's estimate, 441 hold buffers (from -34.6 ps, tuple side-band and scan inputs), 13.0% of the tracks"
top-r37,fdir_top,6_final,-23.0,-211.2,-1.1,0,0,5725.8,,"12 threads: clean after 6 passes in 48 min 48 s; whole sign-off run: SIGNOFF OPEN, 27 passed, open slack (setup 29 endpoints, hold 1 endpoint at FF), clocks (clock slew 127.5 ps at TT, 25 pins; port skew passes), electrical (7 slew pins, worst 385.2 ps); drc 69 min at -j 6; power 480.1 mW"
revb-r26,fdir_top_revb,6_final,-22.3,-226.6,,0,0,,,"revision B ECO on routed top-r37 (37f40b6), 9 threads: forced miss 3 spare cells, insert-failed flag 15; every signal net routed again, clean after 6 passes in 61 min; whole sign-off run: setup 28 endpoints, hold met, 15 slew pins, clock slew 124.6 ps at TT; port skew passes (runs/top_r37_reset_race.rst)"
top-r38,fdir_top,cts,,,,,,,,"ring node mend (76c748b), flow of 6597bc4, 12 threads: 42 wide leaf nets split (50 buffers); on the first global route the gated branches aligned to -10.4..+21.8 ps of the other registers' mean (5 delay buffers out, 1 gate moved up, 4 in), taps 694.9 to 769.1 ps, 30 copies, trunk +57.4 ps so 3 delay buffers out (runs/top_r38_ring_reset.rst)"
top-r38,fdir_top,grt,0.0,0.0,,0,,,,"12 threads: 13.03% of the tracks; hold repair 88 buffers, stalled on s3_lanes[81]/SI (-21.4 ps against the 20 ps margin); post-route hook 9 HB4 delay cells"
top-r38,fdir_top,6_final,-157.2,-2363,-16.4,0,0,5882.9,,"12 threads: clean after 7 passes in 46 min 56 s; whole sign-off run SIGNOFF FAIL on record (figures recorded from top-r35), 26 passed, open slack (setup 127 endpoints, two behind hold delay cells; func hold met, shift hold -16.4 ps at FF), clocks (clock slew 78.0 ps at TT, 4 pins; port skew passes), electrical (18 slew pins, worst 561.4 ps on scan_mode); drc 70 min at -j 6; power 480.6 mW"
top-r39,fdir_top,eco,-12.5,,-13.1,,0,,,"ECO round on routed top-r38 (f28ca29), 12 threads: 2 global-route hold cells out, trunk_twig_1_0 split into 4 (109.8 ps slew at SS), 3 far-sink leaves, 3 gated branches and 5 S14 leaves delayed, 32 late-capture buffers, 47 slew buffers, scan_mode buffered; 223 of 31,772 nets changed; every signal net routed again, clean after 5 passes in 35 min; on the flow's extraction: hold -13.1 ps at FF in shift, 4 slew pins (worst 399.2 ps), revision-B margin 135.6 ps (runs/top_r39_eco.rst)"
top-r39,fdir_top,6_final,4.9,0,2.2,0,0,5907.7,,"finishing round (2232bdf), 12 threads: 3 late-capture buffers out for revision B's margin, 65 cells resized within it, 24 delay cells to 10 ps of hold at FF and 35 ps at SS, M3 and M5 kept out of the scan ports' channel; every signal net routed again, clean after 8 passes in 47 min; whole sign-off run SIGNOFF FAIL on the stale pending rows for slack and clocks alone, electrical open (3 slew pins, 333.9 ps); clock slew 43.9 ps at TT; drc 79 min at -j 6; power 480.6 mW; revision-B margin 149.7 ps (runs/top_r39_eco.rst)"
revb-r28,fdir_top_revb,6_final,3.9,0,3.0,0,0,,,"revision B ECO on top-r39 (f28ca29), 9 threads: forced miss 3 spare cells, insert-failed flag 16 (spare_51_flop0), 41 nets; every signal net routed again, clean; sign-off timing: setup +3.9 ps at SS, hold +3.0 ps at FF, 10 slew pins at SS (worst 439.0 ps, 7 on the ECO's nets and spare inputs); own checks: flat shift hold -3.2 ps at SS (runs/top_r39_eco.rst)"
