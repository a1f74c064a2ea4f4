run,date,commit,level,stage reached,setup WNS ps (SS with aging),setup TNS ps,worst hold slack ps (worst corner),global route overflow (gcell edges over capacity),routing violations,placed cells,own utilization at global placement % (cells taps and macros over the core outside the partitions),own utilization final % (the same after the final repair),core utilization % (partitions counted as placed area),notes
match_route1,2026-12-21,e7ac1d1 + flow of 0b1fc1a,hrc_match,route (not closed),39.2,0,10.1,0,52,28049,,,60,setup and hold on global routes; pins beside the M6 straps at the pin edge (match_pins.rst)
match_gds1,2026-12-21,0b1fc1a,hrc_match,gds,34.8,0,9.6,0,0,28121,,,60.2,whole sign-off FAIL: electrical (port buffer) ir (0.503%) gatesim (RTL assertion) record (match_signoff.rst)
match_gds2,2026-12-21,48e81c9,hrc_match,gds,33.1,0,9.2,0,0,27918,,,60.0,buffer at every port and M5 straps at 2.7 um; partial sign-off of six checks passed
top_groute1,2026-12-21,48e81c9,hrc_top,groute,28.5,0,-59.9,2694,,49246,,,91,hold after the tree with plain buffers; 5810 ends failing (top_hold.rst)
top_groute2,2026-12-21,48e81c9 + HB cells,hrc_top,groute,8.8,0,10.0,2357,,47334,,,91,hold closed with delay cells; logic along the east channel (top_channel.rst)
top_groute3,2026-12-21,48e81c9 + channel blockage,hrc_top,groute,48.7,0,10.0,1,,45256,,,90,channels kept for the buses past a 20 um mouth
top_route1,2026-12-21,48e81c9 + channel blockage,hrc_top,route (not closed),70.6,0,9.0,1,72,45738,,,90,mouth pins beside the last M5 strap; banks 10 nm apart; clock pin under the banks (top_route.rst)
top_route2,2026-12-21,48e81c9 + 40 um mouth,hrc_top,route (not closed),24.6,0,8.8,1,65,45973,,,91,mouth pins still hemmed in by the M5 strap
top_route3,2026-12-21,48e81c9 + M5 half-pitch shift,hrc_top,route (not closed),64.9,0,8.3,8,1337,46641,,,91,east bank column moved a site and a strap at its pin edge; taken back
top_route4,2026-12-21,48e81c9 + M5 trimmed,hrc_top,route (not closed),43.8,0,7.8,12,1324,46003,,,91,east bank column still moved; taken back
top_gds1,2026-12-21,718017b,hrc_top,gds,61.6,0,5.6,0,0,46367,,,91,routes clean; one gated clock tree at 60.6 ps slew
match_gds3,2026-12-21,2cde3af,hrc_match,gds,31.1,0,8.5,0,0,28082,,,60,clock trees built to 54 ps; RTL edits of another change in the working tree
top_gds2,2026-12-21,2cde3af,hrc_top,gds,33.7,0,8.7,2,0,46559,,,91,clock trees built to 54 ps; overflow against the derated capacity with free tracks
top_gds3,2026-12-21,939fef8,hrc_top,gds,21.4,0,9.6,4,0,47156,,,90.6,chain 19 scan ports on fab_clk alone; partial sign-off of eleven checks passed (top_signoff.rst)
match_signoff2,2026-12-21,2cde3af (RTL e93dc6a),hrc_match,signoff,35.1,0,8.2,0,0,28083,56.0,60.1,60.1,whole sign-off SIGNOFF PASS with the macro power top-up; IR 0.194%
top_signoff1,2026-12-21,939fef8 (RTL e93dc6a),hrc_top,signoff,21.4,0,9.6,2,0,47669,,,90.6,whole sign-off FAIL: power ir levels not judged (partition report removed by a mistaken dry run); 26 checks passed
top_pil1,2026-12-21,939fef8 (RTL e93dc6a),hrc_top,signoff (power ir levels),21.4,0,9.6,2,0,47669,,,90.6,power 144 mW and levels pass; IR 5.83% VDD 3.79% VSS at the banks against 2.5%
top_pads1,2026-12-21,939fef8 + centred bump pads,hrc_top,signoff (power ir),21.4,0,9.6,2,0,47669,,,90.6,IR 6.92% VDD 6.95% VSS: the centred pads lie up to 12 um from an M8 strap of their net (top_ir.rst)
top_gds4,2026-12-21,bc660b8 + scan_en false paths,hrc_top,gds,97.4,0,7.7,15,0,46048,,,90,1.9 um M8/M9 straps every 5.8 um; partition clock pins buffered; logic cells
top_ir3,2026-12-21,bc660b8 + scan_en false paths,hrc_top,signoff (power ir),97.4,0,7.7,15,0,46048,,,90,IR 1.66% VDD 1.52% VSS on 80 and 68 feed points (top_ir.rst)
top_timing1,2026-12-21,bc660b8 + scan_en exceptions,hrc_top,signoff (timing),102.7,0,7.6,15,0,46048,,,90,three scan_en exceptions through port net and loads rejected by the audit (top_flat.rst)
top_gds5,2026-12-21,a506e74,hrc_top,gds,73.6,0,9.9,3,0,46279,,,90,scan_en on core_clk only; flat timing +72.1 ps and boundary skew 23.7 ps (top_flat.rst)
top_signoff2,2026-12-21,a506e74 (RTL e93dc6a),hrc_top,signoff,74.7,0,9.3,3,0,46279,,,90,whole sign-off SIGNOFF PASS with 29 checks; two leaf clock buffers without loads found by the clock wire script
top_gds6,2026-12-21,8244fab,hrc_top,gds,69.6,0,10.0,1,0,46495,,,90,leaf buffers without loads removed; flat timing +68.3 ps and boundary skew 22.2 ps
top_signoff3,2026-12-21,8244fab (RTL e93dc6a),hrc_top,signoff,68.8,0,9.7,1,0,47008,,,90.4,whole sign-off SIGNOFF PASS with 29 checks recorded; IR 1.66% VDD 1.52% VSS; flat timing and boundary skew pass (top_signoff.rst)
top_gds7,2026-12-21,7c75828,hrc_top,gds,69.7,0,10.0,1,0,46495,47.1,56.7,90,ECO stage routes clknet_0__09957_ again; clock wire script passes
top_signoff4,2026-12-21,7c75828 (RTL e93dc6a),hrc_top,signoff,68.8,0,9.7,1,0,47008,47.1,56.7,90.4,whole sign-off SIGNOFF PASS with 29 checks recorded; every own check passes
make_signoff1,2026-12-21,cbaff6b (RTL e93dc6a),both,make signoff (clean checkout),68.8,0,9.7,1,0,47008,47.1,56.7,90.4,SIGNOFF PASS at both levels and every own check; SIGNOFF TARGET PASS (make_signoff.rst)
top_scan1,2026-12-21,5f2aa12,hrc_top,gds,53.6,0,6.4,1,0,46416,47.1,56.6,90,chains 0 to 15 take 320 or 321 top flops ahead of their partition chain; core chains 975 to 981 from 2692; 1225 shift cycles a pattern set by the fab_clk chain; sign-off slack +51.3 ps setup and +7.1 ps hold; ECO_NETS from the command line; clock wire and floorplan checks fail (top_scan.rst)
top_clock1,2026-12-21,34b170e,hrc_top,final,70.8,0,8.1,0,0,46169,47.1,56.6,90,clock tree rule of double spacing on root nets only; no trunk wire off M6-M7 before the ECO stage which finds 0 nets; clock wire script passes; sign-off electrical and slack pass with setup +76.7 ps and hold +7.6 ps (top_clock_route.rst)
match_signoff3,2026-12-21,08a9a17 (RTL e93dc6a),hrc_match,signoff,35.1,0,8.2,0,0,28083,56.0,60.1,60.1,whole sign-off SIGNOFF PASS with 29 checks with the lock and the outline goal judged; layout byte for byte that of 2cde3af
top_gds8,2026-12-21,08a9a17,hrc_top,gds,49.9,0,9.0,3,0,46747,47.1,56.7,90.4,balanced scan chains and root-only trunk spacing together; ECO stage finds 0 trunk nets; every own check passes (flat +55.5 ps and 18.7 ps boundary skew)
top_signoff5,2026-12-21,08a9a17 (RTL e93dc6a),hrc_top,signoff,50.9,0,8.6,3,0,47260,47.1,56.7,90.4,whole sign-off FAIL: equiv and rtl at the 16 rewired partition scan inputs; 27 checks pass; equiv rtl and gatesim pass with those pins held at 0 (top_signoff.rst)
record1,2026-12-21,3b827e4 (RTL e93dc6a),both,make signoff --record (clean checkout),50.9,0,8.6,3,0,47260,47.1,56.7,90.4,SIGNOFF PASS at both levels with the lock judged and the record written; own checks failed: setup slack report on a new timer warning and the ECO case on a neighbouring trunk net (release_1_0.rst)
release1,2026-12-21,a0da2cd (RTL e93dc6a),both,make signoff --release (clean checkout),50.9,0,8.6,3,0,47260,47.1,56.7,90.4,SIGNOFF PASS at both levels under the release bars with the lock goals and record judged; every own check passes; make handoff writes 26 files (release_1_0.rst)
hold_count_1_0,2026-12-22,a0da2cd (count of 2e5e3fc),hrc_top,count on the release 1.0 layout,50.9,0,8.6,3,0,47272,47.1,56.7,90.4,10138 hold repair cells (10038 delay cells); 4946 on core chain links and 3243 on the fabric chain (top_hold_recovery.rst)
top_hold_a,2026-12-22,c4dea8f (RTL e93dc6a),hrc_top,gds,68.0,0,9.7,6,0,42104,,,,SRAM flavour fabric flops and HB4 with plain buffers; chains in arrival bins after the tree; margins 10/10/5: 3817 hold cells of which 2368 plain buffers; partial sign-off of six checks passed with the SRAM flavour
top_hold_b,2026-12-22,c4dea8f with SLOW_FLAVOUR=R,hrc_top,groute,,,10.0,7,,42039,,,,as top_hold_a in RVT: 3907 hold cells at global route
top_hold_c,2026-12-22,2aee86c without the branch order,hrc_top,gds,50.9,0,8.5,,0,42141,,,,delay cells alone (HB1 and HB4 SRAM) and one 6 ps aim before routing: repair chose two HB1 on each fabric link and padded 910 ends again on the global routes; 3861 hold cells
top_hold_d,2026-12-22,as top_hold_c in RVT,hrc_top,route (final failed),67.5,0,7.8,,0,,,,,final stage stopped: no filler cell for the RVT implant (DPL-0050); after the tree 2307 hold cells with one HB4 on most fabric links
top_hold_e,2026-12-22,0e6fdc3 + 4d01995 (RTL e93dc6a),hrc_top,gds,46.4,0,7.8,7,0,41139,,54.6,,chains in the order of the tree's branches; aims 6/4/2: 2602 hold cells; 246 on core links; one gated branch at 63.4 ps of clock slew; top power 0.23 mW over release 1.0 (1675 rebuffer cells); flat timing passed
top_hold_f,2026-12-22,ff90d93,hrc_top,gds,95.6,0,7.6,,0,40935,,,,chains by join cost alone: 2719 hold cells; 298 on core links; clock slew 62.1 ps on the same branch
top_hold_g,2026-12-22,b29444d,hrc_top,gds,92.9,0,7.3,,0,40606,,,,hold repair of missed ends alone before routing: 1854 hold cells at global route but 2375 final; route stage repair added 521 plain buffers; clock slew 65.9 ps
top_hold_h,2026-12-22,36f4f2b,hrc_top,gds,92.9,0,3.1,,0,40087,,,,missed ends alone on extracted wires too and the ECO's clock buffer resize (BUFx3 to BUFx4f on one branch): 1856 hold cells; 94 on core links; no limit violated
top_hold_i,2026-12-22,a4ee619,hrc_top,gds,74.2,0,4.4,,0,39989,,,,nearest leaf group within an 8 ps join budget: 1947 hold cells; 113 on core links; still 1652 setup buffers after the tree for 83 scan enable ends into RVT fabric flops 47 ps short
top_hold_j,2026-12-22,f8f162f,hrc_top,cts (stopped),,,,,,,,,,setup repair of failing paths alone after the tree changed nothing: scan enable ends stayed 47.5 ps short; run stopped
top_hold_k,2026-12-22,d81a210,hrc_top,cts (stopped),,,,,,,,,,setup repair by sizing and threshold swaps alone after the tree: 85 ps short after sizing and undone to 47.5 ps; run stopped
top_hold_l,2026-12-22,3c44f18,hrc_top,cts (stopped),,,,,,,,,,fabric flops chosen for RVT by their slack before the swap (1103 of 1224): scan enable ends still 24.9 ps short after the tree and 1435 setup buffers; run stopped
top_hold_m,2026-12-22,2994bbf,hrc_top,cts,,,,,,,,,,RVT on every fabric flop and back where under 10 ps (1096 kept): the same 24.9 ps; a stage run without repair showed the scan enable ends 25.3 ps short right after the tree before any swap
top_hold_n,2026-12-22,e1dfa7e,hrc_top,gds,10.4,0,2.4,,0,39286,,53.6,,setup left to the global routes (sized from -24.4 to +7.4 ps there): 2096 hold cells; 109 on core links; top power 14.01 mW against 14.04 on release 1.0; flat timing passed; sign-off slack electrical and lvs passed
top_hold_o,2026-12-22,6e26158,hrc_top,eco,10.9,0,-1.9,,0,,,,,threshold recovery in the ECO stage: 25669 cells to RVT and none back; hold -1.9 ps at SS on a scan link whose QN net lost load; the RVT logic groups were not read so the recovered cells had no timing
top_hold_o2,2026-12-22,77174b8,hrc_top,eco (failed),10.8,0,1.5,,0,,,,,cells on nets into a register kept LVT (17626 to RVT): the stage stopped on 4452 unconstrained endpoints through cells without timing
top_hold_p,2026-12-22,6c9b0bf,hrc_top,gds,21.7,0,3.8,,0,39414,,,,all RVT Liberty groups: 17577 logic cells in RVT after 318 went back; 2137 hold cells; 149 on core links
record11,2026-12-22,6c9b0bf (RTL e93dc6a),both,make signoff --record (clean checkout),37.4,0,3.8,,0,39402,47.1,53.4,89.7,SIGNOFF PASS at both levels with the lock judged and the record written; every own check passed; 2137 hold cells; workload power 143.356 mW (release_1_1.rst)
release11,2026-12-22,dde5495 (RTL e93dc6a),both,make signoff --release (clean checkout),37.4,0,3.8,,0,39402,47.1,53.4,89.7,SIGNOFF PASS at both levels under the release bars with the lock goals and record judged; every own check passes; make handoff writes 26 files (release_1_1.rst)
start12,2026-12-22,tree of dde5495 (make start-hrc_top),both,gds (start of the release 1.2 ECO),21.7,0,3.8,,0,39414,,,,release 1.1 rebuilt from its commit's tree in 14 minutes: top and partition DEFs equal to the release run's by SHA-256 (eco_partition_index.rst)
eco12_a,2026-12-22,62a32dd + flow of 7fa32f9 (draft),hrc_top,final (failed),-17.2,,,,,,,,,one OR3 beside each result register: the grant nets took 50 um more wire and missed setup by up to 17.2 ps at SS; the stage stopped (eco_partition_index.rst)
eco12_b,2026-12-22,62a32dd + flow of 7fa32f9 (draft),hrc_top,gds,21.7,0,3.8,,0,39418,,,,grant ORs beside the pointer: frozen passed; sign-off equiv and rtl failed on result_data[43] (the RTL's highest grant wins where the pointer is not one-hot)
eco12_c,2026-12-22,7fa32f9,hrc_top,gds,21.7,0,3.8,,0,39419,,,,low grant by AO21 with grant 2 inverted: equiv rtl frozen (5 cells added 0 removed 10 nets rerouted) slack +37.4 and clocks passed; sign-off slew 135 ps at index_next_43_or/B against 100
eco12_d,2026-12-22,296db4f,hrc_top,gds,21.7,0,3.8,,0,39419,,,,the stage sizes new gates on limits too (AO21x2): sign-off setup +37.4 ps hold +3.82 ps; electrical power and ir passed (development runs)
record12,2026-12-22,e530db6 (RTL 4a89026),both,make signoff --record (clean checkout),37.4,0,3.8,,0,39419,47.1,53.4,89.7,SIGNOFF TARGET PASS with the record written; the log was lost with its machine and only runs/signoff.csv was kept (release_1_2.rst)
release12,2026-12-22,fbe5f87 (RTL 4a89026),both,make signoff --release (clean checkout),37.4,0,3.8,,0,39419,47.1,53.4,89.7,SIGNOFF PASS at both levels under the release bars with frozen equiv rtl lock goals and record passed; every own check passes; 2137 hold cells; 143.363 mW; make handoff writes the manifest (release_1_2.rst)
dev13_a,2026-12-22,d369092 (RTL b98884e),both,make signoff (development build),29.4,0,3.9,,0,39423,,,,first layouts of the 1.3 RTL with the hold stage on sign-off's extraction: hrc_match SIGNOFF PASS; hrc_top failed structure (12 constant result outputs not allowed) and record (endpoint counts of 1.2); cell area 6692.44 um2; 143.041 mW; own checks failed only on the scan shift case with one FIFO entry gate (area_recovery.rst)
area13_a,2026-12-22,d369092 + power recovery at global route,hrc_top,gds,33.5,0,3.3,,0,39426,,,,repair_timing -recover_power 100 after the global route repair: 3354 cells resized and 2056 of them up; cell area 6707.87 um2 (not taken)
area13_b,2026-12-22,d369092 + setup slack spent on area,hrc_top,eco (failed),,,,,,,,,,set_opt_config -spend_slack 1 from placement: area after placement 1.0 um2 under d369092; the ECO stage stopped on the clock root's slew at its largest buffer
area13_c,2026-12-22,d369092 + setup slack spent on area at 0.6% area per 1% period,hrc_top,eco (failed),,,,,,,,,,area after placement 1.6 um2 under d369092; the ECO stage stopped on a clock net off M6 and M7 after three rounds
area13_d,2026-12-22,d369092 + tie cells shared at placement by 8,hrc_top,eco (failed),,,,,,,,,,448 tie cells taken out at placement; the ECO stage stopped on a clock trunk net off M6 and M7 after three rounds
area13_e,2026-12-22,d369092 + tie cells shared at placement by 64,hrc_top,gds,20.2,0,3.2,,0,39435,,,,504 tie cells out but repair placed 384 more buffers and 138 more hold cells: cell area 6708.16 um2 (not taken)
dev13_b,2026-12-22,ffbc7d9,hrc_top,gds and sign-off --only (development build),29.4,0,3.9,,0,38919,,,,504 tie cells out in the ECO stage with every other cell in place: cell area 6670.39 um2; 143.042 mW; structure equiv lvs routing electrical slack power clocks passed; 2042 hold cells and 62 on core links
record13,2026-12-22,ffbc7d9 (RTL b98884e),both,make signoff --record (clean checkout),29.4,0,3.9,,0,38919,,,,SIGNOFF PASS at both levels with the lock judged and the record written; every own check passed (SIGNOFF TARGET PASS) in 64 minutes; DEFs equal to the development build by SHA-256 (release_1_3.rst)
release13,2026-12-22,762fd50 (RTL b98884e),both,make signoff --release (clean checkout),29.4,0,3.9,,0,38919,47.0,53.2,89.7,SIGNOFF PASS at both levels under the release bars with lock goals and record passed and the cell area row pending under an own key; every own check passes; 2042 hold cells; 143.042 mW; make handoff writes the manifest (release_1_3.rst)
eco14_a,2026-12-23,fdf48eb flow with SDFHx1 flops and the slot inverters at the slots,hrc_top_eco,edit (not taken),12.0,0,4.9,,0,38940,,,,slack on the router's extraction at the edit stage; 21 cells; each new flop drove 25 fF to the slot choice at 317 ps of slew and 212 ps clock-to-output (eco_partition_disable.rst)
eco14_b,2026-12-23,fdf48eb flow with drivers beside the flops,hrc_top_eco,edit (not taken),20.0,0,4.9,,0,38942,,,,slack on the router's extraction at the edit stage; 23 cells; the write enable drove 70 um at 171 ps and a NOR3 took a 67 um branch of record bit 52 at 199 ps
eco14_c,2026-12-23,fdf48eb flow with the upper decode beside its bits and INVx8 drivers,hrc_top_eco,final (not taken),25.1,0,3.9,,0,38943,,,,slack on sign-off's extraction at the hold stage; 24 cells; SDFHx1 outputs loaded by the INVx8 drivers at 123 ps of slew
eco14_dev,2026-12-23,dfca004,hrc_top_eco,gds and whole sign-off (development build),29.3,0,3.94,,0,38943,,,,24 cells added and none moved removed or resized; 49 nets routed again; 143.052 mW; 30 checks passed and record failed for want of its rows; every own check passed; the hold stage's aim had been scaled to seconds and judged only negative slack until eco-disable-case failed
ci14_a,2026-12-23,1aa5d48,both,CI (empty HOME),,,,,,,,,,CI PASS but the ECO step ran the lock check alone: commas in its check list split the step's arguments
record14,2026-12-23,dfca004 (RTL b98884e with eco/ patches),all three,make signoff --record (clean checkout),29.3,0,3.94,,0,38943,,,,SIGNOFF PASS for hrc_match hrc_top and hrc_top_eco with the record written; every own check passed (SIGNOFF TARGET PASS) in about 97 minutes; the ECO top's DEF equals the development build's (release_1_4.rst)
ci14_b,2026-12-23,54d0d81,all three,CI (empty HOME),,,,,,,,,,CI PASS in about 12 minutes with the ECO step running lock design and bench of hrc_top_eco (67 s)
release14,2026-12-23,54d0d81 (RTL b98884e with eco/ patches),all three,make signoff --release (clean checkout),29.3,0,3.94,,0,38943,,,,SIGNOFF PASS for hrc_match hrc_top and hrc_top_eco under the release bars with lock goals and record passed and both tops' cell area rows pending under own keys; 24 cells added and none moved removed or resized; 143.052 mW; every own check passed; make handoff wrote the 28-line manifest (release_1_4.rst)
freeze15,2026-12-23,311fac2,both,sign-off lock design bench coverage mutants (development build),,,,,,,,,,RTL with the partition disable register in the mainline: every item passed; mutants 100% and 95% at the top and 96.7% and 90% in the partition with the survivors of release 1.3 (rtl_freeze.rst)
spare15_a,2026-12-23,60a9de0 (draft),hrc_match,global,,,,,,,,,,spares on a 25 um grid over the whole core: 24 clusters of 28 cells and 80.8 um2 (2.4%) and the first stitch stopped on a spare flop without a QN net (not taken)
spare15_b,2026-12-23,60a9de0,hrc_match,gds,18.6,0,8.9,,0,,,,,spares on a 25 um grid: 18 clusters and 63 um2 (1.9%); flow slack on sign-off's extraction; sign-off of this layout passed structure equiv placement routing crossings bench gatesim power ir and failed only drc and lvs for want of its GDS (spare_cells.rst)
spare15_c,2026-12-23,60a9de0 + draft settings,hrc_top,global (trials),,,,,,,,,,one global placement with the spares inserted again at dense pitches of 18 20 and 22 um and sparse pitches of 45 and 60 um: 20 and 60 um with two INVx8 a cluster placed all 29 replay cells at 1.7% (spare_cells.rst)
top15_a,2026-12-23,60a9de0,hrc_top,cts (failed),,,,,,,,,,the clock tree stage swapped fabric spare flops to the wider SDFHx3 against fixed neighbours: four overlaps (design_review.rst W1)
top15_b,2026-12-23,3e84742 (draft),hrc_top,hold (failed),58.7,0,-48.6,,49,,,,,after the review's changes: 930 fabric flops back to LVT because the scan enable tree to the clip FIFO went up the spine and back; hold repair after the tree was taken back for setup; 49 opens at the result port region after the hold stage
top15_c,2026-12-23,3e84742 + enable buffers (draft),hrc_top,cts (not taken),,,-116.5,,,,,,,,a buffer for each 40 um square of scan enables: 1171 fabric flops in RVT but hold repair taken back with the clip inputs at -116.5 ps; a subtree for each clock kept 561 in RVT; one buffer for all fabric enables 1172 with the clip port's enables 50 ps short
top15_d,2026-12-23,d98737d,hrc_top,gds (not taken),34.0,0,-54.7,,0,,,,,hold repair after the tree keeps cells that take setup slack and the dense grid covers the whole spine: GDS with hold -54.7 ps at FF where no row next to the result port region and the clip port had room for a delay cell
top15_e,2026-12-23,d98737d + region release + fabric enable squares (draft),hrc_top,eco (failed),31.9,0,2.7,,0,,,,,region released after placement: hold +2.7 ps at route; one clock trunk net (seven leaf buffers within 3 um) stayed off M6-M7 after three rounds of the ECO stage and after its buffers' nets were routed again
top15_f,2026-12-23,f78b8af,hrc_top,gds and whole sign-off (development build),30.8,0,3.6,,0,,,,,without the enable buffers: GDS at 6 and 8 threads with the same DEF; sign-off slack +32.0 ps and the res_ready path +342.3 ps at SS; every check that finished passed; its spare flops were all on core_clk by a fault of the clock rule (spare_cells.rst)
top15_g,2026-12-23,8ae1248,hrc_top,gds (development build),34.0,0,3.3,,0,38752,,,,clock rule mended: 9 of 34 clusters with a fab_clk flop; spare report and spare flop check passed; 1923 hold cells and 38752 placed cells without spares; 6655.06 um2 of cells without spares
ci15b,2026-12-23,b9c36a9,both,CI (empty HOME),,,,,,,,,,CI PASS in about 14 minutes
record15,2026-12-23,b9c36a9,both,make signoff --record (clean checkout),,,,,,,,,,SIGNOFF PASS hrc_match; hrc_top failed electrical (18 frame bank wmask pins at up to 108.2 ps slew) and the own eco-case failed (its edited DEF sends the ECO stage into a clock buffer with no stronger size); SIGNOFF TARGET FAIL (spare_cells.rst)
top30_a,2026-12-23,d7f1254,hrc_top,gds and sign-off of the top (development build),18.6,0,1.87,,0,40020,47.4,,,17-bit line counts; scan_en with a minimum delay against fab_clk; 32 write mask pins to a tie net: electrical passed (worst slew 93.9 ps); levels and record failed as expected in a build with no partition run; scan-en-hold 1224 of 1224 fabric flops checked (worst +8.2 ps); eco-case passed; 6690.95 um2 and 39104 placed cells without spares, 2025 hold cells (line_counts_scan_en.rst)
ci30,2026-12-23,56184a9,both,CI (empty HOME),,,,,,,,,,CI PASS
record30,2026-12-23,56184a9,both,make signoff --record (clean checkout),18.6,0,1.87,,0,40020,,,,SIGNOFF PASS hrc_match and hrc_top and every own check (SIGNOFF TARGET PASS); DEFs equal to top30_a's by SHA-256 (line_counts_scan_en.rst)
final30,2026-12-23,c4ca0d9,both,make signoff (clean checkout),18.6,0,1.87,,0,40020,,,,SIGNOFF PASS hrc_match (29) and hrc_top (30 with the record check against 56184a9) and every own check (SIGNOFF TARGET PASS)
ci30c,2026-12-24,adf3d78,both,CI (empty HOME),,,,,,,,,,CI PASS
ci34,2026-12-24,388f319,both,CI (empty HOME),,,,,,,,,,CI PASS
