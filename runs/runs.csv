run,commit,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC,area um2,cells,note
ring_stop-01a,856e432,ring_stop,place,-35.4,-225.0,6.1,-,-,7499.0,41067,SRAM row with request queues west; RTL before its commit; 833 ps; ideal clocks
ring_stop-01b,65b4fe4,ring_stop,place,-22.9,-296.5,6.1,-,-,7492.4,40796,SRAM row with response queues west; same netlist as 01a; kept
ring_stop-02,01cf160,ring_stop,place,-33.0,-214.7,6.1,0,-,7540.3,41099,committed RTL at depth 6; trial gate passes; at 869.5 ps -25.7 and -101.3; early sign-off partial pass
ostracod_arb-01,c9fac8e,ostracod_arb,place,-31.6,-1504.1,25.8,91441,-,6937.8,44948,stops from their committed views; 833 ps; ideal clocks; logic held in W2 during global placement then timing repair; 10.6% of the die over routing capacity; early sign-off partial pass
ring_stop-03a,127c7de,ring_stop,clock,-54.9,-7898.9,-7.6,-,-,8507.5,51215,SRAM clock pins hung on nearest leaves; chains by place; hold repair stopped at its buffer limit; 833 ps
ring_stop-03b,127c7de,ring_stop,clock,-61.5,-9618.7,2.3,-,-,8051.7,45890,SRAMs kept as tree sinks; chains stitched again by leaf; kept
ring_stop-04a,127c7de,ring_stop,clock,-60.3,-5371.8,5.3,-,-,8039.1,45692,pins clear of straps; ring input gate enables 110 ps short of the tree (48 ends)
ring_stop-04b,127c7de,ring_stop,clock,-43.0,-5241.8,5.1,-,-,7994.6,45110,SLVT clock gates; kept
ring_stop-04c,127c7de,ring_stop,clock,-28.6,-976.2,5.1,-,-,8029.1,45600,SLVT gates and one buffer ahead of each ring input gate; dropped after routing (registers 37.5 ps past the mean)
ring_stop-05a,127c7de,ring_stop,route,-77.2,-13584.7,6.5,0,870,8147.9,46777,SRAM pins entered from above over the westmost SRAM; global route figures
ring_stop-05b,127c7de,ring_stop,route,-95.3,-3702.5,8.0,0,3,8187.2,46783,M5 kept off SRAM pin edges; pins clear of straps; rclk above the strip end
ring_stop-05c,127c7de,ring_stop,final,-71.5,-3840.7,6.5,0,0,-,-,strips to 0.5 um below the edge; first GDS and views; constraints read before parasitics
ring_stop-06a,127c7de,ring_stop,final,-59.7,-5718.0,8.3,0,0,-,46347,run 04c routed; reference register chosen without wires
ring_stop-06b,127c7de,ring_stop,final,-111.6,-9205.3,4.7,0,0,-,46031,constraints read on each stage's parasitics; SLVT gates; hold buffers chained on input flit bits
ring_stop-06c,127c7de,ring_stop,final,-50.5,-6398.5,5.9,0,0,-,45699,one hold buffer behind each input port buffer (598 inputs)
ring_stop-06d,83bb92d,ring_stop,route,-0.9,-1.3,8.3,0,1633,8235.8,46932,registered ring inputs; congestion under the SRAM row; global route figures
ring_stop-06e,5cc2d4f,ring_stop,final,-7.8,-28.7,7.2,0,0,8237.3,47032,density limits at the SRAM gaps and under the row; at 869.5 ps -0.5; sign-off slack and clocks pass (setup 21.2 ps at 869.5 SS) but 11 pins over the slew limit
ring_stop-07a,11d9596,ring_stop,final,-35.7,-156.1,1.3,0,0,8204.9,46985,RTL and flow of 06e with chain tails that keep functional buffers; netlist proved equal to RTL (06e was not); at 869.5 ps -23.0 and -30.9; 10 slew and load violators
ring_stop-07b,11d9596,ring_stop,final,-127.8,-292.7,7.3,0,0,8276.9,47020,committed RTL with clock gate test enable; netlist proved equal; at 869.5 ps -115.1 and -197.8; hold buffers of the route stage on long input nets at 450 ps slew; 24 slew and load violators
ring_stop-08,11d9596,ring_stop,final,-13.5,-33.6,7.3,0,0,8279.4,47028,"repair on extracted routes mends 21 slew violators; at 869.5 ps -0.7; sign-off slack, electrical and clocks pass (setup 5.2 ps at 869.5 SS); final netlist proved equal to RTL; kept"
ostracod_arb-02,fabd073,ostracod_arb,place,0.0,0.0,25.7,4,-,5668.0,35525,outline 404.028 x 646.380 um with every channel at most 12 um and edge strips sized for their buses; planned bus repeaters; port buffers held at their pins; routed stop's views with the abstract clipped to its outline; 833 ps; ideal clocks; 4 tracks over on M6 over W1 at placement and none after the tree
ostracod_arb-03,fabd073,ostracod_arb,clock,-11.5,-14.9,5.7,-,-,5950.1,38489,tree to the top's registers and the stop clk pins against the stop view's insertion delay; top registers within 12.6 ps at SS; cfg_clk behind the divider; SDC read again with the tree built; 2397 hold buffers; setup at SS and hold at FF
ostracod_arb-04,fabd073,ostracod_arb,final,0.0,0.0,8.3,0,0,6677.0,46219,routed M2 to M7 with M7 alone over the stops; 224 router markers of the AXI4-Lite pins at the notch counted apart; repair on extracted wires from -105.1 ps; at 869.5 ps 0.0; sign-off slack passes but one link leg at 321 ps of slew and the divider at scan_out[15] 260 ps before the mean
ostracod_arb-05a,fabd073,ostracod_arb,final,-21.2,-21.2,8.3,0,0,6676.8,46223,run 04 with slew held to 290 ps in the route stage (not committed); repair traded 13 slew pins for setup on the link wires; at 869.5 ps -3.0; taken back
ostracod_arb-05b,496d816,ostracod_arb,final,0.0,0.0,8.1,0,0,6831.9,46827,link legs over W0 driven by BUFx12f at both ends and kept as laid; routed top meets 833 ps before repair and no pin over a limit; at 869.5 ps 0.0 (worst flop or pin 25.6 ps); top registers within 9.6 ps at SS; detailed route 515 s
ostracod_arb-07,7bc4c22,ostracod_arb,final,0.0,0.0,5.0,0,0,6901.0,47774,the top's copy of the stop abstract keeps M1 to M4 obstructions 23 nm past the stops' north and south edges; stop assertions and the SDC's flat-timing hook change no netlist; global route 512 tracks over (estimate); at 869.5 ps 0.0 and hold 5.0 at FF; detailed route 1070 s; 224 notch pin markers apart
ring_stop-09,b6713f6,ring_stop,signoff,-13.5,-33.6,7.3,0,0,8279.4,47028,whole sign-off of run 08 (netlist unchanged by the stop RTL of 7260344): OPEN with 26 checks passed and mutants open (25 of 30); setup 5.2 ps at 869.5 SS
ostracod_arb-07s,19479e6,ostracod_arb,signoff,0.0,0.0,3.2,0,0,6901.0,47774,whole sign-off of run 07: FAIL with 24 checks passed; slew over the limit at 2 pins at SS (392.4 and 325.3 ps); mutants 25 of 30 and power/IR/levels open; DRC and routing pass where run 05b failed them
ring_stop-10,05c3c68,ring_stop,signoff,-13.5,-33.6,7.3,0,0,8279.4,47028,whole sign-off of run 08 with the bench of 05c3c68: SIGNOFF PASS with 27 checks passed (mutants 26 of 30 and 16 of 20); setup 5.2 ps at 869.5 SS
ring_stop-11a,d2323d7,ring_stop,final,1.2,0.0,7.2,0,0,8237.9,46938,rows one row inside the north and south edges; M5 straps on M5 track centres at a 56-track half pitch; ring pins facing (288 of 288 pairs at one x); M6-only supply pins; starting utilization 61.90%
ostracod_arb-08a,3ff2e30,ostracod_arb,final,-117.7,-11198.4,5.1,0,0,6602.1,42617,on ring_stop-11a; E0 and E1 host outputs and W1 vault inputs driven by repeater cells at both ends; hold chains on the W1 vault inputs: -95.8 ps at 869.5 ps; 224 notch pin markers apart
ring_stop-11,c719236,ring_stop,final,0.5,0.0,5.1,0,0,-,45119,hold repaired on extracted routes only; sign-off subset: 6 clock gate SE pins over the slew limit (worst 337.5 ps; flow 185.9 ps); LVS read the GDS of 11a (make rule)
ostracod_arb-08,c719236,ostracod_arb,final,-11.3,-25.9,5.0,0,0,6268.7,39241,"on ring_stop-11; hold on extracted routes only; 0.0 ps at 869.5 ps; sign-off subset: power and IR passed (VDD 0.59%, VSS 0.73%), electrical 2 pins over (356.3 ps E0 leg, 349.4 ps W0 host leg); 224 notch pin markers apart"
ring_stop-12,8b935c6,ring_stop,final,-3.2,-,4.3,0,0,8073.5,45328,"slew repaired 45% under the limit on the global routes; sign-off subset: electrical, LVS, DRC, goals passed"
ostracod_arb-09a,8b935c6,ostracod_arb,route,-,-,-73.1,969,25368,-,-,on ring_stop-12; host sides of W0 and W5 held to M4-M7 overflowed the channel between W0 and W1; stopped at route
ostracod_arb-09b,2793467,ostracod_arb,final,-56.2,-239.6,5.1,0,0,-,40939,on ring_stop-12; E0 host legs with a third repeater; W1 vault inputs -34.3 ps at 869.5 ps behind hold buffer chains
ostracod_arb-09,348bd50,ostracod_arb,final,-1.6,-1.6,4.8,0,0,6697.8,44132,on ring_stop-12; W1 vault input legs with a repeater half way and port buffers sized by repair; 0.0 ps at 869.5 ps; 224 notch pin markers apart
ring_stop-12s,72bbccc,ring_stop,signoff,25.1,-,1.8,0,0,8073.5,45328,whole sign-off of run 12 from the clean make signoff: SIGNOFF PASS with 28 checks passed; setup at 869.5 ps SS; IR 1.07% VDD and 0.97% VSS; mutants 26 of 30
ostracod_arb-10,72bbccc,ostracod_arb,final,-1.5,-1.5,15.0,0,0,6950.0,47026,clean make signoff; on ring_stop-12; hold repaired on extracted routes with 15 ps margin; 0.0 ps at 869.5 ps; 224 notch pin markers apart
ostracod_arb-10s,72bbccc,ostracod_arb,signoff,0.0,-,2.5,0,0,6950.0,47026,whole sign-off of run 10 from the clean make signoff: FAIL with 27 checks passed; ir failed (each stop loaded as one point: 2.16% at its centre; the top's own cells 0.64%); mutants open (25 of 30)
ring_stop-eco1,6caed06,ring_stop,eco round 1,-5.7,-21.6,4.0,-,0,8076.6,45366,timing ECO at 833 ps on ring_stop-12 for all eight placements: 38 hold buffers and 9 sizes (47 of 45328 cells or 0.10% against 4%); no start cell moved; 93 nets routed again; 0 router markers; flow timer on sign-off's extraction; sign-off setup +11.3 ps at SS and hold +4.5 ps at FF; sign-off slack electrical frozen routing placement goals equiv LVS and DRC pass
ostracod_arb-eco1,603b559,ostracod_arb,eco round 1,-6.4,-6.4,4.3,-,0,-,44545,timing ECO round 1 at 833 ps on a copy of ostracod_arb-09 with the ECO'd stop's views: 639 cells or 1.45% of 44132; 0 router markers (+224 notch pin markers apart); sign-off -6.4 ps at u_stop1/vault1_rsp_flit[121]
ostracod_arb-eco2,603b559,ostracod_arb,eco round 2,-0.6,-0.6,4.7,-,0,-,44549,"round 2: 646 cells in all (1.46%); sign-off reads setup 0.0 (lockup latches) and hold +4.8 func and +1.8 shift; slack electrical placement frozen pass; routing check stopped unfinished; flat top at 833 ps -0.4 ps at SS on one W1 vault input; base run 09 is superseded by run 10, so the top's ECO is to be made again"
ring_stop-eco1s,f6026fc,ring_stop,eco signoff,11.3,-,4.5,0,0,8076.6,45366,whole sign-off of the ECO round 1 on ring_stop-12 at 833 ps (signoff/ring_stop_eco.toml): SIGNOFF PASS with 29 checks passed; frozen 0 changes; ECO share 0.104%; IR 1.10% VDD and 1.00% VSS; power 101.1 mW; mutants 26 of 30
ostracod_arb-eco1,dc27286,ostracod_arb,eco round 1,-23.5,-30.6,5.9,-,0,-,47134,timing ECO round 1 at 833 ps on ostracod_arb-10 with the ECO'd stop's views: 342 cells or 0.73% of 47026 (205 resized; 27 Vt swaps; 109 added; hold69318 taken out); 0 router markers (+224 notch pin markers apart); -23.5 ps at u_stop1/vault0_rsp_flit[78] from a neighbour routed again beside its M6 leg
ostracod_arb-eco2,dc27286,ostracod_arb,eco round 2,0.0,0.0,5.9,-,0,-,47133,round 2: 348 cells in all (0.74%); hold69698 taken out; flow setup 0.0 (lockup latches) and +4.9 ps next; hold +5.9 func and shift; equivalent to the base netlist and the RTL; grid 0 missing 0 added; flat timing at 833 ps passes (top to stop +5.1 ps at SS)
ostracod_arb-eco2a-s,29439ed,ostracod_arb,eco signoff,-1.2,-1.2,-,0,0,-,47135,whole ECO sign-off of the first sequence's round 2 (without the hold take-out step): FAIL on slack only (-1.2 ps vault3_req_ready to u_stop1/vault1_req_ready); ir and mutants open (tool rows); routing DRC LVS frozen levels goals pass; superseded by the final sequence
ostracod_arb-eco2s,cda1fbf,ostracod_arb,eco signoff,0.0,-,5.4,0,0,6955.4,47133,whole ECO sign-off of the final rounds (hold take-out step) from the make signoff of a clean checkout: SIGNOFF OPEN with 28 checks passed; open only ir (2.222% one-point stop load) and mutants (25 of 30); tool rows listed
ring_stop-12r,64a61d7,ring_stop,signoff,25.1,-,1.8,0,0,8073.5,45328,release run (make signoff of a clean checkout): whole sign-off of the rebuilt run 12 with --release: SIGNOFF PASS with 29 checks passed; record 30 of 30 figures equal
ring_stop-eco1r,64a61d7,ring_stop,eco signoff,11.3,-,4.5,0,0,8076.6,45366,release run: whole sign-off of the rebuilt ECO round 1 with --release: SIGNOFF PASS with 30 checks passed; record 31 of 31 figures equal; ECO share 0.104%
ostracod_arb-10r,64a61d7,ostracod_arb,signoff,0.0,-,2.5,0,0,6950.0,47026,release run: whole sign-off of the rebuilt run 10: SIGNOFF OPEN with 27 checks passed; open only ir (2.1601% one-point stop load) and mutants (25 of 30); tool rows listed; 821.6 mW; 5812 s
ostracod_arb-eco2r,64a61d7,ostracod_arb,eco signoff,0.0,-,5.4,0,0,6955.4,47133,release run: whole sign-off of the rebuilt final ECO rounds: SIGNOFF OPEN with 28 checks passed; open only ir (2.222% one-point stop load) and mutants (25 of 30); tool rows listed; ECO share 0.740%; 845.6 mW; 5448 s
ring_stop-13a,4807fab,ring_stop,route,-17.1,-288.1,-27.6,0,645,8034.7,44224,"allocator rule 2 mended (37,614 synthesized cells, +226); flow of commit 87a6b99, whose floorplan sizes the outline from the cells: 179.280 x 86.400 um here, as in 13b to 13e; 645 router markers at the SRAM row's southwest corner and over the first SRAM; stopped"
ring_stop-13b,4807fab,ring_stop,route,-,-,-,0,1114,-,-,"SRAM edge band carried one band height west of the row (a placement change not committed); 1,114 router markers at the same corner; stopped"
ring_stop-13c,4807fab,ring_stop,final,1.9,0.0,-6.6,0,0,8154.5,45539,"west band of 13b and a band up the row's west face (not committed); no router marker; sign-off slack at 869.5 ps: setup +24.2 ps and hold -7.0 ps at FF (ring_ccw_in_flit[46], one end); not kept"
ring_stop-13d,bc3f4b4,ring_stop,final,-3.9,-12.8,5.0,0,0,8184.8,45775,"band up the row's west face only; no router marker; sign-off slack at 869.5 ps: setup +23.3 ps and hold +3.2 ps; vault output registers up to 57 um from their pins (vault1_req_flit 514.7 ps clock-to-output at SS against 350.9 ps before)"
ostracod_arb-11a,bc3f4b4,ostracod_arb,final,-33.0,-,15.0,0,0,6649.7,43358,"on ring_stop-13d; 224 notch pin markers apart; flow -11.1 ps at 869.5 ps on u_stop1 to vault3_req_flit[86]; not kept"
ring_stop-13e,b65a759,ring_stop,signoff,-5.6,-8.6,3.6,0,0,8197.6,46326,"run 13d with each vault output register and its inverter moved to its pin after global placement (518 cells); no router marker; vault1_req_flit 321.1 ps at SS; whole sign-off with --record: FAIL on goals only (die area 15,490 um2 against 15,452.5), since the floorplan sized the outline from the cell count (179.280 um wide, one step more than frozen); not kept"
ostracod_arb-11b,b65a759,ostracod_arb,final,-21.7,-,15.0,0,0,-,42161,"on ring_stop-13e; 224 notch pin markers apart; flow 0.0 ps at 869.5 ps (lockup latches); not kept, its stop outline one step wide"
ring_stop-13f,7e5226f,ring_stop,final,-48.2,-,4.6,0,0,-,-,"run 13e's placement at the frozen outline 178.848 x 86.400 um (61.9% at the floorplan); no router marker; ring_cw_out_flit[106] and [105], whose pins lie over the first SRAM, routed 116.7 and 80.3 um (4.0 and 13.3 um in the layout of the RTL before the allocator change); flow setup -48.2 ps at 833 ps; not kept"
ring_stop-13g,7e5226f,ring_stop,route,-45.4,-,5.1,0,1,-,-,"13f with each port net routed more than three times its cells' distance and 10 um round routed again alone (a route change not committed): 4 such nets, 2 left round and 1 router marker; stopped"
ring_stop-13,079600f,ring_stop,final,-5.6,-8.6,3.6,0,0,8197.6,46326,"the flow of run 13e built again: outline from the cells (179.280 x 86.400 um), band up the SRAM row's west face, vault output registers at their pins; kept"
ostracod_arb-11,079600f,ostracod_arb,final,-21.7,-,15.0,0,0,6649.7,42161,"on ring_stop-13 (the same files as 11b); 224 notch pin markers apart; flow 0.0 ps at 869.5 ps (lockup latches) and -21.7 ps at 833 ps (vault2_rsp_valid into u_stop1)"
ring_stop-eco13,079600f,ring_stop,eco round 1,-4.8,-7.1,1.7,-,0,-,46380,"timing ECO at 833 ps on ring_stop-13: 54 hold buffers (0.12% of 46326 against 4%); no start cell moved; 108 nets routed again; 0 router markers; flow timer on sign-off's extraction; sign-off slack +7.3 ps setup and +2.9 ps hold"
ostracod_arb-eco11,079600f,ostracod_arb,eco round 2,-10.5,-,5.6,-,0,-,42162,"timing ECO at 833 ps on ostracod_arb-11 with the ECO'd stop's views, two rounds: 14 cells (0.03% of 42161); 32 nets routed again; 0 router markers (224 notch pin markers apart); from -27.3 ps to -10.5 ps at SS on sign-off's extraction at vault2_rsp_valid into u_stop1, which the top's cells alone cannot close; listed"
ring_stop-13s,079600f,ring_stop,signoff,20.1,-,1.4,0,0,8197.6,46326,"whole sign-off of run 13 with --record: SIGNOFF OPEN with 27 checks passed; open only the die-area goal (15,490 um2 against 15,452.5, listed); IR 1.05%; 98.7 mW; mutants 26 of 30"
ring_stop-eco13s,079600f,ring_stop,eco signoff,7.3,-,2.9,0,0,-,46380,"whole sign-off of ECO round 1 on ring_stop-13 at 833 ps with --record: SIGNOFF OPEN with 28 checks passed; open only the die-area goal (listed); frozen passed; ECO share 0.117%; IR 1.08%; 101.6 mW; mutants 26 of 30"
ostracod_arb-11s,079600f,ostracod_arb,signoff,-5.2,-,-,0,0,6649.7,42161,"whole sign-off of run 11 with --record: SIGNOFF FAIL with 25 checks passed; failed slack (-5.2 ps at SS at vault2_rsp_valid into u_stop1, listed during the run); open mutants (24 of 30), ir (2.2233% at u_stop0's one-point load, tool row) and levels (the stop's run OPEN); 824.0 mW"
ring_stop-14a,7004c55,ring_stop,final,-8.0,-59.6,5.1,0,0,-,45666,"the rule's outline (179.280 x 86.400 um) with the 60% vault input budget of commit 886d3f7; not kept"
ring_stop-14,aff06b9,ring_stop,final,-3.6,-4.7,4.7,0,0,8185.5,45884,"frozen outline 178.848 x 86.400 um (61.9% at the floorplan); 117 cells of outputs over the SRAM row moved under their pins; ring_cw_out_flit[104..107] routes 34.9 to 35.7 um"
ring_stop-15,210a7b9,ring_stop,final,-3.6,-4.7,4.7,0,0,8185.5,45884,"ring_stop-14 built again from an empty build folder on another machine: the same figures; kept"
ring_stop-eco14,210a7b9,ring_stop,eco round 2,-1.7,-3.2,4.4,-,0,-,45921,"two timing ECO rounds at 833 ps on ring_stop-15: 71 cells (0.15%); -1.7 ps at ring_cw_out_flit[77] and ring_ccw_out_flit[35] on sign-off's extraction, register to output with each cell at its largest size that fits; not kept"
ring_stop-eco15,7c0cf2c,ring_stop,eco round 2,1.9,-,4.7,-,0,-,45921,"ring_stop-eco14 with the port buffer taken out before ring outputs that still miss by more than 1 ps (2 taken out, named under [frozen] except): 39 resized, 39 added, 2 removed (0.17%); 0 router markers; flow timer on sign-off's extraction; kept"
ostracod_arb-12a,7004c55,ostracod_arb,final,-30.2,-106.4,15.0,0,0,-,43364,"on ring_stop-14; every miss a vault input into u_stop1 carrying 3 to 7 hold buffers put there by the hold repair inside the setup repair at global route; -8.3 ps at 869.5 ps"
ostracod_arb-12,7004c55,ostracod_arb,final,-30.2,-106.4,15.0,0,0,-,43364,"12a with the setup repair's option to repair missed hold ends only (a change not kept), which the tool accepts with no effect: the same figures"
ostracod_arb-13,2ff6bbb,ostracod_arb,final,-0.0,0.0,15.0,0,0,6692.0,43256,"on ring_stop-15; 101 hold buffers on paths with under 10 ps of setup slack taken out after detailed routing on the extracted routes; -0.0 ps at 833 and 869.5 ps (lockup latches); 224 notch pin markers apart; kept"
ostracod_arb-eco13,7c0cf2c,ostracod_arb,eco round 2,-0.0,-,5.3,-,0,-,43265,"two timing ECO rounds at 833 ps on ostracod_arb-13 with ring_stop-eco15's views: 2 swapped, 10 added, 1 base hold buffer taken out (0.03%); round 2 changed nothing; flow timer on sign-off's extraction; 224 notch pin markers apart"
ring_stop-15s,210a7b9,ring_stop,signoff,18.3,-,2.6,0,0,8185.5,45884,"whole sign-off of run ring_stop-15 with --record: SIGNOFF PASS, 28 checks passed; die area 15,452.47 um2; IR 1.07%; 98.8 mW; mutants 26 of 30"
ostracod_arb-13s,2ff6bbb,ostracod_arb,signoff,0.0,-,6.6,0,0,6692.0,43256,"whole sign-off of run ostracod_arb-13 with --record: SIGNOFF FAIL, 25 passed; slack and levels failed only on pending rows that no miss matched (every item passed); open mutants (24 of 30) and ir (2.1704% at u_stop0's one-point load), tool rows; 825.4 mW"
ring_stop-eco15s,7c0cf2c,ring_stop,eco signoff,5.5,-,4.6,0,0,8189.2,45921,"whole sign-off of ECO run ring_stop-eco15 at 833 ps with --record: SIGNOFF PASS, 29 checks passed; frozen passed with 2 port buffers excepted; ECO share 0.17%; IR 1.10%; 101.6 mW; mutants 26 of 30"
ostracod_arb-eco13s,7c0cf2c,ostracod_arb,eco signoff,0.0,-,5.1,0,0,-,43265,"whole sign-off of ECO run ostracod_arb-eco13 at 833 ps with --record: SIGNOFF OPEN, 28 passed; open only mutants (24 of 30) and ir (2.2329% at u_stop0's one-point load), tool rows; frozen and levels passed; ECO share 0.03%; 849.6 mW"
ostracod_arb-13rs,480313f,ostracod_arb,signoff,0.0,-,6.6,0,0,6692.0,43256,"whole sign-off of run ostracod_arb-13 again with --record, with the pending list of dd82a55 and the bench of acba857, on the same build: SIGNOFF OPEN, 27 passed; open only mutants (24 of 30, control survivors 92, 102, 104, 108) and ir (2.1704% at u_stop0's one-point load), tool rows; 825.4 mW"
ring_stop-15rs,4fba29b,ring_stop,signoff,18.3,-,2.6,0,0,8185.5,45884,"whole sign-off of run ring_stop-15 again with --record and the bench of acba857, on the same build: SIGNOFF PASS, 28 checks passed; recorded figures equal ring_stop-15s's"
