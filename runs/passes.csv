level,pass,stage reached,setup WNS (ps),setup TNS (ps),hold WNS (ps),overflow,DRC,area (um2),area basis,utilization,commit,record,note
slice,size,"synthesis, Yosys generic, SPLINE_EVALS 4",not timed,not timed,not timed,not routed,not routed,not recorded,,,not recorded,slice_size.rst,"64,430 cells, 5,735 flops"
slice,size,"synthesis, Yosys generic, SPLINE_EVALS 1",not timed,not timed,not timed,not routed,not routed,not recorded,,,not recorded,slice_size.rst,"56,011 cells"
slice,size,"synthesis, ORFS ASAP7, SPLINE_EVALS 4",not timed,not timed,not timed,not routed,not routed,10499,"synthesis, with both SRAMs",,not recorded,slice_size.rst,"81,073 cells"
slice,size,"synthesis, ORFS ASAP7, SPLINE_EVALS 1",not timed,not timed,not timed,not routed,not routed,8234,"synthesis, cells only",,not recorded,slice_size.rst,"66,654 cells; SPLINE_EVALS set to 1"
slice,placement 1,detailed placement (ideal clocks),-26.0,-142,-13.5,not routed,not routed,8234 + 550 SRAM,synthesis,,not recorded,first_placement.rst,lane 3's C3 behind the bypass select; fixed in RTL at dafede9
top,placement 1,detailed placement (ideal clocks),-118.6,-5333,-46.8,not routed,not routed,5561,synthesis,,not recorded,first_placement.rst,east port registers left free in placement
top,placement 2,detailed placement (ideal clocks),-51.0,-148,-45.7,not routed,not routed,5561,synthesis,,eeecb33,first_placement.rst,port registers in the side margins; worst path a scan path into slice 0
top,placement 3,detailed placement (ideal clocks),-4.5,not recorded,not recorded,not routed,not routed,not recorded,,,21d23d5,first_placement.rst,chains ordered in stripes; figure from the commit message
slice,1,detailed placement (ideal clocks),0.0,0.0,-13.9,not routed,not routed,not recorded,,,not recorded,pass01_slice.rst,after the bypass select moved (dafede9)
slice,1,clock tree,0.0,0.0,-55.5,not routed,not routed,9655,cells and register files,49%,not recorded,pass01_slice.rst,clock nets buffered before the tree found first (60 small nets); fixed in flow/repair.tcl
slice,1,global route,-5.5,-5.9,-51.0,0,not routed,9666,cells and register files,49%,not recorded,pass01_slice.rst,
slice,1,"detailed route, first attempt: stopped in fill",not recorded,not recorded,not recorded,not recorded,0,not recorded,,,not recorded,pass01_slice.rst,DPL-0050 No fillers for SLVTN; routed database lost
slice,1,detailed route (extracted),-6.5,not recorded,-79.6,not recorded,0,not recorded,,,not recorded,pass01_slice.rst,"24 minutes, 292 mm, 628,529 vias"
slice,1,ECO attempt: repair_timing on the routed database,stopped,stopped,stopped,not recorded,not recorded,not recorded,,,not recorded,pass01_slice.rst,crash in buffer removal; RSZ-0074 without it
slice,1,ECO attempt: insert_buffer on routed nets,stopped,stopped,stopped,not recorded,not recorded,not recorded,,,not recorded,pass01_slice.rst,crash
slice,1,ECO attempt: 35 touched nets routed again,not recorded,not recorded,not recorded,not recorded,1444271,not recorded,,,not recorded,pass01_slice.rst,broken connectivity
slice,1,ECO and route again (extracted),-6.3,-8.4,+2.4,0,0,9668,cells and register files,49%,not recorded,pass01_slice.rst,33 minutes
slice,1,sign-off,-6.329,not recorded,+2.391,,routing and drc pass,9037.65,own standard cells (sign-off),,81b5dc5,pass01_slice.rst,"SIGNOFF OPEN, 22 pass; open slack, clocks, electrical, ir (0.56%), rtl"
top,1,"global route, first (3 iterations)",not recorded,not recorded,not recorded,36775,not routed,not recorded,,,not recorded,pass01_top.rst,M7 closed over the slices
top,1,"global route, M8 named under a die-wide obstruction",not recorded,not recorded,not recorded,24992,not routed,not recorded,,,not recorded,pass01_top.rst,"M3 overflow 10,185 to 142"
top,1,"detailed placement, hard column-channel blockages: stopped",not recorded,not recorded,not recorded,not routed,not routed,not recorded,,,not recorded,pass01_top.rst,DPL-0036 on 68 repair buffers; blockages made soft
top,1,clock tree,-119.7,-20213,-114.5,not routed,not routed,171039,with the slices,77%,not recorded,pass01_top.rst,ungated registers about 260 ps after the gated ones
slice,1,"clock tree, one buffer per register file and gate chains",0.0,0.0,-32.0,not routed,not routed,not recorded,,,65890e4,pass01_clock_balance.rst,run through the clock tree only
top,1,"clock tree, gate chains",-96.3,-27696,-88.5,not routed,not routed,not recorded,,,65890e4,pass01_clock_balance.rst,run through the clock tree only
top,2,clock tree trial: first tree balanced in three rounds,-250.9,not recorded,-106.8,not routed,not routed,not recorded,,,not recorded,pass02_top_clock_tree.rst,before repair; first pass's placement
top,2,clock tree trial: buffers every 100 um,-604.6,not recorded,-993.1,not routed,not routed,not recorded,,,not recorded,pass02_top_clock_tree.rst,before repair; clk_fab lock-up latches on a far leaf
top,2,"clock tree trial: every 100 um, latches left to the builder",-122.7,not recorded,-109.6,not routed,not routed,not recorded,,,not recorded,pass02_top_clock_tree.rst,before repair
top,2,"clock tree trial: every 80 um, obstruction-aware",-116.8,not recorded,-129.1,not routed,not routed,not recorded,,,not recorded,pass02_top_clock_tree.rst,before repair; options taken into the flow
top,2,global route trial on the first pass's tree,not recorded,not recorded,not recorded,14636,not routed,not recorded,,,not recorded,pass02_top_channels.rst,"23 minutes; 20 um spine, 10 um margins"
top,2,"global route trial, 30 um spine and 19.92 um margins",not recorded,not recorded,not recorded,0,not routed,not recorded,,,not recorded,pass02_top_channels.rst,"16 iterations, 7 minutes"
slice,2,"global route, first run: stopped",stopped,stopped,stopped,not recorded,not routed,not recorded,,,5edb682,pass02_slice.rst,Signal 11 in addDirtyNet; delay cells now made inside the incremental session
slice,2,clock tree,0.0,0.0,-43.5,not routed,not routed,9666,cells and register files,49%,5edb682,pass02_slice.rst,48 hold buffers
slice,2,global route,0.0,0.0,+8.3,0,not routed,not recorded,,,5edb682,pass02_slice.rst,16 delay cells
slice,2,detailed route (extracted),0.0,not recorded,-1.8,not recorded,0,not recorded,,,5edb682,pass02_slice.rst,
slice,2,ECO and route again (extracted),-9.9,-17.3,+0.2,0,0,9688,cells and register files,49%,5edb682,pass02_slice.rst,
slice,2,sign-off,-9.863,not recorded,+0.199,,routing and drc pass,9057.75,own standard cells (sign-off),,5edb682,pass02_slice.rst,"SIGNOFF OPEN, 22 pass; recorded at 407b811"
top,2,clock tree,-29.3,-166.6,+9.8,not routed,not routed,170857,with the slices,73%,5edb682,pass02_top_clock_tree.rst,795 to 857 ps after 203 balance buffers
top,2,global route,-628.2,-4865,+6.0,0,not routed,not recorded,,,5edb682,pass02_top_signoff.rst,nets on long detours after the last incremental route
top,2,"detailed route, finish (extracted)",-389.1,-3571,-28.1,not recorded,2,171081,with the slices,73%,5edb682,pass02_top_signoff.rst,68.6 minutes; two M6 shorts at slice edges
top,2,sign-off,-389.082,not recorded,-376.737,,routing open (2 shorts); drc passes,8362.58,own standard cells (sign-off),,5edb682,pass02_top_signoff.rst,"hold figure in shift; IR 21.1% VDD, 32.8% VSS on rerun; recorded at b213939"
top,3,"global route (scratch, second top's tree database): stopped",stopped,stopped,stopped,not recorded,not routed,not recorded,,,02e814a,pass03_slice.rst,STA-0100: no slew limit on pins; d860948 uses a 25% margin
slice,3,"clock tree (scratch, latch feed on the second slice)",not recorded,not recorded,+0.4,not routed,not routed,not recorded,,,02e814a,pass03_slice.rst,hold -43.5 before the feed
top,3,"global route (scratch, last repair round, second top's tree)",-93.2,-1072,+2.2,not recorded,not routed,not recorded,,,not recorded,pass03_top.rst,"against -628.2, -4,865 and +6.0"
top,3,grid: stopped,stopped,stopped,stopped,not routed,not routed,not recorded,,,02e814a,pass03_top.rst,PSM-0069 at u_datapath_gate; fixed by e440816
top,3,global route: stopped,stopped,stopped,stopped,not recorded,not routed,not recorded,,,e440816,pass03_top.rst,invalid command name NULL; f3c8c49
slice,3,clock tree,0.0,0.0,-0.8,not routed,not routed,9636,cells and register files,53%,02e814a,pass03_slice.rst,latch feed of 10 buffers
slice,3,global route,0.0,0.0,-0.5,0,not routed,9667,cells and register files,53%,d860948,pass03_slice.rst,
slice,3,detailed route (extracted),0.0,not recorded,-32.7,not recorded,0,not recorded,,,d860948,pass03_slice.rst,
slice,3,ECO and route again (extracted),0.0,0.0,-1.9,0,0,9668,cells and register files,53%,d860948,pass03_slice.rst,284.6 mm
slice,3,sign-off,0,not recorded,-1.904,,routing and drc pass,9044.91,own standard cells (sign-off),,e93a92b,pass03_slice.rst,"SIGNOFF OPEN, 21 pass; open slack, clocks, electrical, ir (0.578%), rtl; recorded at de0c283"
top,3,clock tree,-15.2,-26.5,+10.0,not routed,not routed,159641,with the slices,72%,e440816,pass03_top.rst,
top,3,global route,-95.3,-5161,-83.3,0,not routed,159946,with the slices,72%,f3c8c49,pass03_top.rst,
top,3,"detailed route, finish (extracted)",-96.7,-1508,-50.4,not recorded,6,159946,with the slices,72%,f3c8c49,pass03_top.rst,90 minutes; six M6 shorts at slice edges
top,3,"sign-off, not ended",-96.7,-1540,-50.4,,routing open (6 shorts); drc not ended,not recorded,,,e93a92b,pass03_top.rst,hold at FF; IR 1.96% VDD; not written to signoff.csv
both,3,flat timing (own check),-106.3,not recorded,-58.8,,,not recorded,,,e93a92b,pass03_top.rst,hold at FF; shift hold -341.7 at SS
slice,4,"ECO round 1, first build (extracted)",-7.1,not recorded,not recorded,not recorded,0,not recorded,,,e0d4612,pass04_slice.rst,first reroute took setup from 0.0
slice,4,"sign-off, first build",not recorded,not recorded,not recorded,,"routing 14,968 M2 min-area; drc 13,760 V1 enclosure",not recorded,,,e0d4612,pass04_slice.rst,"slack, clocks, electrical, rtl pass; lvs fails on 8 joined paths; ir 0.717% VDD"
slice,4,"ECO (scratch, third slice): stopped",stopped,stopped,stopped,not recorded,not recorded,not recorded,,,not recorded,pass04_slice.rst,memory killer at 20.5 GB beside a detailed route
slice,4,clock tree,0.0,not recorded,-0.4,not routed,not routed,not recorded,,,dc1b940,pass04_slice.rst,rebuilt slice; latch feed of 10 buffers
slice,4,global route,0.0,not recorded,+2.7,0,not routed,not recorded,,,dc1b940,pass04_slice.rst,
slice,4,detailed route (extracted),0.0,not recorded,-31.4,not recorded,0,not recorded,,,dc1b940,pass04_slice.rst,
slice,4,ECO round 1 (extracted),0.0,not recorded,+5.4,not recorded,not recorded,not recorded,,,dc1b940,pass04_slice.rst,10 delay cells
slice,4,"ECO round 2, final (extracted)",0.0,not recorded,+4.8,not recorded,not recorded,not recorded,,,dc1b940,pass04_slice.rst,8 delay cells
slice,4,sign-off,0,not recorded,+4.84,,routing and drc pass,9042.37,own standard cells (sign-off),52.8% (own check),0091cfb,pass04_slice.rst,"SIGNOFF PASS, 27 checks; IR 0.256% VDD; recorded at b97970e"
top,4,clock tree,-13.3,-47.1,+10.0,not routed,not routed,159664,with the slices,72%,e0d4612,pass04_top.rst,pass started at e0d4612
top,4,global route,-362.6,-271000,-214.4,0,not routed,not recorded,,,e0d4612,pass04_top.rst,16.1 of 38.6 mm of clock guides on M2 and M3
top,4,"global route (scratch, resistance-aware, before repair)",-46.5,not recorded,-0.8,0,not routed,not recorded,,,not recorded,pass04_top.rst,taken into the flow by 544df69
top,4,"detailed route, finish (extracted)",-412.3,-400000,-243.4,not recorded,0,not recorded,,,e0d4612,pass04_top.rst,"67 minutes, 1,374 mm"
top,4,"sign-off, not ended",-412.3,not recorded,-215.0,,routing passes; drc not ended,not recorded,,,4afe843,pass04_top.rst,hold at FF; one register left unclocked; power and ir stopped
top,4,"clock tree (scratch, clock-pin guard)",not recorded,not recorded,not recorded,not routed,not routed,not recorded,,,6d7c1ee,pass04_top.rst,the unclocked pin joined to clknet_leaf_72_clk_sym_regs
both,4,flat timing (own check),-415.9,not recorded,-240.9,,,not recorded,,,4afe843,pass04_top.rst,hold at FF; shift hold -322.4 at SS
top,5,clock tree (estimate),-9.2,not recorded,+9.8,not routed,not routed,not recorded,,,fa363f7,pass05_top.rst,
top,5,first global route,not recorded,not recorded,not recorded,0,not routed,not recorded,,,fa363f7,pass05_top.rst,"46 of 2,053 port registers beyond the window"
top,5,resistance-aware route,not recorded,not recorded,not recorded,0,not routed,not recorded,,,fa363f7,pass05_top.rst,"1 of 2,053 beyond the window"
top,5,"global route, electrical repair",-1629.6,not recorded,-94.3,not recorded,not routed,not recorded,,,fa363f7,pass05_top.rst,
top,5,"global route, timing repair",-821.8,not recorded,-9.7,not recorded,not routed,not recorded,,,fa363f7,pass05_top.rst,
top,5,"global route, incremental route: stopped",stopped,stopped,stopped,15 gcells,not routed,not recorded,,,fa363f7,pass05_top.rst,"GRT-0232 Routing congestion too high, at slice 1's east edge"
top,5,"global route (scratch, resistance-aware only)",-38.0,not recorded,-7.7,0,not routed,not recorded,,,fa363f7,pass05_top.rst,29 minutes
top,5,"global route (scratch), electrical repair",-404.1,not recorded,not read,not recorded,not routed,not recorded,,,fa363f7,pass05_top.rst,
top,5,"global route (scratch), timing repair",-362.9,not recorded,+7.7,not recorded,not routed,not recorded,,,fa363f7,pass05_top.rst,-244.9 in repair
top,5,"clock tree (scratch, column-channel cells moved)",-72.8,not recorded,not recorded,not routed,not routed,not recorded,,,not recorded,pass05_top.rst,"3,333 cells moved; route stopped after 53 minutes"
top,5,"clock tree (second clone, RTL-encoded state machine)",-23.8,not recorded,+9.8,not routed,not routed,not recorded,,,4eccd7e,pass05_top.rst,"6,468 flops"
top,6,"detailed placement, hard column-channel blockages: stopped",stopped,stopped,stopped,not routed,not routed,not recorded,,,f83a110,pass06_top.rst,DPL-0036 on 90 instances; blockages made soft
top,6,clock tree (estimate),-82.8,-1537.6,+9.5,not routed,not routed,not recorded,,,f83a110,pass06_top.rst,
top,6,"global route, electrical repair",-1017.1,not recorded,not read,0,not routed,not recorded,,,f83a110,pass06_top.rst,"1,551 buffers"
top,6,"global route, timing repair",-950.0,not recorded,+8,not recorded,not routed,not recorded,,,f83a110,pass06_top.rst,hold at the margin
top,6,"global route, last repair",-161.4,not recorded,+8.2,not recorded,not routed,not recorded,,,f83a110,pass06_top.rst,
top,6,global route,-418.0,-3931.6,+7.4,0,not routed,160162,with the slices,72%,f83a110,pass06_top.rst,lanes on the router's detours; 122 minutes
top,6,"global route (scratch, resistance-aware and electrical repair)",-521.4,not recorded,not read,not recorded,not routed,not recorded,,,f83a110,pass06_top.rst,setup -65.7 and hold -75.0 before the repair
top,6,"detailed route, finish (extracted)",-191.1,-2220.6,-47.2,not recorded,6,not recorded,,,f83a110,pass06_top.rst,six shorts on gen_slice[7].right_in[2]; 77.4 minutes
top,6,sign-off,-191.057,-2112,-21.263,,routing 6 shorts; drc passes,8593.73,own standard cells (sign-off),,f83a110,pass06_top.rst,SIGNOFF FAIL; hold at SS; recorded at ea9fe59
both,6,flat timing (own check),-210.3,not recorded,-16.8,,,not recorded,,,f83a110,pass06_top.rst,hold at SS; -3.7 at FF
top,7,"ECO round 1, changed nets routed alone: stopped",stopped,stopped,stopped,not recorded,556606 at 20%,not recorded,,,2bc4fc3,pass07_top_eco.rst,whole top routed again in each round since
top,7,ECO round 1 (extracted),-104.2,-1279.7,-10.7,not recorded,0,not recorded,,,2bc4fc3,pass07_top_eco.rst,49.3 minutes of routing
top,7,"ECO round 2, two attempts under make: stopped",stopped,stopped,stopped,not recorded,not recorded,not recorded,,,not recorded,pass07_top_eco.rst,one register at a time; then an assertion in the timing graph
top,7,"ECO round 2, finish (extracted)",-106.6,-1382.9,-4.0,not recorded,0,160181,with the slices,72%,2646fbc,pass07_top_eco.rst,
top,7,sign-off,-106.649,-1383,-4.005,,routing 0; drc passes,8613.11,own standard cells (sign-off),,2646fbc,pass07_top_eco.rst,SIGNOFF FAIL on clocks; hold at FF; recorded at 950465d
both,7,flat timing (own check),-106.6,not recorded,-4.0,,,not recorded,,,2646fbc,pass07_top_eco.rst,hold at FF
top,8,"ECO round 3, first start: stopped",stopped,stopped,stopped,not recorded,not recorded,not recorded,,,not recorded,pass08_top_eco.rst,stopped in detailed routing; it had moved port registers
top,8,ECO round 3 (extracted),-17.4,-42.4,+1.5,not recorded,0,160200,with the slices,72%,0b65c66,pass08_top_eco.rst,60.5 minutes of routing
top,8,"sign-off, slack, clocks and electrical only (round 3)",-17.4,-42.4,+1.5,,,not recorded,,,0b65c66,pass08_top_eco.rst,hold at FF; clocks pass
top,8,"ECO round 4, finish (extracted)",-0.2,-0.2,+4.5,not recorded,0,160201,with the slices,72%,0b65c66,pass08_top_eco.rst,53.1 minutes of routing
top,8,"threshold swap (scratch, gate_delay_0)",-2.1,not recorded,not recorded,not recorded,0,not recorded,,,0b65c66,pass08_top_eco.rst,"gating check +3.5, slice 3's in_data[102] -2.1; not taken"
top,8,sign-off,-0.219,-0.219,+4.544,,routing 0; drc passes,8633.28,own standard cells (sign-off),,0b65c66,pass08_top_eco.rst,"SIGNOFF OPEN, 29 pass; hold at FF; recorded at af5710d"
both,8,flat timing (own check),-33.9,not recorded,+0.9,,,not recorded,,,0b65c66,pass08_top_eco.rst,hold at FF
top,9,"threshold swaps, finish (extracted)",+7.3,0.0,+4.2,not recorded,0,160201,with the slices,72%,0dd4184,pass09_top_vt_swap.rst,142 swaps; 14.1 minutes
top,9,"threshold swaps (scratch, 68 cells)",-15.3,not recorded,not recorded,not recorded,not recorded,not recorded,,,0dd4184,pass09_top_vt_swap.rst,flat figure; same worst slack as 141 cells
top,9,sign-off,+7.314,0.0,+4.173,,routing 0; drc passes,8633.28,own standard cells (sign-off),,0dd4184,pass09_top_vt_swap.rst,"SIGNOFF PASS, 30 checks; hold at FF; recorded at de13be2"
both,9,flat timing (own check),-15.3,not recorded,+0.9,,,not recorded,,,0dd4184,pass09_top_vt_swap.rst,hold at FF
top,10,"flat clock swaps (scratch, by hand)",-7.4,not recorded,+0.9,not recorded,not recorded,not recorded,,,not recorded,pass10_top_clock_swaps.rst,flat figures; one launch leaf to SLVT
top,10,"threshold-swap stage, first run: refused",-5.9,not recorded,+0.9,not recorded,not recorded,not recorded,,,not recorded,pass10_top_clock_swaps.rst,"flat figures; VT FAIL check func fast, hold 0.9 to 0.9"
top,10,"threshold swaps with clock edges, finish (extracted)",+10.9,0.0,+4.5,not recorded,0,160201,with the slices,72%,93153da,pass10_top_clock_swaps.rst,150 swaps; 12.9 minutes
top,10,sign-off,+10.86,0.0,+4.544,,routing 0; drc passes,8633.28,own standard cells (sign-off),,93153da,pass10_top_clock_swaps.rst,"SIGNOFF PASS, 30 checks; hold at FF; recorded at a79ed03"
both,10,flat timing (own check),0.0,not recorded,+0.9,,,not recorded,,,93153da,pass10_top_clock_swaps.rst,a borrowing latch; +1.9 at the tightest flop; hold at FF
slice,clean rebuild,sign-off,0,not recorded,+4.84,,routing and drc pass,9042.37,own standard cells (sign-off),,de13be2,clean_rebuild.rst,"SIGNOFF PASS, 27 checks; hand-off files same md5"
top,clean rebuild,sign-off,+10.86,0.0,+4.544,,routing 0; drc passes,8633.28,own standard cells (sign-off),,c272542,clean_rebuild.rst,"SIGNOFF PASS, 30 checks; final.v and final.gds same md5"
both,clean rebuild,flat timing (own check),0.0,not recorded,+0.9,,,not recorded,,,c272542,clean_rebuild.rst,FLAT TIMING PASS
slice,464ee24,sign-off,0,not recorded,+4.84,,routing and drc pass,9042.37,own standard cells (sign-off),,464ee24,make_signoff_464ee24.rst,"SIGNOFF PASS, 27 checks; all 49 stages current"
top,464ee24,sign-off,+10.86,0.0,+4.54,,routing 0; drc passes,8633.28,own standard cells (sign-off),,464ee24,make_signoff_464ee24.rst,"SIGNOFF PASS, 30 checks"
slice,rebuild,IR repair stage (before ECO),-4.0,not recorded,-31.5,not recorded,0 after reroute,not recorded,,,4602c27,ir_repair.rst,"two hot tiles, one M5 pair, full reroute"
slice,rebuild,ECO (hold margin 12 ps),not recorded,not recorded,not recorded,,,not recorded,,,4602c27,slice_rebuild.rst,"stopped: 2,149 delay cells in round 1"
slice,rebuild,ECO (hold margin 8 ps),0.0,not recorded,+10.4,,0,not recorded,,,47cd3a6,slice_rebuild.rst,"284 and 54 delay cells"
slice,rebuild,sign-off,0,not recorded,+11.45,,routing and drc pass,9074.64,own standard cells (sign-off),53.0%,47cd3a6,slice_rebuild.rst,"SIGNOFF PASS, 28 checks"
top,tenth on moved views,sign-off (slack and electrical only),-26.8,-110.4,+4.54,,,not recorded,,,dda8489,views_calibration.rst,"11 endpoints miss; 1,339 slice pins over the slew budget"
top,trial on moved views,clock tree (scratch),-64.3,not recorded,+10.0,not routed,not routed,not recorded,,,999dc98,slice_rebuild.rst,"tenth slice's moved views; 1,797 slew buffers at repair"
top,rebuild,clock tree,-51.2,not recorded,+10.0,not routed,not routed,not recorded,,,47cd3a6,slice_rebuild.rst,"1,793 slew buffers at repair, 1,045 hold buffers"
top,rebuild,global route (first try),not recorded,not recorded,not recorded,4 (M4),,not recorded,,,47cd3a6,slice_rebuild.rst,"GRT-0116 stopped the stage; first route then allowed its congestion"
slice,11,sign-off,0.0,0.0,+11.452,,routing 0; drc passes,9074.6,own standard cells (sign-off),,3a6cdc2,pass11_rtl_mends.rst,"SIGNOFF PASS, 28 checks; figures as at 47cd3a6"
top,11,synthesis,not timed,not timed,not timed,not routed,not routed,not recorded,,,3a6cdc2,pass11_rtl_mends.rst,"41,637 cells, 6,596 flops"
top,11,clock tree,-69.1,-17103.0,not recorded,not routed,not routed,not recorded,,,3a6cdc2,pass11_rtl_mends.rst,"5,147 hold buffers; 1,665 slew buffers at repair"
top,11,global route,not recorded,not recorded,-878.3,not recorded,,not recorded,,,3a6cdc2,pass11_rtl_mends.rst,"stopped in hold repair after 2 h 20 min; 2,234 slew buffers"
