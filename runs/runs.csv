run,commit,netlist_cells,stage,wns_ps,tns_ns,hold_ps,overflow,drc,cell_area_um2,record
place_1,b691197-dirty,98940,placed,-425.5,-1013.1,-9.6,n/a,n/a,16295,place_1_first_netlist.rst
place_2a,b300d21-dirty,97433,placed,-433.7,-983.4,-10.1,n/a,n/a,15993,place_2_column_gaps.rst
place_2b,b300d21-dirty,97433,placed,-414.8,-783.8,-9.0,n/a,n/a,15995,place_2_column_gaps.rst
place_3,3c8a21f-dirty,97433,placed,-283.0,-391.7,-8.9,n/a,n/a,15786,place_3_setup_repair.rst
place_4,3c8a21f-dirty,96221,placed,-264.8,-377.8,-11.0,43,n/a,15695,place_3_setup_repair.rst
place_5,acf5e13-dirty,96235,placed,-416.6,-2350.5,-11.0,n/a,n/a,15653,
place_6,033ec80-dirty,83099,placed,-377.3,-2166.6,-11.0,n/a,n/a,13766,
place_7,dbaf328-dirty,83099,placed,-347.7,-1371.0,-10.7,n/a,n/a,13605,cts_1_layout_constraints.rst
cts_1,dbaf328-dirty,83099,clock tree,-374.2,-1497.6,1.1,n/a,n/a,14022,cts_1_layout_constraints.rst
grt_1,dbaf328-dirty,83099,global route,-391.8,-1588.7,2.3,31,n/a,n/a,grt_1_layer_adjustment.rst
grt_2,dbaf328-dirty,83099,global route,-390.9,-1664.8,3.0,10,n/a,n/a,grt_1_layer_adjustment.rst
grt_3,dbaf328-dirty,83099,global route,-379.7,-1507.8,2.4,0,n/a,14165,grt_1_layer_adjustment.rst
route_1,dbaf328-dirty,83099,routed (sign-off; shift FF not timed),-334.1,-1210.1,-0.7,0,0,14165,route_1_first_routed.rst
route_2,dbaf328-dirty,83099,routed (flow timing; no sign-off yet),-343.8,-1275.5,6.9,0,0,14173,route_2_hold_margin.rst
place_8,1a2ca69,85922,placed,26.3,0.0,-11.0,n/a,n/a,n/a,place_8_dispatch_restructure.rst
route_3,1643b04 (flow at be40ea5),87456,routed (flow timing at global route; no sign-off yet),2.0,0.0,10.4,0,0,n/a,route_3_restructured_netlist.rst
place_9,92d3b22,87456,placed (CI flow on a clean clone),58.6,0.0,-10.8,n/a,n/a,n/a,route_3_restructured_netlist.rst
route_4,419b652,87456,routed (whole sign-off: slack met; IR and port buffers failed),26.6,0.0,9.3,0,0,n/a,route_4_first_signoff.rst
route_5,2d5578e,87939,routed (sign-off timing and IR only),41.5,0.0,14.1,0,0,n/a,route_5_port_buffers_and_mesh.rst
route_6,e9e0f2f,87939,routed (flow timing at global route; sign-off IR only),1.6,0.0,10.2,0,0,n/a,route_6_mesh_pitch.rst
route_7,71ab522,87939,routed (flow timing at global route; sign-off power and IR only),19.3,0.0,17.1,1,0,n/a,route_7_bump_array.rst
route_8,00af664 (built at 6e68789),87939,routed (whole sign-off: 23 passed; clocks sdc constrained exceptions stopped by the command's time-out),49.8,0.0,10.8,1,0,n/a,route_8_signoff.rst
eco_1a,289bd1a,87939,post-route repair on route_8's routed database (flow timing on its own extraction; nothing to fix),32.6,0.0,13.2,n/a,0,n/a,eco_1_post_route_repair.rst
eco_1b,289bd1a,87939,post-route repair on route_8's routed database with margins tightened to setup 40 and hold 16 ps (flow timing after the repair),40.3,0.0,16.1,n/a,0,n/a,eco_1_post_route_repair.rst
cts_2a,c2cef7a (-max_slew 30 on the command line),87939,global route,17.5,0.0,11.4,1,n/a,n/a,route_9_macro_clock_buffers.rst
cts_2b,c2cef7a (-max_slew 25 on the command line),87939,global route,2.4,0.0,13.6,3,n/a,n/a,route_9_macro_clock_buffers.rst
route_9,9e2404d,87939,routed (flow timing at global route; sign-off parasitics run stopped after its func sessions),20.5,0.0,16.1,2,0,15082,route_9_macro_clock_buffers.rst
route_10,3b63450 (built at 163649e),88102,routed (whole sign-off killed for lack of memory at 24 min; slack from its timing sessions' reports),23.5,0.0,12.9,0,0,15196,route_10_fill_fix.rst
route_11,c86fe7d (built in a work tree with its flow and RTL),89167,routed (flow and own checks only; post-route repair resized 2 cells for hold),17.3,0.0,13.8,0,0,15154,route_11_fixed_rtl.rst
signoff_11,7174d53 (layout of route_11),89158,whole sign-off to its verdict (SIGNOFF FAIL: electrical port_buffers on core_clk; four audit-fed checks open),40.4,0.0,13.0,0,0,15154,route_11_signoff.rst
route_12,73efc86 (built from an empty build folder in a work tree),91595,routed (flow and own checks; sign-off --only parasitics slack corners electrical: slack 35.6 ps and 12.8 ps; starting utilization 53.6% at the frozen outline),35.6,0.0,12.8,0,0,15570,route_12_f4_f5.rst
signoff_12,fd25028 (clean clone; rebuilt route_12 byte for byte),91586,whole sign-off to its verdict (SIGNOFF OPEN: 24 passed; four audit-fed checks open),35.6,0.0,12.8,0,0,15570,route_12_signoff.rst
synth_2_1,fd25028 with synthesis's area goal and late derate 1.05 (scratch copy),92083,placed (starting utilization 53.6%),34.2,0.0,n/a,n/a,n/a,14724,synth_2_utilization_attempts.rst
synth_2_2a,fd25028 without synthesis's same-polarity rule (scratch copy; the netlist of fd25028),91595,placed (starting utilization 53.6%),27.0,0.0,n/a,n/a,n/a,14649,synth_2_utilization_attempts.rst
synth_2_2b,fd25028 with synthesis's free register policy and all registers kept (scratch copy),92312,placed (starting utilization 53.7%; equiv passes),57.0,0.0,n/a,n/a,n/a,14695,synth_2_utilization_attempts.rst
synth_2_3,fd25028 with the xp cells allowed in synthesis (scratch copy),87443,placed (starting utilization 51.9% on a die shrunk to 261.36 x 131.76 um; 48.6% at the frozen outline),33.3,0.0,n/a,n/a,n/a,13472,synth_2_utilization_attempts.rst
synth_2_3r,fd25028 with the xp cells allowed in synthesis (scratch copy),87443,routed (flow timing after the post-route repair; equiv passes),-18.5,-1.1,12.1,3,0,n/a,synth_2_utilization_attempts.rst
synth_2_4,0ddc1d3 with OAI22xp33 and OAI22xp5 freed in synthesis and layout (work tree),91521,placed (starting utilization 52.2% on a die shrunk to 267.84 x 135.00 um; 51.4% at the frozen outline),53.9,0.0,n/a,n/a,n/a,14094,synth_2_utilization_attempts.rst
synth_2_4r,0ddc1d3 with OAI22xp33 and OAI22xp5 freed in synthesis and layout (work tree),91521,routed on the smaller die (flow timing after the post-route repair; equiv passes),4.5,0.0,13.9,2,0,n/a,synth_2_utilization_attempts.rst
route_13,5aa1aff (built from an empty build folder in a work tree),91521,routed (flow and own checks; starting utilization 51.4% at the frozen outline; global route ends with 1 track over on 1 edge with free tracks),10.9,0.0,11.1,1,0,14956,synth_2_utilization_attempts.rst
signoff_13,9f7cfb6 (clean clone; layout of route_13),91512,whole sign-off to its verdict (SIGNOFF OPEN: 24 passed; four audit-fed checks open),36.2,0.0,11.3,1,0,14956,route_13_signoff.rst
release_1_0,f32165e (clean clone; release commit; layout of route_13),91512,release run to its verdict (SIGNOFF FAIL: 25 passed; the four audit-fed checks failed on the time-out; record 17 of 17),36.2,0.0,11.3,1,0,14956,release_1_0.rst
route_14t1,007a0d1 (work tree; trial of the read-ahead with F6 to F9 in part),93765,routed (flow; starting utilization 51.95%; nothing to repair),12.4,0.0,12.3,1,n/a,n/a,route_14_rtl_mends.rst
route_14t2,bfaa27b (work tree; trial with F6 and F7 as merged),93731,routed (flow; starting utilization 51.9%; the post-route repair resized 9 cells),0.2,0.0,12.9,n/a,0,n/a,route_14_rtl_mends.rst
route_14,12d3428 (built from an empty build folder in a work tree),95200,routed (flow; starting utilization 52.1%; nothing to repair; equiv and views-read pass),14.0,0.0,11.1,1,0,15261,route_14_rtl_mends.rst
signoff_14,12d3428 (clean clone; layout of route_14),95191,whole sign-off to its verdict (SIGNOFF OPEN: 24 passed; four audit-fed checks open),34.1,0.0,12.2,1,0,15261,route_14_signoff.rst
route_15t1,600c183 (main work tree; the resend tick in a field of its own),100697,synthesized (about 54% starting utilization by synthesis' area; estimate missed the clock by 127 ps; layout stopped),n/a,n/a,n/a,n/a,n/a,n/a,route_15_rtl_mends.rst
route_15,6cd7685 (main work tree; build folder of route_14 rerun by stage),95524,routed (flow; starting utilization 52.6%; the post-route repair resized 27 cells; equiv and views-read pass),0.1,0.0,12.4,1,0,15720,route_15_rtl_mends.rst
signoff_15,2a15a70 (clean clone; layout of route_15),95515,whole sign-off to its verdict (SIGNOFF OPEN: 24 passed; four audit-fed checks open),24.3,0.0,13.8,1,0,15720,route_15_signoff.rst
route_16,48cc193 (main work tree; build folder of route_15's flow rerun by stage),103646,routed (flow; starting utilization 55.1%, listed in pending; the post-route repair resized 63 cells; equiv and views-read pass),0.2,0.0,14.5,0,0,16630,route_16_plain_train.rst
signoff_16,312162d (clean clone; layout of route_16),103637,whole sign-off to its verdict (SIGNOFF OPEN: 24 passed; four audit-fed checks open),20.7,0.0,13.2,0,0,16630,route_16_signoff.rst
route_17,30b9b05 (main work tree at 0d7a061; flow of route_16),108722,routed (flow; setup missed at SS after the post-route repair; starting utilization 57.3% listed in pending; no sign-off run),-38.4,-4.6,12.7,0,0,17508,route_17_follower_hold.rst
route_18,2b4b60b (main work tree; RTL of 30b9b05),108722,routed (flow; clock groups parted at their selects; four rounds of post-route repair; rx_clk port buffer; starting utilization 57.3% listed in pending),1.0,0.0,11.1,0,0,17582,route_18_clock_selects.rst
trial_second_train,patch on the RTL of 30b9b05 (in the RTL since fdabf8b; flow of 3cedd8c),117700,routed (flow; a second plain train; setup missed at SS after four rounds of post-route repair; starting utilization 59.7%),-23.7,-4.7,11.6,0,0,n/a,trial_second_train.rst
signoff_18,869f351 (clean clone; layout of route_18),108713,whole sign-off to its verdict (SIGNOFF OPEN: 24 passed; four audit-fed checks open),17.0,0.0,10.9,0,0,17582,route_18_signoff.rst
route_19,a7dc7e9 (RTL of fdabf8b; flow of f21ac06),117700,routed (flow; a second plain train; setup repaired in the functional view; starting utilization 59.7% listed in pending),0.3,0.0,11.6,0,0,18498,route_19_second_train.rst
signoff_19,a7dc7e9 (clean clone; layout of route_19),117691,whole sign-off to its verdict (SIGNOFF OPEN: 24 passed; four audit-fed checks open),15.4,0.0,11.5,0,0,18498,route_19_signoff.rst
