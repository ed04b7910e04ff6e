run,design,netlist,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,utilization,slvt_pct,note
S1,stand-in,standin,place,-3080.1,-3080.1,-11.8,,,7619.0,44543,0.522,14.3,clk group +72.2; ring_rst_n to ring_out_valid path; repair ran without the barred cells
R1,rtl,first,place,-3077.9,-3077.9,-8.7,,,7409.5,39891,0.523,12.7,clk group +142.4; same reset path; logic_reset made a scan flop
R3,rtl,,place,64.9,0.0,-10.6,,,7383.4,40053,0.527,6.1,reset bound to register data pins; synchronizer wrappers kept plain
R4,rtl,,place,49.4,0.0,-10.4,,,7379.1,39611,0.522,2.8,early sign-off E4 PARTIAL with all checks passing
R5,rtl,,place,62.7,0.0,-10.6,26,,7395.4,39961,0.523,5.1,global route 26 edges short at the west edge
R6,rtl,18de60cbeeaf,place,63.6,0.0,-10.6,7,,7379.8,39761,0.522,4.6,act_w_data pins below the context macros
R7,rtl,8aa27e1ecba1,place,63.7,0.0,-10.7,15,,7394.0,39947,0.523,4.0,last run; worst path step_count to lane product
