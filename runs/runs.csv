run,design,netlist,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,utilization,slvt_pct,note,former
S1,stand-in,standin,place,-3080.1,-3080.1,-11.8,,,7619.0,44543,0.522,14.3,clk group +72.2; ring_rst_n to ring_out_valid path; repair ran without the barred cells,
P1,rtl,first,place,-3077.9,-3077.9,-8.7,,,7409.5,39891,0.523,12.7,clk group +142.4; same reset path; logic_reset made a scan flop,R1
P2,rtl,,place,64.9,0.0,-10.6,,,7383.4,40053,0.527,6.1,reset bound to register data pins; synchronizer wrappers kept plain,R3
P3,rtl,,place,49.4,0.0,-10.4,,,7379.1,39611,0.522,2.8,early sign-off E4 PARTIAL with all checks passing,R4
P4,rtl,,place,62.7,0.0,-10.6,26,,7395.4,39961,0.523,5.1,global route 26 edges short at the west edge,R5
P5,rtl,18de60cbeeaf,place,63.6,0.0,-10.6,7,,7379.8,39761,0.522,4.6,act_w_data pins below the context macros,R6
P6,rtl,8aa27e1ecba1,place,63.7,0.0,-10.7,15,,7394.0,39947,0.523,4.0,last run; worst path step_count to lane product,R7
C1,rtl,bc28b21a1edc,cts,19.0,0.0,-7.1,,,8547.9,51200,0.562,4.4,LANES 3; hold margin 20 ps stopped at the buffer limit (9251); SRAMs on nearest ungated leaf nets,
C2,rtl,bc28b21a1edc,cts,51.7,0.0,5.7,,,8433.4,50429,0.558,4.9,hold margin 5 ps (8601 hold buffers); SRAMs on copies of the nearest ungated leaf buffer,
G1,rtl,bc28b21a1edc,grt,,,,5,,,,,,platform reserve 0.25 on M2-M7; edges at the column-gap mouth and under bank n3,
G2,rtl,bc28b21a1edc,grt,,,,3,,,,,,pass-through held to M6-M7; no change in M4 use; dropped,
G3,rtl,bc28b21a1edc,grt,,,,3,,,,,,soft blockages at the channel mouths; first routes 29074 tracks over; dropped,
G4,rtl,bc28b21a1edc,grt,,,,1,,,,,,0.25 on M2-M3 and 0.15 on M4-M7; one M2 edge one track over the reserve with free tracks,
R1,rtl,bc28b21a1edc,route,75.3,0.0,-29.5,1,15,,51577,,,M8/M9 straps 0.4 um apart (need 1.0); hold is the stale first reading after extraction,
R2,rtl,bc28b21a1edc,final,40.9,0.0,7.4,1,0,8571.1,52007,0.563,3.6,repair on extracted routes; sign-off slack +52.8 setup +7.0 hold,
F1,rtl,bc28b21a1edc,signoff,52.8,0.0,7.0,1,0,8445.8,52007,0.563,,whole sign-off of R2: FAIL on ir (VDD 4.29% VSS 4.37%) and record; all else passed,
R3,rtl,bc28b21a1edc,final,36.6,0.0,7.3,2,0,8666.4,53258,0.566,4.3,grid 6 (M5 0.216 um; M7 5.4 M8 10.8 M9 12.5 um pitch); flow drop 7.9 mV fed over all M9,
F2,rtl,bc28b21a1edc,signoff,45.2,0.0,7.1,2,0,8541.1,53258,0.566,4.3,whole sign-off of R3: SIGNOFF PASS; IR drop VDD 1.99% VSS 2.49%; runs/signoff.csv recorded,
C3,rtl,bc28b21a1edc,cts,35.9,0.0,7.1,,,8042.8,45117,0.543,5.6,macro clocks built 50 ps ahead; chains restitched by clock leaf; delay cells freed for hold; 2465 hold cells at the tree (9222 in C2),
R4,rtl,bc28b21a1edc,final,42.1,0.0,9.5,3,0,,,,,C3 routed with the earlier route settings; 1675 hold cells added at global and detailed route,
R5,rtl,bc28b21a1edc,final,32.2,0.0,9.5,2,0,,,,,hold margin 0 at global route (still pads narrow ends); cells at the column gap mouth spread,
P7,rtl,bc28b21a1edc,place,58.0,0.0,-9.0,,,7613.2,41054,0.526,7.0,pass-through stages held to bands along their own edges,P1
C4,rtl,bc28b21a1edc,cts,26.3,0.0,7.2,,,7952.5,44508,0.539,5.0,C3's tree on P7; 1888 hold cells at the tree; registers within 25 ps and macros 46 ps ahead,
R6,rtl,bc28b21a1edc,final,38.7,0.0,7.2,7,0,,,,,hold margin -0.1 ps at global route; short edges moved to x 119.7 um above bank s2,
R7,rtl,bc28b21a1edc,final,39.4,0.0,7.8,10,0,,,,,cells spread around the short edges of two trial global routes; edges moved along the column; overflow of the first global route,
R8,rtl,bc28b21a1edc,final,39.9,0.0,7.7,4,0,,,,,pass-through bus held to M6 and M7; first-route overflow 35432 tracks,
R9,rtl,bc28b21a1edc,final,39.9,0.0,8.7,4,0,7997.1,45211,0.541,4.9,tool options in tools/; standard repair after detailed route (452 hold cells); 2599 hold cells in all,
F3,rtl,bc28b21a1edc,signoff,,,,4,0,7997.1,45211,0.541,4.9,whole sign-off of R9 stopped after FAIL on equiv (config_data[20] and ring_out_data[20]) and gatesim (5 of 10 final runs): the restitch moved a chain end that logic shared,
R10,rtl,bc28b21a1edc,final,44.7,0.0,8.5,6,0,8002.2,45346,0.541,5.3,closed layout: chain ends kept in place; sign-off equiv and gatesim pass; 2530 hold cells in all; clk skew 65.5 ps,
F4,rtl,bc28b21a1edc,signoff,53.8,0.0,8.2,6,0,7876.9,45346,0.541,5.3,whole sign-off of R10 with --record: SIGNOFF PASS (29 passed); IR drop VDD 2.02% VSS 2.39%; power 73.0 mW; runs/signoff.csv recorded,
F5,rtl,bc28b21a1edc,release,53.8,0.0,8.2,6,0,7876.9,45346,0.541,5.3,release run from a clean checkout of 9af865a: final.def equal to R10; FAIL on fault slvt_third (expected the share of R9),
F6,rtl,bc28b21a1edc,release,53.8,0.0,8.2,6,0,7876.9,45346,0.541,5.3,release 1.0 from a clean checkout of ff095e1: SIGNOFF PASS (30 passed) with --release; own checks pass,
R11,rtl,bc28b21a1edc,final,38.1,0.0,7.1,1,0,8156.0,47060,0.547,6.0,59 spare clusters (767 spares and 59 tie cells); M2-M5 stacks with M3 and M4 pads on the routing grid (M4 capacity +2.3%); trial routes read R10's stale reports,
F7,rtl,bc28b21a1edc,signoff,44.5,0.0,5.0,1,0,8030.7,47060,0.547,6.0,whole sign-off of R11: FAIL on design (a checker bound in the main bench then tried) and faults (spare flops listed as unclocked by the flow checks); setup below +45 ps,
R12,rtl,bc28b21a1edc,final,50.0,0.0,8.2,0,0,8156.3,46987,0.547,5.0,R11 with a setup margin of 50 ps after detailed routing and trial routes that ignore stale reports; global route without overflow; final.def 64f56e4030f6 from an empty folder,
F8,rtl,bc28b21a1edc,signoff,56.3,0.0,6.0,0,0,8031.0,46987,0.547,5.0,whole sign-off of R12 with --record: SIGNOFF PASS (29 passed); IR drop VDD 2.03% VSS 2.39%; power 73.3 mW; own checks pass with the spare check,
F9,rtl,bc28b21a1edc,release,56.3,0.0,6.0,0,0,8031.0,46987,0.547,5.0,release 1.1 from a clean checkout of b672318: final.def equal to R12; SIGNOFF PASS (30 passed) with --release; own checks pass with the spare check,
E1,rtl,c71cd14a6e08,eco,,,,,0,8156.3,46987,0.547,5.0,first patch of R12 (development build): 0 router violations; 70 nets rewired; 41 of them pass-through nets far from the ring node that the router routed again for their layer range; replaced by R13,
Q1,rtl,c71cd14a6e08,signoff,56.2,0.0,6.4,,,,46987,,,partial sign-off of E1 (--only slack electrical): both pass,
Q2,rtl,c71cd14a6e08,signoff,,,,,,,46987,,,partial sign-off of E1 (--only frozen equiv rtl): equiv and rtl pass; frozen FAIL with the routing layers M2-M7 and V1-V6 listed under layers (every change on them counts),
Q3,rtl,c71cd14a6e08,signoff,,,,,,,46987,,,partial sign-off of R13 (--only frozen) with M1 M8 M9 and the vias above M7 listed: FAIL on M1 (35 new V1 landings on cell pins),
Q4,rtl,c71cd14a6e08,signoff,,,,,,,46987,,,partial sign-off of R13 (--only frozen) with M8 M9 V7 V8 V9 Pad listed: PASS; this setting went into F10,
R13,rtl,c71cd14a6e08,eco,50.0,0.0,8.2,,0,8156.3,46987,0.547,5.0,R12 (rebuilt from b672318; final.def 64f56e4030f6) with the metal patch of release 1.2: 9 spares in c13 c18 c44 and 35 pins; 38 nets rewired; pass-through layer range lifted while routing; final.def f81d9de91080,
F10,rtl,c71cd14a6e08,signoff,56.3,0.0,6.3,,0,8031.0,46987,0.547,5.0,whole sign-off of R13 with --record: SIGNOFF PASS (30 passed); frozen against R12 with 0 cells added/removed/resized/moved and 38 nets rerouted; IR drop VDD 2.03% VSS 2.39%; power 73.3 mW; own checks pass,
Q5,rtl,c71cd14a6e08,signoff,,,,,,,46987,,,partial sign-off of R13 (--only frozen goals bench size placement --record) after F10: goals bound the four cell figures of frozen at 0 and record patch_nets=38 in runs/signoff.csv,
F11,rtl,c71cd14a6e08,release,56.3,0.0,6.3,,0,8031.0,46987,0.547,5.0,release 1.2 from a clean checkout of 5190980: R12 rebuilt from b672318 byte for byte (64f56e4030f6) and R13 (f81d9de91080); SIGNOFF PASS (31 passed) with --release; faults 13 of 13; record 18 of 18; own checks pass,
F12,rtl,c71cd14a6e08,signoff,,,,,,,46987,,,sign-off of R13 with --only lock design bench coverage mutants gatesim on the bench with the bound flag checker and the reset-timed ring_drop step: all 6 pass (PARTIAL by --only),
G1,rtl,5f0eb092482c,final,50.5,0.0,7.6,0,0,8392.1,48954,0.556,8.7,1.1 GHz grade (clk 0.909 ns): release 1.2's RTL synthesized at 909 ps and laid out with R12's flow and plan; pins meant to be put back at R12's places after the pin stage but the stage had saved its database already; grade-lef-check failed (1303 pins moved),
Q6,rtl,5f0eb092482c,signoff,56.1,0.0,7.2,,,,48954,,,partial sign-off of G1 with the grade's configuration (--only slack electrical): both pass,
G2,rtl,5f0eb092482c,place,52.4,0.0,-12.9,,,7815.8,43016,0.534,7.6,G1 with the pins put back ahead of the global placement with pins (R12's places); every path class at SS at +52 ps or more; the route stage stopped: its trial route found one short gcell edge over bank s0 with no movable cell around it and the spreading step failed on the empty list,G1
G3,rtl,5f0eb092482c,final,50.4,0.0,7.6,0,0,8244.2,47673,0.550,5.9,G2 with the spreading step ending when no cell can move and an M6 reserve of 0.10 (M6 is the only horizontal layer over the banks); global route without overflow; grade-lef-check passes; final.def 5b8e2e2f1b2a,G2
F13,rtl,5f0eb092482c,signoff,55.1,0.0,7.3,,0,8118.9,47673,0.550,5.9,whole sign-off of G3 with the grade's configuration and --record: SIGNOFF FAIL on ir alone (VDD 3.16% at a cluster of pass-through repeaters in the bottom row of the channel east of bank s2; VSS 2.62%); 28 passed; power 81.5 mW; faults 7 of 7; the grade's pass-through stages lay up to 72 um from their pins (111 west and 115 east more than 20 um),G3
G4,rtl,5f0eb092482c,final,50.0,0.0,7.5,0,0,8286.1,48366,0.552,6.4,G3 with the pins placed at the floorplan and the first global placement made with them before the chains are stitched; pass-through stages beside their pins (median 1.3 um); every path class at SS at +46 ps or more at placement; global route without overflow; rebuilt in build/g1100 from the floorplan with the same final.def 743ece8fdc26,G3
Q7,rtl,5f0eb092482c,signoff,,,,,,,48366,,,partial sign-off of G4 with the grade's configuration (--only power ir): both pass; static drop VDD 2.47% VSS 2.63%; power 81.0 mW,
F14,rtl,5f0eb092482c,signoff,55.6,0.0,7.1,,0,8160.8,48366,0.552,6.4,whole sign-off of G4 with the grade's configuration and --record on commit 27cda56: SIGNOFF PASS (29 passed); static drop VDD 2.47% VSS 2.63%; power 81.0 mW; faults 7 of 7; own checks pass (clk skew 62.9 ps; LEF equal to release 1.2's),G4
F15,rtl,c71cd14a6e08,release,56.3,0.0,6.3,,0,8031.0,46987,0.547,5.0,1.0 GHz grade's release run on commit c842d5d from a fresh clone: R12 (64f56e4030f6) and R13 (f81d9de91080) rebuilt byte for byte with the SDCs that read CLK_PERIOD_PS; SIGNOFF PASS (31 passed) with lock; faults 13 of 13; record 18 of 18; own checks pass; 40 min,
F16,rtl,5f0eb092482c,release,55.6,0.0,7.1,,0,8160.8,48366,0.552,6.4,1.1 GHz grade's release run on commit c842d5d from a fresh clone: G4 rebuilt byte for byte (743ece8fdc26); SIGNOFF FAIL on faults alone: lef_pin_moved found no release 1.2 LEF since make grade-signoff did not build release 1.2's views; 29 passed; 34 min,G4
F17,rtl,5f0eb092482c,release,55.6,0.0,7.1,,0,8160.8,48366,0.552,6.4,1.1 GHz grade's release run on commit c4f7157 from a fresh clone: G4 rebuilt byte for byte (743ece8fdc26) and R13 (f81d9de91080) as the LEF check's reference; SIGNOFF PASS (30 passed) with lock; faults 9 of 9; record 17 of 17; own checks pass; 39 min,G4
F18,rtl,c71cd14a6e08,release,56.3,0.0,6.3,,0,8031.0,46987,0.547,5.0,1.0 GHz grade's release run on commit c4f7157 (release 1.3) from a fresh clone: R12 (64f56e4030f6) and R13 (f81d9de91080) rebuilt byte for byte; SIGNOFF PASS (31 passed) with lock; faults 13 of 13; record 18 of 18; goals 7 of 7; own checks pass; 37 min,
Q8,rtl,c71cd14a6e08,signoff,56.3,,,,,,46987,,,partial sign-off of R13 with release 1.2's configuration and the SDCs that read CLK_PERIOD_PS (--only sdc constrained exceptions slack): all four pass; the SDC change leaves the 1.0 GHz grade's constraints as they were,
R14,rtl,13cdab93b9f5,final,52.3,0.0,7.8,0,0,8140.9,46543,0.546,6.3,1.0 GHz grade of release 1.4 (macro clocks gated by their accesses) laid out by the grades' common rules on R12's plan with release 1.2's pins placed at the floorplan; the first placement stopped in the spare step (a projection cell in the strip west of context macro 0 lay 20.6 um from every cluster); with a cluster in that strip and a whole-pitch search for the two keep-out points: 62 clusters and every logic cell within 17.0 um at placement; macro gate enables +332.7 ps at placement; global route without overflow; rebuilt from scratch with the same final.def 2558bf5a763e,R13
G5,rtl,4ed8b6a61d2c,final,50.0,0.0,7.6,0,0,8455.4,49442,0.558,8.1,1.1 GHz grade of release 1.4 by the same rules at 0.909 ns; every path class at SS at +43.9 ps or more at placement (macro gate enables +408.3 ps); macro clock pins 48 ps ahead of the register mean at the tree stage; global route without overflow; rebuilt from scratch with the same final.def ab420986e687,G4
F19,rtl,13cdab93b9f5,signoff,59.7,0.0,4.3,,0,8015.6,46543,0.546,6.3,whole sign-off of R14 with --record: SIGNOFF FAIL on faults alone (spare_output_used expected the text of release 1.2's patched spare check); 28 passed; power 46.58 mW and 663.2 nJ (goal at most 834); drop VDD 2.06% VSS 1.55%; mutant 8 survived since the bank read checker was bound to the wrapper alone,R14
F20,rtl,4ed8b6a61d2c,signoff,54.6,0.0,7.3,,0,8330.1,49442,0.558,8.1,whole sign-off of G5 with the grade's configuration and --record on commit a7ac866: SIGNOFF PASS (29 passed); power 52.39 mW and 686.6 nJ (goal at most 849); drop VDD 2.07% VSS 1.47%; faults 9 of 9; mutant 8 caught; own checks pass (clk skew 69.6 ps; LEF equal to release 1.2's),G5
F21,rtl,13cdab93b9f5,signoff,59.7,0.0,4.3,,0,8015.6,46543,0.546,6.3,whole sign-off of R14 with --record on commit a7ac866 (the bank read checker bound to the macros too and the spare fault's text fixed): SIGNOFF PASS (29 passed); figures as F19; faults 10 of 10; mutant 8 caught; own checks pass (clk skew 69.4 ps; LEF equal to release 1.2's; ring mutants 22 caught),R14
F22,rtl,13cdab93b9f5,release,59.7,0.0,4.3,,0,8015.6,46543,0.546,6.3,1.0 GHz grade's release run on commit 938d481 from a fresh clone: R14 rebuilt byte for byte (2558bf5a763e) with R12's plan and pins from b672318; SIGNOFF PASS (30 passed) with lock; faults 12 of 12; record 17 of 17; goals 6 of 6; own checks pass; 40 min,R14
F23,rtl,4ed8b6a61d2c,release,54.6,0.0,7.3,,0,8330.1,49442,0.558,8.1,1.1 GHz grade's release run on commit 938d481 from a fresh clone: G5 rebuilt byte for byte (ab420986e687); SIGNOFF FAIL on faults alone: core_widened expected G4's 47.0% and G5 prints 47.1% with its rows widened; 29 passed; 39 min,G5
F24,rtl,4ed8b6a61d2c,release,54.6,0.0,7.3,,0,8330.1,49442,0.558,8.1,1.1 GHz grade's release run on commit 458b257 (release 1.4) from a fresh clone: G5 rebuilt byte for byte (ab420986e687) and R12's views as the LEF reference; SIGNOFF PASS (30 passed) with lock; faults 9 of 9; record 17 of 17; goals 6 of 6; own checks pass; 44 min beside CI,G5
F25,rtl,13cdab93b9f5,release,59.7,0.0,4.3,,0,8015.6,46543,0.546,6.3,1.0 GHz grade's release run on commit 458b257 (release 1.4) from a fresh clone: R14 rebuilt byte for byte (2558bf5a763e) with R12's plan and pins from b672318; SIGNOFF PASS (30 passed) with lock; faults 12 of 12; record 17 of 17; goals 6 of 6; own checks pass (ring mutants 22 caught); 44 min,R14
D1,rtl,13cdab93b9f5,final,50.4,0.0,8.4,0,0,8289.4,48094,0.695,4.8,compact derivative's first layout in a 207.36 x 103.68 um die with its own plan and release 1.2's pins in their order moved into it; density 0.70; spare rows at 20.52 um after 22.8 um left the north edge 23.1 um from a cluster; every path class at SS met at placement (bank read to corners +590.5 ps); global route without overflow (tightest 122%); clk tree 1314 buffers in 10 levels and ring_clk 332 against R14's 868 and 148; own sign-off run with --only: 46.87 mW and drop 1.55/0.94%,R14
F26,rtl,13cdab93b9f5,signoff,55.6,0.0,8.5,,0,8026.1,46699,0.687,7.2,whole sign-off of D2 with --record on commit 5c441da: SIGNOFF FAIL on electrical alone (3 pins of one pass-through scan net up to 10.5 ps over the 320 ps slew limit at SS); 28 passed; 666.9 nJ (goal at most 670); drop VDD 1.65% VSS 0.97%; faults 11 of 11,D2
D2,rtl,13cdab93b9f5,final,50.7,0.0,8.9,0,0,8134.3,46699,0.687,7.2,D1 with the 78 ring clock gates moved beside their registers before the tree: clk tree 907 buffers in 7 levels and ring_clk 142; hold buffers at the tree 1930 against D1's 2670; global route without overflow (tightest 121%),D1
D3,rtl,13cdab93b9f5,final,50.7,0.0,8.9,0,0,8134.3,46700,0.687,7.2,D2 with the scripted slew and load repair of the routed layout (one buffer on the pass-through scan net); final.def dfa09fcc94d3,D2
F27,rtl,13cdab93b9f5,signoff,55.6,0.0,8.5,,0,8026.2,46700,0.687,7.2,whole sign-off of D3 with --record on commit 4674d27: SIGNOFF PASS (29 passed); power 46.84 mW and 666.9 nJ (goal at most 670); die 21499 um2 at aspect 2.000; drop VDD 1.65% VSS 0.97%; clk latency 252.1 ps and ring_clk 281.0 ps at SS; faults 11 of 11,D3
F28,rtl,13cdab93b9f5,release,55.6,0.0,8.5,,0,8026.2,46700,0.687,7.2,compact derivative's release run on commit 763c52f (release 1.5) from a fresh clone built to GDS beside the two grades' clones: D3 rebuilt byte for byte (dfa09fcc94d3); SIGNOFF PASS (30 passed) with lock; faults 13 of 13; record 18 of 18; goals 7 of 7; own checks pass; 23 min after an 18 min build,D3
F29,rtl,4ed8b6a61d2c,release,54.6,0.0,7.3,,0,8330.1,49442,0.558,8.1,1.1 GHz grade's release run on commit 763c52f (release 1.5) from a fresh clone: G5 rebuilt byte for byte (ab420986e687); SIGNOFF PASS (30 passed) with lock; faults 9 of 9; record 17 of 17; goals 6 of 6; own checks pass; 30 min after a 12 min build,G5
F30,rtl,13cdab93b9f5,release,59.7,0.0,4.3,,0,8015.6,46543,0.546,6.3,1.0 GHz grade's release run on commit 763c52f (release 1.5) from a fresh clone: R14 rebuilt byte for byte (2558bf5a763e) with R12's plan and pins from b672318; SIGNOFF PASS (30 passed) with lock; faults 12 of 12; record 17 of 17; goals 6 of 6; own checks pass (ring mutants 22 caught); 28 min after a 13 min build,R14
F31,rtl,13cdab93b9f5,ir study,,,,,,,46700,0.687,,sign-off's ir check alone on D3 with the feed points at the pad offset that leaves the fewest pads (origin 7.5 4.0 um: 8 VDD and 8 VSS pads) from a study copy of the configuration: drop VDD 1.27% VSS 0.93%,D3
F32,rtl,13cdab93b9f5,ir study,,,,,,,46543,0.546,,sign-off's ir check alone on R14 with the feed points at its offset of the fewest pads (origin 32.5 16.5 um: 8 VDD and 10 VSS pads) from a study copy of the configuration: drop VDD 1.53% VSS 1.61%,R14
E2,rtl,13cdab93b9f5,final,50.7,0.0,8.9,0,0,8134.3,46700,0.687,7.2,trial of the routed slew and load repair on a copy of D2's build while F26 read D2: D2's stages rebuilt byte for byte (route DEF af26f20d49ad) and one buffer fixed the three slew misses (flow extraction 337.7 ps before at SS); the step then went into the flow as D3,D2
V1,rtl,13cdab93b9f5,final,,,,,,,,,rebuild of the three released layouts in a clone with the derivative's shared flow and RTL edits (define blocks only): R14 2558bf5a763e, G5 ab420986e687 and D3 dfa09fcc94d3 byte for byte; netlists 13cdab93b9f5 and 4ed8b6a61d2c,R14
B1,rtl,69ca100b3753,final,50.1,0.0,8.7,0,0,8485.2,47998,0.574,4.3,parity derivative's layout in R14's outline with release 1.2's pins: 16 bank macros of 256x34 in facing pairs with a 9.754 um channel a bank; density 0.62; every clock gate beside its registers before the tree; no global-route overflow (tightest 120%); clk tree 945 buffers in 9 levels and ring_clk 344 against R14's 868 in 7 and 148; final.def 358171e56038,R14
F33,rtl,69ca100b3753,signoff,54.6,0.0,8.5,,0,8321.8,47998,0.574,4.3,whole sign-off of B1 with --record on commit 9507ce3 in a clone: SIGNOFF PASS (28 passed; lock not applicable outside the workspace); power 54.67 mW and 783.8 nJ (goal at most 800); drop VDD 2.33% VSS 1.68%; parity_detected_pct 100; mutants 28 of 30 (3 and 20 survived; tests of 66da689 catch them); own checks pass,B1
F34,rtl,69ca100b3753,release,54.6,0.0,8.5,,0,8321.8,47998,0.574,4.3,parity derivative's release run on commit b75d303 (release 1.6) from a fresh clone built to GDS beside the other three clones: B1 rebuilt byte for byte (358171e56038); SIGNOFF PASS (30 passed) with lock; mutants 30 of 30 and control 16 of 20; faults 13 of 13; record 19 of 19; goals 10 of 10 (783.79 nJ; parity_detected_pct 100); own checks pass; 30 min after a 12 min build,B1
F35,rtl,13cdab93b9f5,release,59.7,0.0,4.3,,0,8015.6,46543,0.546,6.3,1.0 GHz grade's release run on commit b75d303 (release 1.6) from a fresh clone: R14 rebuilt byte for byte (2558bf5a763e); SIGNOFF PASS (30 passed) with lock; faults 12 of 12; record 17 of 17; goals 6 of 6; own checks pass (ring mutants 22 caught); 31 min after an 11 min build,R14
F36,rtl,4ed8b6a61d2c,release,54.6,0.0,7.3,,0,8330.1,49442,0.558,8.1,1.1 GHz grade's release run on commit b75d303 (release 1.6) from a fresh clone: G5 rebuilt byte for byte (ab420986e687); SIGNOFF PASS (30 passed) with lock; faults 9 of 9; record 17 of 17; goals 6 of 6; own checks pass; 30 min after a 10 min build,G5
F37,rtl,13cdab93b9f5,release,55.6,0.0,8.5,,0,8026.2,46700,0.687,7.2,compact derivative's release run on commit b75d303 (release 1.6) from a fresh clone: D3 rebuilt byte for byte (dfa09fcc94d3); SIGNOFF PASS (30 passed) with lock; faults 13 of 13; record 18 of 18; goals 7 of 7; own checks pass; 23 min after an 18 min build,D3
Q9,rtl,69ca100b3753,signoff,,,,,,,,,,partial sign-off of the parity derivative (--only lock design bench coverage mutants) on the RTL of ece381a: pass; mutants 28 of 30 with 3 and 20 of the parity logic surviving; the parity run was then extended,B1
Q10,rtl,69ca100b3753,signoff,54.6,0.0,8.5,,,,47998,,,partial sign-off of B1 (--only slack electrical): both pass; the whole sign-off F33 followed,B1
Q11,rtl,69ca100b3753,signoff,,,,,,,,,,partial sign-off of the parity derivative (--only lock design bench coverage mutants) with the bench of 66da689: pass; mutants 30 of 30 and control 16 of 20,B1
Q12,rtl,69ca100b3753,signoff,,,,,,,47998,,,partial sign-off of B1 (--only bench gatesim) with the bench of 66da689 and its stopped clock: both pass (gatesim 24 of 24),B1
G6,rtl,4ed8b6a61d2c,final,49.4,0.0,7.6,0,0,8301.3,48344,0.552,9.5,1.1 GHz grade laid out again from G5's netlist and placement (placed database equal to G5's) with the clock steps of release 1.7: tree built without the macro clock lead; 12 macro clock gates re-tapped on 6 branch buffers 50 ps ahead (pins -1.8 to +7.0 ps off); ring gates beside their registers and 77 ring leaves; clk 1061 buffers in 7 levels (G5 1486 in 12); ring_clk 149 (G5 376); hold buffers at the tree 2173 (G5 3150); no global-route overflow; final DEF 52dc491dd3ad,G5
F38,rtl,4ed8b6a61d2c,signoff,57.1,0.0,7.4,,0,8176.0,48344,0.552,9.5,whole sign-off of G6 with --record on commit c52869b in the workspace: SIGNOFF PASS (29 passed) with lock 3 of 3; power 51.23 mW and 671.5 nJ (goal at most 678); drop VDD 2.11% VSS 1.38%; clk port registers' mean latency at SS 257.5 ps (G5 396.9); mutants 30 of 30 and control 16 of 20; faults 7 of 7; own checks and views with the LEF check pass; 31 min,G6
Q13,rtl,4ed8b6a61d2c,signoff,,,,,,,49442,,,partial sign-off of G5 rebuilt from commit 83c26fa (final DEF ab420986e687) (--only power) for the power by group of release 1.7: power 52.39 mW as in F20,G5
Q14,rtl,69ca100b3753,signoff,,,,,,,47998,,,partial sign-off of B1 rebuilt from commit 83c26fa (final DEF 358171e56038) (--only power) for the power by group of release 1.7: power 54.67 mW as in F33,B1
B2,rtl,69ca100b3753,final,51.2,0.0,8.9,0,0,8435.0,48038,0.572,5.1,parity derivative laid out again from B1's netlist and placement (placed database equal to B1's) with the clock steps of release 1.7: tree built without the macro clock lead; 12 macro clock gates re-tapped on 9 branch buffers 50 ps ahead (pins -7.8 to +5.3 ps off); every clock gate beside its registers and 78 ring leaves; clk 1061 buffers in 7 levels with 107 above the gates and 32 single-load (B1 945 in 9; 244; 116); ring_clk 164 (B1 344); hold buffers at the tree 2071 (B1 2239); no global-route overflow; final DEF c20ad9082741,B1
F39,rtl,69ca100b3753,signoff,59.5,0.0,8.8,,0,8271.5,48038,0.572,5.1,whole sign-off of B2 with --record on commit c52869b in the workspace: SIGNOFF PASS (29 passed) with lock 3 of 3; power 54.08 mW and 775.4 nJ (goal at most 781); drop VDD 2.20% VSS 1.74%; clk port registers' mean latency at SS 270.0 ps (B1 311.6); parity_detected_pct 100; mutants 30 of 30 and control 16 of 20; faults 11 of 11; own checks and views with the LEF check pass; 34 min,B2
F40,rtl,4ed8b6a61d2c,release,57.1,0.0,7.4,,0,8176.0,48344,0.552,9.5,1.1 GHz grade's release run on commit 91af043 (release 1.7) from a fresh clone in the workspace built to GDS beside the other three clones: G6 rebuilt byte for byte (52dc491dd3ad); SIGNOFF PASS (30 passed) with lock 3 of 3; mutants 29 of 30 by the own bench (mutant 8 of the bank arbiter survives at a release) and control 16 of 20; faults 9 of 9; record 17 of 17; goals 6 of 6 (671.47 nJ); own checks pass; 42 min after a 27 min build,G6
F41,rtl,13cdab93b9f5,release,59.7,0.0,4.3,,0,8015.6,46543,0.546,6.3,1.0 GHz grade's release run on commit 91af043 (release 1.7) from a fresh clone in the workspace: R14 rebuilt byte for byte (2558bf5a763e); SIGNOFF PASS (30 passed) with lock 3 of 3; mutants 29 of 30 (mutant 8 survives at a release) and control 16 of 20; faults 12 of 12; record 17 of 17; goals 6 of 6; own checks pass (ring mutants 22 caught); 45 min after a 27 min build,R14
F42,rtl,69ca100b3753,release,59.5,0.0,8.8,,0,8271.5,48038,0.572,5.1,parity derivative's release run on commit 91af043 (release 1.7) from a fresh clone in the workspace: B2 rebuilt byte for byte (c20ad9082741); SIGNOFF PASS (30 passed) with lock 3 of 3; mutants 30 of 30 and control 16 of 20; faults 13 of 13; record 19 of 19; goals 10 of 10 (775.38 nJ; parity_detected_pct 100); own checks pass; 43 min after a 27 min build,B2
F43,rtl,13cdab93b9f5,release,55.6,0.0,8.5,,0,8026.2,46700,0.687,7.2,compact derivative's release run on commit 91af043 (release 1.7) from a fresh clone in the workspace: D3 rebuilt byte for byte (dfa09fcc94d3); SIGNOFF PASS (30 passed) with lock 3 of 3; mutants 29 of 30 (mutant 8 survives at a release) and control 16 of 20; faults 13 of 13; record 18 of 18; goals 7 of 7; own checks pass; 36 min after a 30 min build,D3
Q15,rtl,6c3b13f7447d,signoff,,,,,,,,,,partial sign-off of the parity derivative (--only lock design bench coverage mutants) on the repaired RTL as its function checks now run on every landing: pass; lines 99.5% and branches 98.6%; mutants 30 of 30 by its own bench and control 16 of 20; 2 min,B2
Q16,rtl,4a6462ec38a2,signoff,,,,,,,,,,partial sign-off of the 1.0 GHz grade (--only lock design bench coverage mutants) with the reuse run: pass with lock 3 of 3; bench 16 of 16; lines 99.5% and branches 98.5%; mutants 30 of 30 (29 by the design's own bench: mutant 8) and control 16 of 20; 2 min,R14
R15,rtl,4a6462ec38a2,final,51.6,0.0,8.9,0,0,8223.8,47017,0.550,6.5,1.0 GHz grade laid out from the repaired RTL of release 1.8 by the released flow: clk 892 buffers in 8 levels with the macro clock gates at depth 4.58 (R14 868 in 7 at 3.00); ring_clk 371 buffers (R14 148); no global-route overflow; final DEF 0b480fd38f57,R14
G7,rtl,0bce0d90d33d,final,50.8,0.0,7.5,0,0,8228.1,47530,0.550,4.9,1.1 GHz grade laid out from the repaired RTL of release 1.8 by the released flow: 12 macro clock gates re-tapped on 6 branch buffers (pins -3.8 to +3.2 ps off the lead); clk 886 buffers in 8 levels (G6 1061 in 7) with the macro gates at depth 4.00 (own target at most 3.5 missed); ring_clk 159; no global-route overflow; final DEF 5dc3663542fd,G6
D4,rtl,4a6462ec38a2,final,50.2,0.0,8.9,0,0,8161.8,46612,0.688,6.4,compact derivative laid out from the repaired RTL of release 1.8 by the released flow with its scripted slew and load repair: clk 920 buffers in 8 levels; ring_clk 215; no global-route overflow; final DEF e9b46799f089,D3
B3,rtl,6c3b13f7447d,final,49.4,0.0,8.7,0,0,8422.2,48071,0.572,5.3,parity derivative laid out from the repaired RTL of release 1.8 by the released flow: clk 842 buffers in 6 levels with 113 above the gates and 35 single-load and macro gates at depth 3.33; ring_clk 144; no global-route overflow; final DEF 76f12046431f,B2
Q17,rtl,4a6462ec38a2,signoff,57.8,0.0,8.4,,,,47017,,,partial sign-off of R15 (--only slack electrical): both pass,R15
Q18,rtl,0bce0d90d33d,signoff,56.8,0.0,7.4,,,,47530,,,partial sign-off of G7 (--only slack electrical): both pass,G7
Q19,rtl,4a6462ec38a2,signoff,53.8,0.0,8.5,,,,46612,,,partial sign-off of D4 (--only slack electrical): both pass,D4
Q20,rtl,6c3b13f7447d,signoff,57.8,0.0,6.1,,,,48071,,,partial sign-off of B3 (--only slack electrical): both pass,B3
Q21,rtl,0bce0d90d33d,signoff,,,,,,,47530,,,partial sign-off of G7 (--only clocks): pass; clk port registers' mean latency at SS 289.3 ps (own target at most 300),G7
Q22,rtl,6c3b13f7447d,signoff,,,,,,,48071,,,partial sign-off of B3 (--only clocks): pass; clk port registers' mean latency at SS 292.7 ps (own target at most 280 missed; B2 270.0),B3
Q23,rtl,4a6462ec38a2,signoff,57.8,0.0,8.4,,,8098.5,47017,,,partial sign-off of R15 with --record (--only bench size placement routing power slack constrained exceptions): 8 pass; 15 figures written to runs/signoff.csv; power 46.63 mW; 17 min,R15
Q24,rtl,0bce0d90d33d,signoff,56.8,0.0,7.4,,,8102.8,47530,,,partial sign-off of G7 with --record (the same checks): 8 pass; 15 figures written; power 51.25 mW; 16 min,G7
Q25,rtl,4a6462ec38a2,signoff,53.8,0.0,8.5,,,8053.6,46612,,,partial sign-off of D4 with --record (the same checks): 8 pass; 15 figures written; power 46.77 mW; 16 min,D4
Q26,rtl,6c3b13f7447d,signoff,57.8,0.0,6.1,,,8258.8,48071,,,partial sign-off of B3 with --record (the same checks): 8 pass; 16 figures written; power 53.98 mW; 17 min,B3
F44,rtl,4a6462ec38a2,release,57.8,0.0,8.4,,0,8098.5,47017,0.550,6.5,1.0 GHz grade's release run on commit b347ee8 (release 1.8) from a fresh clone in the workspace: R15 rebuilt byte for byte (0b480fd38f57); SIGNOFF PASS (30 passed) with lock 3 of 3; mutants 29 of 30 (mutant 8 survives at a release) and control 16 of 20; faults 12 of 12; record 17 of 17; goals 6 of 6 (663.81 nJ); clk latency at SS 320.8 ps; drop VDD 1.45% VSS 1.04%; own checks pass (ring mutants pass); 27 min after a 4 min build; a first run on 85fad01 failed the faults check alone on the widened core's expected figure,R15
F45,rtl,0bce0d90d33d,release,56.8,0.0,7.4,,0,8102.8,47530,0.550,4.9,1.1 GHz grade's release run on commit b347ee8 (release 1.8) from a fresh clone in the workspace: G7 rebuilt byte for byte (5dc3663542fd); SIGNOFF PASS (30 passed) with lock 3 of 3; mutants 29 of 30 and control 16 of 20; faults 9 of 9; record 17 of 17; goals 6 of 6 (671.68 nJ at most 678); clk latency at SS 289.3 ps; drop VDD 2.35% VSS 1.71%; own checks pass; 23 min,G7
F46,rtl,4a6462ec38a2,release,53.8,0.0,8.5,,0,8053.6,46612,0.688,6.4,compact derivative's release run on commit b347ee8 (release 1.8) from a fresh clone in the workspace: D4 rebuilt byte for byte (e9b46799f089); SIGNOFF PASS (30 passed) with lock 3 of 3; mutants 29 of 30 and control 16 of 20; faults 13 of 13; record 18 of 18; goals 7 of 7 (665.89 nJ at most 670); clk latency at SS 290.4 ps; drop VDD 1.70% VSS 1.02%; own checks pass; 24 min,D4
F47,rtl,6c3b13f7447d,release,57.8,0.0,6.1,,0,8258.8,48071,0.572,5.3,parity derivative's release run on commit b347ee8 (release 1.8) from a fresh clone in the workspace: B3 rebuilt byte for byte (76f12046431f); SIGNOFF PASS (30 passed) with lock 3 of 3; mutants 30 of 30 and control 16 of 20; faults 13 of 13; record 19 of 19; goals 10 of 10 (773.91 nJ at most 781; parity_detected_pct 100); clk latency at SS 292.7 ps (own target at most 280 missed); drop VDD 2.10% VSS 1.60%; own checks pass; 21 min,B3
Q27,rtl,6c3b13f7447d,report,,,,,,,48071,,,clk arrival by tree level at the 1167 ungated registers of B3 and of B2 rebuilt byte for byte from commit 91af043 (make parity-clock-stages; SS; final parasitics): B3 305.2 ps against B2 284.6 at the registers; the wire from the clk pin to the root costs 25.8 ps against 13.6 and the first two buffers 85.9 against 75.3; B3's root buffer stands 23 um further south and 14 um further west (pin route 86 um against 49); the cause of B3's missed latency target,B3
F48,rtl,4a6462ec38a2,signoff,57.8,0.0,8.4,,0,8098.5,47017,0.550,6.5,1.0 GHz grade's whole sign-off on commit aead4e3 (the bench of 8fe2663) whose reuse run adds the compute reset step as head entries pass the sample sequencer: R15 rebuilt byte for byte (0b480fd38f57); SIGNOFF PASS (30 passed) with lock 3 of 3; gatesim 24 of 24 with reuse passing from three random starts and all ones on the synthesized and final netlists; mutants 30 of 30 (29 of 30 by the design's own bench) and control 16 of 20; faults 10 of 10; record 17 of 17; goals 6 of 6 (663.81 nJ); own checks pass with the ring and sequencer mutants; 31 min beside other runs after a 28 min build,R15
Q28,rtl,0bce0d90d33d,signoff,,,,,,,47530,,,partial sign-off of G7 rebuilt byte for byte (5dc3663542fd) on commit cdc8b51 (--only gatesim): 22 of 22 pass; the 1.1 GHz grade's bench held eleven runs without reuse so the reset step did not run; its design file takes reuse from commit 6222e02,G7
Q29,rtl,4a6462ec38a2,signoff,,,,,,,46612,,,partial sign-off of D4 rebuilt byte for byte (e9b46799f089) on commit cdc8b51 (--only gatesim): 24 of 24 pass with reuse and its reset step from three random starts and all ones on both netlists; 4 min,D4
F49,rtl,0bce0d90d33d,signoff,56.8,0.0,7.4,,0,8102.8,47530,0.550,4.9,1.1 GHz grade's whole sign-off on commit 6222e02 whose bench now takes reuse with its compute reset step: G7 rebuilt byte for byte (5dc3663542fd); SIGNOFF PASS (30 passed) with lock 3 of 3; gatesim 24 of 24 with reuse passing from three random starts and all ones on both netlists; mutants 30 of 30 (29 of 30 by the design's own bench) and control 16 of 20; faults 7 of 7; record 17 of 17; goals 6 of 6 (671.68 nJ); clk port registers' mean latency at SS 289.3 ps; own checks pass; 30 min beside other runs,G7
