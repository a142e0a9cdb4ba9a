run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
xbar_port_place_before,2026-12-20,xbar_port,place,35.7,0,7.7,,,,b1d1f22,placed before the reset and overflow registers; ideal clocks; hold is the fast corner
xbar_port_synth,2026-12-20,xbar_port,synth,44,,,,,3004.7,1bb2981,synthesis estimate after the reset and overflow registers; 19561 cells
xbar_port_place,2026-12-20,xbar_port,place,98.4,0,7.7,,,,1bb2981,slow setup and fast hold; ideal clocks; 22173 instances
xbar_top_place_stub,2026-12-20,xbar_top,place,43.0,0,47.0,26,,,4ada5ca,stand-in partition abstract (110.3 x 56.7 um) with arc-less Liberty; crossbar groups by port; slow corner; overflow is the trial global route's total
xbar_top_place_views,2026-12-20,xbar_top,place,-312.7,-20453.4,50.8,301,,,4ada5ca,partition views from its placed layout; repair trees on the broadcast nets ran back and forth across the band
xbar_top_place_bus,2026-12-20,xbar_top,place,-69.8,-365.7,51.2,269,,,4ada5ca,a BUFx4f chain per broadcast bit with a tap at each column; scan pins of partition chains beside their partitions
xbar_top_place,2026-12-20,xbar_top,place,58.9,0,51.9,425,,6287.8,4ada5ca,BUFx6f bus taps; slow setup and hold; fast hold +2.7 ps; 58679 cells; area is standard cells
xbar_port_route_1,2026-12-20,xbar_port,route,1.5,0,18.9,0,0,3948,1bb2981,first routed run; shift constraints read before their scenes so port hold padded by about 60 ps (3059+663 hold buffers); sign-off slack +18.8/+16.2 ps; electrical failed on 10 scan_en inverter pins (0.365 ns for 0.32)
xbar_port_cts,2026-12-20,xbar_port,cts,31.6,0,18.4,,,,1bb2981,one corner a session; placement estimates; both modes met; hold is the worst of func and shift at fast; 1406 hold buffers
xbar_port_route,2026-12-20,xbar_port,route,30.4,0,18.0,0,0,3758,1bb2981,extracted SPEF of 6_final; both modes met at slow and fast; 200 more hold buffers at global route; router 0 violations
xbar_top_place_routed_views,2026-12-20,xbar_top,place,80.0,0,51.6,388,,6054.0,4ada5ca,partition views from its routed layout; taller arbiter box; slow setup and hold; fast hold +2.7 ps; overflow is the trial route's
xbar_top_cts,2026-12-20,xbar_top,cts,-7.4,-31.3,22.6,,,6694.9,4ada5ca,own trunk and partition taps with a register tree below the centre; slow setup; fast hold; placement estimates
xbar_top_route,2026-12-20,xbar_top,route,-25.6,-51.3,2.5,,0,7468.7,4ada5ca,extracted; slow setup and fast hold; core_clk registers 328 to 470 ps slow and 181 to 256 fast; partition pins 252 and 145 ps
xbar_top_place_final,2026-12-20,xbar_top,place,61.2,0,51.4,316,,6168.6,4ada5ca,pairs on a common site and track grid; core inset by the lane strip; slow setup and hold; fast hold +2.7 ps; area counts taps
xbar_top_route_pclk_trunk,2026-12-20,xbar_top,route,39.9,0,2.3,,0,7224.1,4ada5ca,pclk tree behind a trunk like core_clk's; extracted; slow setup and fast hold (slow hold +14.5 ps); GDS with the partition merged
xbar_top_signoff_slack,2026-12-20,xbar_top,signoff,21.4,,-193.8,,,,4ada5ca,signoff --only slack and electrical on the routed top: func setup and hold met; shift output hold at the tx lanes -193.8 ps and 20 pclk-to-core hold ends -99.7 ps; port_buffers fails
xbar_port_signoff,2026-12-20,xbar_port,signoff,31.6,0,17.7,0,0,3734.9,1bb2981,SIGNOFF PASS (run 2 with --record); run 1 failed exceptions (shift false path matched nothing) and gatesim (top crossbar assertion at 0 ns)
xbar_top_place_scan,2026-12-20,xbar_top,place,-27.7,-54.2,7.8,464,,6294.2,d549147,own scan chains across the band from their ports; lane strip with rows and port buffers; scan_out misses its 444 ps budget; slow setup and hold; overflow is the trial route's
xbar_top_place_fold,2026-12-20,xbar_top,place,15.1,0,8.4,,,,d549147,each chain folds back through its quarter of the band and its ports stand on the west edge beside it
xbar_top_final_columns,2026-12-20,xbar_top,final,36.2,0,19.4,,0,9015.2,5afd113,final parasitics; slow setup and fast hold; contiguous rows; register roots at the column taps; core_clk 545 to 698 ps at the registers and 463 ps at the partitions' pins (slow); 70929 cells
xbar_port_route_grown,2026-12-20,xbar_port,route,58.8,0,16.3,0,0,3745.0,5afd113,outline from the scan netlist's area grown by 1.11 at 58% (116.2 x 59.4 um); scan_out buffers; views with test_clk arcs; figures are sign-off run 4's
xbar_port_signoff_4,2026-12-20,xbar_port,signoff,58.8,0,16.3,0,0,3745.0,5afd113,SIGNOFF PASS with --record; utilization 57.7%; IR 0.40%; 11.20 mW; clock skew 82.3 ps by sign-off
xbar_top_final_shift_tx,2026-12-20,xbar_top,final,29.7,0,12.7,,0,,d1d45cb,as xbar_top_final_columns with the tx clock ports held low in shift; final parasitics; slow setup and fast hold; core_clk 538 to 690 ps at the registers (slow); 72284 cells
xbar_top_signoff_3,2026-12-20,xbar_top,signoff,27.9,0,12.2,,0,8950.2,d1d45cb,SIGNOFF FAIL on ir (2.07% VDD 2.37% VSS at the SRAM clock drivers) and clocks (port skew 50.6 ps for 44.4); 27 passed; --record; 386.5 mW
xbar_top_cts_gates_trial,2026-12-20,xbar_top,cts,,,,,,,e4a39ff,trial of ecdce59's tree on the old placement and partition views (gate copies and SRAM tap rounds not yet in); placement estimates; core_clk 566.2 ps insertion and 123.6 ps skew at the slow corner (was 729.5 and 211.6 on the same estimates); four registers behind two far clock gates 50 ps late
xbar_port_final_slvt,2026-12-20,xbar_port,final,57.2,0,17.3,,0,,e9a686c,SLVT clock tree buffers and lane muxes; flow report on final parasitics; rx1_clk skew 54.3 ps (was 82.7); core_clk 112 to 127 ps inside the partition
xbar_top_cts_far_trees,2026-12-20,xbar_top,cts,-24.2,-142.0,50.2,,,,e9a686c,as the trial with the new partition views and a tree under the six far clock gates; placement estimates; core_clk 596.5 ps insertion and 158.0 ps skew: three levels under each far gate; rejected for gate copies
xbar_top_final_gate_copies,2026-12-20,xbar_top,final,68.2,0,10.4,,,,e9a686c,copies of the six far clock gates; final parasitics; slow setup and fast hold; core_clk 507.2 ps and skew 92.3 ps slow (65.4 fast); SRAMs 415 to 503 ps by the estimated driver delay
xbar_top_final_gates,2026-12-20,xbar_top,final,33.4,0,16.8,,0,,ecdce59,as xbar_top_final_gate_copies with SRAM taps chosen again by each driver's delay as placed; final parasitics; slow setup and fast hold; core_clk 503.4 ps insertion and 62.6 ps skew slow (43.0 fast); 70186 cells
xbar_port_signoff_5,2026-12-20,xbar_port,signoff,64.4,0,17.6,,0,3704.5,e9a686c,SIGNOFF PASS with --record on xbar_port_final_slvt; utilization 57.1%; IR 0.40%; 11.20 mW; clock skew 75.4 ps by sign-off; mutants 29 of 30 and 20 of 20
xbar_top_signoff_4,2026-12-20,xbar_top,signoff,53.4,0,16.6,,0,8693.4,ce4bc8d,SIGNOFF PASS with --record on xbar_top_final_gates; 29 passed; IR 1.81% VDD 1.88% VSS; 386.5 mW; port skew 18.2 ps
xbar_top_final_sram_roots,2026-12-20,xbar_top,final,45.3,0,18.8,,0,,89ede64,SRAM drivers fed from a root of their own at each column tap; final parasitics; slow setup and fast hold; core_clk 506.8 ps insertion and 73.3 ps skew slow (51.4 fast); SRAMs 23 to 45 ps ahead of the registers' mean; 71210 cells
xbar_top_signoff_5,2026-12-20,xbar_top,signoff,71.7,0,17.0,,0,8691.5,89ede64,SIGNOFF PASS with --record on xbar_top_final_sram_roots; 29 passed; IR 1.80% VDD 1.93% VSS; 386.1 mW; port skew 13.8 ps; 73274 placed cells
xbar_top_chains_by_branch,2026-12-20,xbar_top,final,,,-22.4,,,,9d11553,chains stitched after the tree by clock branch at both levels; test_clk trunk behind a mux copy and three delay buffers; hold buffers top 11406 (5080 on SI) and partition 852 (85 on SI); flat shift hold +12.2 ps slow and -22.4 ps fast (test_clk 33 ps late); delay buffers then taken out
xbar_port_shift_window,2026-12-21,xbar_port,final,,,,,,,9d11553,window of 45 ps on the core_clk pin in the partition's shift constraints; hold buffers 852 to 3056 and cell area +4.7% at the tree step; view setup at scan_in[0] 196 to 272 ps; top setup -71.8 ps at u_port4/scan_in[0]; dropped
xbar_top_shift_crossings,2026-12-21,xbar_top,final,32.9,0,16.1,,,,9d11553,mux copy without delay buffers; func crossings' D hold cut in the partition's shift constraints; shift hold target 12 ps at the top; flat timing passes (func +32.9 ps setup and +17.8 ps hold; shift hold +46.1 slow and +16.1 fast); hold buffers top 9078 (4197 on SI) and partition 828 (86 on SI)
xbar_top_hold_missed_only,2026-12-21,xbar_top,final,32.9,0,14.2,,,,6504fc6,as xbar_top_shift_crossings with the top's hold repair kept to the ends that miss its margin; hold buffers top 2730 (412 on SI; 750 on SRAM inputs); flat timing passes (func +32.9 ps setup and +14.2 ps hold fast; shift hold +46.1 slow and +14.2 fast); Gray buses 161.1 and 12.3 ps; core_clk 505.2 ps and 82.5 ps skew slow; 20 chains flushed
xbar_port_final_branch_chains,2026-12-21,xbar_port,final,58.8,0,18.6,,0,3659.7,69e25e1,make signoff from a clean clone on twelve threads; chains by clock branch; shift crossings' D hold cut and reset pins at func's budget; 22237 cells; 829 hold buffers (88 on SI)
xbar_port_signoff_6,2026-12-21,xbar_port,signoff,58.8,0,18.6,,0,3659.7,69e25e1,SIGNOFF PASS with --record in make signoff from a clean clone; 26 passed; IR 0.39%; 11.37 mW; 45 minutes at -j 14
xbar_top_final_reset_budgets,2026-12-21,xbar_top,final,,,,,,,8c9df15,top rebuilt from its tree step in the clean clone after the port buffer on test_clk and the reset budgets in shift; 2465 hold buffers (395 on SI; 603 on SRAM inputs); flat timing passes (func +56.2 ps setup and +12.6 ps hold; shift hold +44.9 slow and +7.5 fast); core_clk 519.6 ps and 78.4 ps skew slow; Gray buses 161.1 and 12.1 ps; 20 chains flushed
xbar_top_signoff_6,2026-12-21,xbar_top,signoff,,,,,,,8c9df15,FAIL: static drop on VSS 2.28% (at most 2) at clkbuf_leaf_8_core_clk_gates0_out beside an SRAM pair; slack 36 of 36 and 17 other checks passed; drc and mutants had not ended when the session stopped; no verdict line
xbar_top_final_rail_ends,2026-12-21,xbar_top,final,,,,,,,9f3577b,as xbar_top_final_reset_budgets with the clock buffers on a rail's open end moved onto its VSS strap after the tree (65 moved); rebuilt from its tree step in the clone of run 6; no clock buffer left more than 1.5 um past the last strap of a rail fed from one side (174 clock gates are)
xbar_top_ir_rail_ends,2026-12-21,xbar_top,signoff,,,,,,,9f3577b,signoff run --only ir on xbar_top_final_rail_ends: PASS; VSS 1.79% and VDD 1.72% (at most 2); worst points now the SRAMs' own supply pins (u_output_buffer7.u_ram.u_low 12.5 mV); 1898 s
xbar_port_final_release,2026-12-21,xbar_port,final,58.8,0,18.6,,0,3659.7,9f3577b,make signoff from a clean clone on twelve threads (release 1.0); same layout as xbar_port_final_branch_chains; 22237 cells; 829 hold buffers (88 on SI)
xbar_port_signoff_7,2026-12-21,xbar_port,signoff,58.8,0,18.6,,0,3659.7,9f3577b,SIGNOFF PASS with --record in make signoff from a clean clone; 26 passed; IR 0.39%; 11.37 mW
xbar_top_final_release,2026-12-21,xbar_top,final,84.8,0,16.1,,0,8041.6,9f3577b,make signoff from a clean clone on twelve threads (release 1.0); 65 clock buffers moved onto their rail's VSS strap; 63268 cells; 2679 hold buffers (379 on SI; 614 on SRAM inputs); flat timing passes (func +56.2 ps setup and +17.4 ps hold; shift hold +44.9 slow and +11.1 fast); core_clk 520.8 ps and 78.0 ps skew slow; Gray buses 161.1 and 12.1 ps; 20 chains flushed
xbar_top_signoff_7,2026-12-21,xbar_top,signoff,84.8,0,16.1,,0,8041.6,9f3577b,SIGNOFF PASS with --record in make signoff from a clean clone; 28 passed; IR 1.73% VDD and 1.82% VSS; 386.99 mW; own checks and handoff (22 of 22) passed in the same command; 122 minutes on twelve threads and -j 12
xbar_top_base_slack,2026-12-21,xbar_top,signoff,84.8,0,16.1,,,,c4572a7,"release 1.0's routed top rebuilt from its sources on twelve threads and finished; signoff --only slack: setup +84.8 ps and hold +16.1 ps, the figures of sign-off run 7; the base of every ECO run below"
xbar_top_eco_sibling_leaves,2026-12-21,xbar_top,eco,33.8,0,4.4,28,0,8849.2,-,"ECO stage, new gates on their siblings' leaves, read data 31:16 moved; core_clk skew 119.7 ps (latest 564.0), over 100; 7755 added, 566 removed, 183 resized, 282 moved"
xbar_top_eco_gate_places,2026-12-21,xbar_top,eco,32.7,0,3.2,75,0,,-,"read data stays, gates placed after legalizing; skew 126.9 ps (latest 570.4)"
xbar_top_eco_leaf_spread,2026-12-21,xbar_top,eco,30.7,0,7.7,106,0,8861.7,-,"new gates spread over the branch's leaves, 16 loads at most; skew 116.1 ps (latest 562.8); last gates 50 to 79 um from their leaf"
xbar_top_eco_leaf_copies,2026-12-21,xbar_top,eco,33.5,0,5.1,91,0,8863.8,-,a copy of each leaf buffer for its new gates; skew 117.9 ps (latest 561.3); branch nets doubled
xbar_top_eco_gates_x5,2026-12-21,xbar_top,eco,31.4,0,5.3,42,0,8876.6,-,"every new gate ICGx5, and the router's tree repair, which changed nothing; skew 114.8 ps (latest 558.5)"
xbar_top_eco_timing_driven,2026-12-21,xbar_top,eco,,,,,,,-,the stage of xbar_top_eco_halves_back with timing-driven incremental placement: the placer stopped with an internal error
xbar_top_eco_halves_held,2026-12-21,xbar_top,eco,-24.2,-24.2,9.8,292,0,,-,"upper halves held through the placer: 1.5 um from their lower halves, but setup -24.2 ps at routing; skew 110.9 ps"
xbar_top_eco_halves_back,2026-12-21,xbar_top,eco,-7.4,-7.4,12.1,111,0,,3d41554,"upper halves back onto their lower halves after the placer (1.2 um); skew 97.0 ps; signoff --only slack,electrical,frozen PASS, setup +16.1 ps, hold +13.3 ps; 1367 untouched cells moved"
xbar_top_eco_held_locked,2026-12-21,xbar_top,eco,19.6,0,10.1,146,0,,-,"untouched cells locked through the repairs: 435 moved; skew 111.5 ps (one register 15 um from its group, lower halves sized to SDFHx4)"
xbar_top_eco_branch_copies,2026-12-21,xbar_top,eco,-6.8,-6.8,6.0,168,0,,-,"leaf copies per branch net, 12 gates each, no larger scan flops: skew 101.1 ps (latest 545.0)"
xbar_top_eco_gates_x4,2026-12-21,xbar_top,eco,21.1,0,6.4,134,0,,6eb3054,"ICGx4 for new gates with far registers: skew 95.6 ps; signoff slack +34.4/+6.1 ps; 8935 added, 567 removed, 282 resized, 429 moved, 12388 nets rerouted; its final netlist differs from the 1.1 netlist in 608 lower counter halves (1.0 gates with the saturating enable)"
xbar_top_eco_ungated,2026-12-21,xbar_top,eco,28.1,0,8.5,92,0,,c55e024,"the 114 gates of 1.0 in front of lower halves that 1.1 clocks ungated made buffers (dropped by the router): skew 94.3 ps (latest 538.1); signoff slack +37.2/+8.4 ps, frozen PASS, equiv PASS; the final netlist proved equal to the 1.1 RTL; 6903 added, 322 removed, 175 resized, 116 moved"
xbar_port_signoff_8,2026-12-21,xbar_port,signoff,58.8,0,18.6,,0,3659.7,fd39b87,"SIGNOFF PASS with --record in make signoff from a clean clone (release 1.1); 26 passed; the partition of release 1.0, file for file; IR 0.39%; 11.37 mW"
xbar_top_eco_release,2026-12-21,xbar_top,final,37.2,0,8.4,,0,8884.6,fd39b87,make signoff from a clean clone on twelve threads (release 1.1): release 1.0's top and the ECO stage; final DEF byte for byte that of xbar_top_eco_ungated; 69849 cells; flat timing func +27.9 setup and +8.5 hold; core_clk 538.1 ps and 94.3 ps skew slow; chains 16 and 17 at 2435 and 1763; 20 chains flushed
xbar_top_signoff_8,2026-12-21,xbar_top,signoff,37.2,0,8.4,,0,8884.6,fd39b87,"SIGNOFF PASS with --record (release 1.1); 29 passed, frozen among them (6903 added, 322 removed, 175 resized, 116 moved, 9254 nets rerouted); IR 1.74% VDD and 1.82% VSS; 388.40 mW; mutants 96.7%/90% (survivors 12, 94, 97); own checks passed but compare-release-port, whose flow stopped under make -j 4 -k; exit 2 after 92 minutes"
xbar_top_base_power,2026-12-21,xbar_top,signoff,,,,,,,c55e024,"signoff --only power on release 1.0's rebuilt top (partition report from a power and ir run): 296.02 mW on test=workload at TT, against 386.99 mW in sign-off run 7 on the same layout; the release 1.1 top read 297.43 mW the same way (power and ir run of xbar_top_eco_ungated, drop 1.72% VDD and 1.79% VSS)"
xbar_port_signoff_9,2026-12-21,xbar_port,signoff,,,,,,,890b115,"make signoff from a clean clone of 890b115; the partition's sign-off had ended when the session that ran it ended, and nothing of the run is recorded"
xbar_port_signoff_10,2026-12-21,xbar_port,signoff,58.8,0,18.6,,0,3659.7,138fac8,"SIGNOFF PASS with --record in make signoff from a clean clone (release 1.1 release run); 26 passed; final DEF byte for byte run 8's; IR 0.39%; 11.37 mW; bench 38.2 s"
xbar_top_signoff_10,2026-12-21,xbar_top,signoff,37.2,0,8.4,,0,8884.6,138fac8,"SIGNOFF PASS with --record (release 1.1 release run); 29 passed, frozen among them (6903 added, 322 removed, 175 resized, 116 moved, 9254 nets rerouted); final DEF byte for byte run 8's; IR 1.74% VDD and 1.82% VSS; 388.40 mW; bench 39.6 s; every own check passed, compare-release-port 54 of 56 equal and 2 changed as allowed, handoff 22 of 22, seven ECO proofs equivalent; exit 0 after 90.5 minutes"
xbar_top_sram_gates_1,2026-12-21,xbar_top,final,-5.5,-5.5,13.3,,,9277.3,476b885,"release 1.2 RTL, top laid out again on eight threads; SRAM gates LVT ICGx5p33DC on one BUFx16f root per column; flow's final report: the gates' clock pins (5.8 fF each, 16 to a root) saw 130 to 205 ps of transition, SRAMs 489 to 534 ps against registers 460 to 536 ps (mean 512), no lead; the one setup miss scan_out[18]; 75013 cells"
xbar_top_sram_gates_2,2026-12-21,xbar_top,final,-31.6,-58.9,15.7,,,8968.8,476b885,"SLVT ICGx5 gates (2.2 fF at CLK) on BUFx24 roots, moved onto the strap on open rail ends; SRAMs 457 to 487 ps against registers 445 to 519 ps (mean 500); signoff --only timing: slack fails setup/func/SS -25.0 ps, scan_in[19] to the first flop of chain 19, 490 um from its pin"
xbar_top_sram_gates_3,2026-12-21,xbar_top,final,38.1,0,14.0,,,,476b885,"chain heads by the scan pins (each top chain's first run of home flops wraps round to start at the flop nearest its scan_in pin); signoff --only timing: slack, electrical, corners and parasitics pass; SRAMs 456 to 486 ps against registers mean 498 ps"
xbar_top_sram_gates_4,2026-12-21,xbar_top,final,41.9,0,13.8,2345,,9074.3,260c83b,"one SRAM root for the band's north row and one for the south at each column tap; twelve threads; SRAMs 437 to 459 ps against registers 432 to 504 ps (mean 484), 25 to 47 ps of lead; make report-clocks: core_clk 510.9 ps insertion and 78.5 ps skew slow (360.2/52.2 fast); signoff --only timing passes (slack 36 of 36); handoff 22 of 22; compare-abstract 5 of 5 equal to release 1.1's; 20 chains flushed; 69301 cells; global route overflow 2345 as at 1.0 (2658)"
xbar_port_signoff_11,2026-12-21,xbar_port,signoff,58.8,0,18.6,,0,3659.7,801b30b,"SIGNOFF PASS with --record in make signoff from a clean clone (first try of release 1.2); 26 passed; final DEF byte for byte release 1.0's partition; IR 0.39%; 11.37 mW; mutants 96.7% and 100% (survivor 16); bench 32.5 s"
xbar_top_signoff_11,2026-12-21,xbar_top,signoff,72.1,0,7.6,,0,9164.7,801b30b,"SIGNOFF FAIL (first try of release 1.2, layout byte for byte xbar_top_sram_gates_4): 27 passed, clocks failed on port_skew/func/SS/core_clk, 45.2 ps against 44.4 (chain 16's last flop on an early leaf); power 275.01 mW against the goal of 300; IR 1.43% VDD 1.58% VSS; 71367 placed cells; every own check passed (flat func +54.7/+13.8 ps, shift +548.3/+10.2 ps; clocks 510.9/78.5 ps; targets IR slice 1.82%/1.95%; SRAM clock pins rise in 0.411 of cycles; compare-release-port 47 of 57 equal and 10 changed as allowed; handoff 22 of 22; abstract equal to 1.1's); exit 2 after 62.9 minutes"
xbar_top_sram_gates_5,2026-12-21,xbar_top,final,3.2,0,13.2,,,,c5f7b5e,"both ends of each top chain at a flop near its scan pin with its clock within 15 ps of the registers' mean; signoff --only clocks,slack: clocks pass (port registers within 23.4 ps of their mean at the slow corner), slack passes (func SS setup +52.6 ps, func FF hold +12.6 ps, shift FF hold +10.7 ps); make report-clocks: core_clk 518.2 ps and 83.4 ps skew slow; SRAMs 22 to 48 ps ahead of the registers' mean"
xbar_port_signoff_12,2026-12-21,xbar_port,signoff,58.8,0,18.6,,0,3659.7,c5f7b5e,"SIGNOFF PASS with --record in make signoff from a clean clone (second try of release 1.2); 26 passed; partition unchanged"
xbar_top_signoff_12,2026-12-21,xbar_top,signoff,19.9,0,10.7,,0,9125.1,c5f7b5e,"SIGNOFF PASS with --record (second try of release 1.2; layout byte for byte xbar_top_sram_gates_5); 28 passed; power 274.62 mW; IR 1.59% on the worse rail; 72854 placed cells; the project's flat timing in shift at the fast corner failed hold by 12.7 ps at scan_out[17] and 10.4 ps at scan_out[18] (chain ends beside their pins, budget counted from the partitions' test_clk registers); every other own check passed; exit 2 after 62.5 minutes"
xbar_top_sram_gates_6,2026-12-22,xbar_top,final,23.8,0,13.0,,,,c5f7b5e,"two LVT buffers behind each top chain's port buffer; make report-flat-timing: shift fast hold -4.9 ps at scan_out[17], the rest passing"
xbar_top_sram_gates_7,2026-12-22,xbar_top,final,39.8,0,13.0,,,,f2090bf,"four LVT buffers behind each top chain's port buffer; make report-flat-timing passes: func +39.8/+14.6 ps, shift +548.3/+1.1 ps (the last at apb_pready, the scan_out paths +14.6 ps); make doc-tables: core_clk 515.9 ps and 80.5 ps skew slow, SRAMs 24 to 48 ps ahead of the registers' mean; a query of the SRAM gates' enables: worst setup +204.9 ps slow, worst hold +83.8 ps fast"
xbar_top_signoff_13,2026-12-22,xbar_top,signoff,,,,,,,f2090bf,"make signoff from a clean clone (third try of release 1.2); partition PASS; the top's parasitics check failed on 12 of 76640 nets (the nets between the new delay buffers, each named as the instance that drives it); stopped there"
xbar_top_sram_gates_8,2026-12-22,xbar_top,final,,,,,,,4912ef6,"the delay buffers 2 um apart (layout of sign-off run 14, twelve threads); signoff --only parasitics beside that run failed on the same 12 nets; run 14 stopped"
xbar_top_signoff_14,2026-12-22,xbar_top,signoff,,,,,,,4912ef6,"make signoff from a clean clone (fourth try of release 1.2); stopped during the partition's sign-off when its layout's parasitics check failed as run 13's"
xbar_top_sram_gates_9,2026-12-22,xbar_top,final,46.9,0,13.0,,,,8222360,"the nets between the top chains' output delay buffers named on their own (twelve threads); signoff --only parasitics,clocks,slack,electrical passes (3, 13, 36, 13 items; setup +71.0 ps, hold +5.1 ps at scan_in[5] in shift fast, port registers within 23.9 ps of their mean); make report-flat-timing passes: func +49.9/+14.3 ps, shift +548.3/+3.2 ps (scan_in[5] into port 2's chain); 20 chains flushed; make doc-tables: core_clk 526.5 ps and 84.2 ps skew slow, SRAMs 23 to 50 ps ahead of the registers' mean"
voq_loop_1,2026-12-22,xbar_top,sim,,,,,,,a3b82a4,"make voq-loop (RTL, 16 seeds x 200 lone cells per skew): the slice's share of the VOQ loop 63.9 / 76.2 / 90.2 ns at 20 ns of lane skew and 55.9 / 68.1 / 82.3 ns at 12 ns; header wait 13.2 ns on average (runs/voq_loop.rst)"
rx_reset_tail_1,2026-12-22,xbar_top,sim,,,,,,,9fa18e5,"make reset-tail (RTL, 16 seeds x 100 resets per load): the last cell built before pN_rx_rst_n fell leaves the tx pins at most 42.0 ns after the pin (burst load; 34.3 ns at line rate, 25.7 ns idle), against a bound of 44.9 ns; tx reset 2.0 ns, core reset 6.4 ns (runs/rx_reset_tail.rst)"
xbar_port_faults_1,2026-12-22,xbar_port,signoff,54.8,0,17.2,,0,3685.2,a3b82a4,"partition from the mended ingress (twelve threads); signoff run beside the work: electrical failed slew on nine scan enable pins (0.3228 ns against 0.32, an INVx1 driving eight SE pins); bench, coverage and gate-level counters runs failed on the bench's old poll check; every other item passed"
xbar_port_faults_2,2026-12-22,xbar_port,final,,,,,,,1ad126c,"slew margin 30%: the same nine SE pins at 0.3274 ns (signoff --only electrical); the timer gives the scan enable tree ideal slews under case analysis"
xbar_port_faults_3,2026-12-22,xbar_port,final,55.2,0,17.2,,,,dc2f687,"one repair_design with scan_en free: signoff --only parasitics,electrical,slack,clocks pass"
xbar_top_faults_3,2026-12-22,xbar_top,final,50.9,0,13.8,,,,dc2f687,"top on partition xbar_port_faults_3: signoff --only of 21 items all pass except routing (4 M5 violations between the nets of rdata_out[42] and [43] of u_output_buffer3.u_ram.u_high); make report-flat-timing: func +43.2/+13.8 ps, shift +525.6/+13.2 ps"
xbar_top_faults_4,2026-12-22,xbar_top,final,,,,,,,334418e,"a second router call after the first: the same 4 violations"
xbar_top_faults_6,2026-12-22,xbar_top,final,50.9,0,13.8,,,,59bbd4a,"leftover violations routed again round a 0.4 um blockage: 0 violations; signoff --only routing,lvs,slack,electrical,parasitics pass; handoff 22 of 22; make compare-abstract failed, 574 top pins 48 nm off release 1.1's (the partition's outline had grown 0.162 um)"
xbar_port_faults_7,2026-12-22,xbar_port,final,,,,,,,cb10e56,"outline fixed at release 1.0's 114.048 x 57.24 um core: pins equal release 1.0's; signoff --only placement,lvs,grid,electrical,parasitics,slack,routing pass"
xbar_top_faults_7,2026-12-22,xbar_top,final,30.1,0,12.7,,,,cb10e56,"compare-abstract passes (5 of 5); signoff --only slack failed hold/shift/FF by 3.0 ps at u_port5/rx0_data[27] (120 of 20922 ends), which the repair's two-corner session read at +1.2 ps"
xbar_top_faults_8,2026-12-22,xbar_top,final,31.7,0,12.7,,,,adc1d45,"the repair aims 15 ps higher at the shift inputs' hold: 69741 cells; signoff --only parasitics,electrical,slack pass (setup +67.5 ps, hold +5.2 ps); flat timing func +43.9/+12.7, shift +555.9/+12.7 ps; clocks core_clk 500.2 ps, skew 74.3 ps; 20 chains traced and flushed; reset checks pass; handoff 22 of 22; abstract equal to release 1.1's"
xbar_port_signoff_15,2026-12-23,xbar_port,signoff,47.3,0,18.6,,0,3664.7,aa5cbc5,"SIGNOFF PASS with --record in make signoff from a clean clone (layout xbar_port_faults_7 byte for byte); 26 passed; power 11.08 mW; IR 0.34%; mutants 93.3% / 100% with survivors 16 and 19; bench 33.2 s"
xbar_top_signoff_15,2026-12-23,xbar_top,signoff,67.5,0,5.2,,0,9075.7,aa5cbc5,"SIGNOFF PASS with --record (layout xbar_top_faults_8 byte for byte); 28 passed; power 272.31 mW; IR 1.40% VDD, 1.55% VSS; 71807 placed cells; mutants 96.7% / 85% with survivors 13, 93, 95, 98; bench 34.8 s; every own check passed (flat timing func +43.9/+12.7, shift +555.9/+12.7 ps; handoff 22 of 22; abstract equal to release 1.1's); exit 0 after 67.6 minutes"
xbar_port_bench_c2827ca,2026-12-23,xbar_port,signoff,,,,,,,c2827ca,"signoff --only bench,coverage,mutants,gatesim on the layouts of sign-off run 15 with the bench case for mutant 19: all pass; mutants 96.7% / 100%, survivor 16 alone; top --only gatesim 24 of 24; CI on a clean clone passed in 713 s"
