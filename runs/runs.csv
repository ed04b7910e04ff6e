run,design,netlist,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,utilization,slvt_pct,note
S1,stand-in,standin,place,-3080.1,-3080.1,-11.8,,,7619.0,44543,0.522,14.3,clk group +72.2; ring_rst_n to ring_out_valid path; repair ran without the barred cells
R1,rtl,first,place,-3077.9,-3077.9,-8.7,,,7409.5,39891,0.523,12.7,clk group +142.4; same reset path; logic_reset made a scan flop
R3,rtl,,place,64.9,0.0,-10.6,,,7383.4,40053,0.527,6.1,reset bound to register data pins; synchronizer wrappers kept plain
R4,rtl,,place,49.4,0.0,-10.4,,,7379.1,39611,0.522,2.8,early sign-off E4 PARTIAL with all checks passing
R5,rtl,,place,62.7,0.0,-10.6,26,,7395.4,39961,0.523,5.1,global route 26 edges short at the west edge
R6,rtl,18de60cbeeaf,place,63.6,0.0,-10.6,7,,7379.8,39761,0.522,4.6,act_w_data pins below the context macros
R7,rtl,8aa27e1ecba1,place,63.7,0.0,-10.7,15,,7394.0,39947,0.523,4.0,last run; worst path step_count to lane product
C1,rtl,bc28b21a1edc,cts,19.0,0.0,-7.1,,,8547.9,51200,0.562,4.4,LANES 3; hold margin 20 ps stopped at the buffer limit (9251); SRAMs on nearest ungated leaf nets
C2,rtl,bc28b21a1edc,cts,51.7,0.0,5.7,,,8433.4,50429,0.558,4.9,hold margin 5 ps (8601 hold buffers); SRAMs on copies of the nearest ungated leaf buffer
G1,rtl,bc28b21a1edc,grt,,,,5,,,,,,platform reserve 0.25 on M2-M7; edges at the column-gap mouth and under bank n3
G2,rtl,bc28b21a1edc,grt,,,,3,,,,,,pass-through held to M6-M7; no change in M4 use; dropped
G3,rtl,bc28b21a1edc,grt,,,,3,,,,,,soft blockages at the channel mouths; first routes 29074 tracks over; dropped
G4,rtl,bc28b21a1edc,grt,,,,1,,,,,,0.25 on M2-M3 and 0.15 on M4-M7; one M2 edge one track over the reserve with free tracks
R1,rtl,bc28b21a1edc,route,75.3,0.0,-29.5,1,15,,51577,,,M8/M9 straps 0.4 um apart (need 1.0); hold is the stale first reading after extraction
R2,rtl,bc28b21a1edc,final,40.9,0.0,7.4,1,0,8571.1,52007,0.563,3.6,repair on extracted routes; sign-off slack +52.8 setup +7.0 hold
F1,rtl,bc28b21a1edc,signoff,52.8,0.0,7.0,1,0,8445.8,52007,0.563,,whole sign-off of R2: FAIL on ir (VDD 4.29% VSS 4.37%) and record; all else passed
R3,rtl,bc28b21a1edc,final,36.6,0.0,7.3,2,0,8666.4,53258,0.566,4.3,grid V6 (M5 0.216 um; M7 5.4 M8 10.8 M9 12.5 um pitch); flow drop 7.9 mV fed over all M9
F2,rtl,bc28b21a1edc,signoff,45.2,0.0,7.1,2,0,8541.1,53258,0.566,4.3,whole sign-off of R3: SIGNOFF PASS; IR drop VDD 1.99% VSS 2.49%; runs/signoff.csv recorded
