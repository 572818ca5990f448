run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,instances,notes
stub_channels,2026-12-22,uncommitted,detail_place,-262.9,-544830,30.9,,,9724.5,79847,stand-in netlist; partial channel blockages emptied by legalization (max displacement 53 um; HPWL +11%)
stub_channels_soft,2026-12-22,uncommitted,detail_place,-177.8,-226307,31.2,,,9683.1,79740,stand-in netlist; blockages soft before legalization (21 um; +2%); SE paths worst
stub_enable_chained,2026-12-22,uncommitted,detail_place,-121.6,-172632,-4.4,,,9609.9,78064,stand-in netlist; functional SDC with scan_en free; enable chained by placement repairs (430 ps)
stub_scan_enable,2026-12-22,uncommitted,detail_place,-33.2,-91.3,-3.6,,,9571.1,77462,stand-in netlist; scan_en held in placement; clustered enable tree at stitching
place_baseline,2026-12-22,81c8b27,detail_place,-55.4,-1231.6,1.2,0,,10657.7,84810,trial netlist 727a238eeca2 at 241 x 151 um (59.4%); interpolator lanes worst
place_outline_52,2026-12-22,96736d1,detail_place,-63.2,-988.3,3.5,,,10619.5,84459,die 257 x 161 um (52.0%); timing unchanged within the placer's spread
place_repair_overflow,2026-12-22,96736d1,detail_place,-177.7,-66655.9,3.5,,,9751.3,67597,-keep_resize_below_overflow 0.10: no repair during placement; default kept
place_density_070,2026-12-22,96736d1,detail_place,-127.2,-2666.1,-2.3,,,10644.1,84621,density 0.70; worse; 0.60 kept
pdn_drop,2026-12-22,81c8b27,detail_place,-55.4,-1231.6,1.2,0,,10657.7,84810,M5 straps 2.7 um and M8/M9 10.8 um: drop VDD 1.71 to 1.04%; VSS 1.94 to 1.29%
synth_trial,2026-12-22,cad8e21,synthesis,3,0,,,,8253.3,58887,whole block at 888.89 ps; slack by the layout estimate (-143.0 ps as written with unbuffered fan-out); SLVT 7.8%; macros 12383.5 um2 not counted
place_layer_adjustment,2026-12-22,62ef825,detail_place,-81.7,-1235.5,-4.4,9,,10660.5,85101,layer adjustment 0.25 at 241 x 151 um; 9 edges over in M4 and M6 above the luma banks
place_layer_adjustment_52,2026-12-22,62ef825,detail_place,-75.8,-545.6,5.6,0,,10604.4,84475,layer adjustment 0.25 at 257 x 161 um (52%); no overflow; res_tvalid worst
place_outline,2026-12-22,8ad31db,detail_place,-41.9,-358.8,0.0,4,,10607.9,84527,trial netlist efacb65879d5 on the 52% outline (257.094 x 161.730 um); second repair after legalization; no slew violation
place_seeds_060,2026-12-22,9335d02,detail_place,-16.1,-68.2,0.4,2,,10608.0,84478,density 0.60 over seeds 1-5 (median shown); WNS -65.8 -20.6 -16.1 -11.3 -14.5; seed 1 worst at res_tvalid
place_seeds_070,2026-12-22,9335d02,detail_place,-57.8,-433.3,3.6,,,10565.6,84086,density 0.70 over seeds 1-5 (median shown); WNS -31.7 -61.6 -33.3 -57.8 -99.1; 0.60 kept
place_reset_sync,2026-12-22,dbbf65a,detail_place,-31.7,-236.6,0.6,,,10615.8,84368,core reset synchronizer fixed at the centre; seed 1 shown; its comparison mixed two netlists and was withdrawn
place_reset_sync_pin,2026-12-22,fc1606c,detail_place,-40.7,-236.5,,,,,,netlist e5bdbdc818df frozen; synchronizer at its pin; medians over seeds 1-10; worst draw -87.1
place_reset_sync_centre,2026-12-22,fc1606c,detail_place,-45.5,-261.8,,,,,,same with the synchronizer fixed at the centre; no gain; removed
place_current,2026-12-22,c888ec8,detail_place,-38.2,-261,,,,,,netlist bb2180fdecea frozen; medians over seeds 1-10 (-22.6 to -124.2); seed 1: -22.6 ps; 10617.2 um2; 84408 instances
place_current_repair_trial,2026-12-22,c888ec8,detail_place,28.2,0,,,,,,seed 3 with repair_timing -setup -skip_pin_swap outside the flow; from -124.2 ps; SLVT 7.5%
equiv_synth,2026-12-23,e244c14,synthesis,,,,,,,,netlist 08c0be7a32d2 proved equal to the RTL: 1553 points (252 outputs; 1295 macro pins; 6 clock-gate inputs) in 8.3 s on 8 threads; none open
equiv_place,2026-12-23,e244c14,place,,,,,,,,netlist 99ef2f8a22a9 proved equal with scan_en low and scan_out off: 1545 points in 9.1 s on 8 threads; none open; one inverted XOR rejected in 321 s
cts_macro_clocks,2026-12-22,uncommitted,cts,,,,,,,,netlist bb2180fdecea; macro clock pins hung on the nearest free leaf after the tree reach 316 ps against registers at 232-251 ps; kept on the clock they sit at 240-250 ps; kept on the clock
route_pin_access,2026-12-22,uncommitted,route,,,,0,,,,netlist 08c0be7a32d2; DRT-0073 on all 2447 macro pins (off the M4 tracks); then 4 router violations at the corner pins; both moved onto tracks in 06478ed; trunk rule at double spacing only (M6/M7 width table)
route_first,2026-12-22,e244c14,route,11.5,0,12.1,0,0,11086.8,86847,netlist 08c0be7a32d2; sign-off slack and clocks pass (setup SS +11.5 ps; hold FF +12.1 ps); electrical fails: 59 ports meet logic unbuffered
route_eco_ports,2026-12-23,241599b,route_eco,7.7,0,12.1,0,0,11091.7,86008,netlist ab33cfe19f96; 163 port buffers; sign-off slack and electrical pass; insertion 234.6 ps and skew 24.9 ps at SS (extracted); SLVT 3.8%; hold buffers 1.61%
eco_b0,2026-12-23,1e42f1e,eco_b0,7.8,0,7.1,,0,11093.4,86034,A0 of 241599b (2d780dbea106) under the B0 limits: 1 hold end (scan_out[0] in shift at FF -8.3 ps) and 2 clock pins over 50 ps; 16 of 86026 cells changed (0.02%); hold buffers 1.61%; sign-off slack electrical and clocks pass; netlist 15f0b8dc92dc proved equal (1545 points)
handoff_frozen,2026-12-23,6991859,final,15.0,0,13.6,0,0,11093.7,86633,frozen RTL becbad0; make handoff; flow metrics at SS and FF; netlist of 01:23
signoff_a0,2026-12-23,6991859,signoff,23.6,0,7.7,0,0,11094.5,86651,whole sign-off of A0: 27 pass; gatesim fails on a bench step (runs/signoff_a0.rst); bench corrected in 7e08dfa
eco_b0_frozen,2026-12-23,4b85bea,eco_b0,22.1,0,3.2,,0,11106.1,86801,B0 ECO on the A0 of the frozen RTL: 199 of 86651 cells changed (0.23%); hold buffers 1.63%
signoff_b0,2026-12-23,4b85bea,signoff,22.1,0,3.2,0,0,11106.1,86801,whole sign-off of B0 with 10 ps hold uncertainty: 28 pass; gatesim (same bench fault) and record fail (runs/signoff_b0.rst)
signoff_a0_pass,2026-12-23,e512e74,signoff,23.6,0,7.7,0,0,11094.5,86651,third whole sign-off of A0 on the committed bench: SIGNOFF PASS (28 passed)
signoff_b0_second,2026-12-23,3dc697d,signoff,22.1,0,3.2,0,0,11106.1,86801,whole B0 run with --record: every check passes; gatesim and record fail only on stale pending rows (removed)
handoff_sign_bits,2026-12-23,6a54356,final,23.6,0,6.8,0,0,11095.5,86659,every output whose net feeds other cells gets its own port buffer; 49 residual sign bits no longer 300 to 390 ps late in the timing views; sign-off slack electrical clocks pass
tb_mutant_93,2026-12-23,557151a,bench,,,,,,,,run commit_busy added (9058 cycles); mutant 93 still survives the mutation check: no reachable state where lines_idle alone changes core_idle (probe over 12 runs)
tb_ack_low_rule,2026-12-23,557151a,bench,,,,,,,,run reset_commit added (6755 cycles); the rule's removal is caught only with core resets of 12 or 13 cycles (minimum 16); not caught within the Interface
formal_lines_idle,2026-12-23,11e6e65,formal,,,,,,,,invariant lines_idle or not queue_empty on ivr_seq: undecided (abc pdr 1800 s; k-induction step open after 40 min); fault copy fails at step 7 in 27 s
signoff_clean,2026-12-23,557151a,signoff,23.6,0,6.8,0,0,11095.5,86659,clean make signoff: SIGNOFF PASS at A0 (28) and B0 (29: setup +22.1 hold +3.2 ps; 199 cells changed); every own check passes; 57 min
signoff_release,2026-12-23,dd78bf8,signoff,23.6,0,6.8,0,0,11095.5,86659,signoff run --release on both levels: SIGNOFF PASS ivr (29) and ivr_b0 (30); record compares 16 and 17 figures
causes_1_0,2026-12-23,c208916,final,15.0,0,13.6,,,11095.5,86659,cause analysis of the 1.0 A0: 29129 added cells in classes; power 75.65 mW by group (clock 21.64 of 34.32 mW outside macros); 7979 inverters behind QN
place_without_repair,2026-12-23,f653739,route_eco,18.7,0,15.2,,0,10870.5,79118,global placement leaves the netlist alone; 75.52 mW; the same with repair from overflow 0.2 gave 85641 cells and 11206.3 um2
inverter_pairs,2026-12-23,3ec5c19,route_eco,18.0,0,14.8,,0,10817.1,75279,3817 inverter pairs merged after the clock tree's setup repair and 47 after routing's; 75.60 mW; power recovery and repair prices left out
clock_gating,2026-12-23,1ce24cb,final,23.2,0,13.7,,0,9877.4,62452,535 inferred clock gates; partial sign-off (slack electrical clocks power placement) passes; 67.42 mW; shift-mode scenes in the routed repair stage; channel cap 20%; floorplan utilization 50.2% unmet
signoff_clean_1_1,2026-12-23,cbe2209,signoff,23.2,0,13.7,0,0,9877.4,62452,clean make signoff: SIGNOFF PASS at A0 (28) and B0 (29: setup +21.2 hold +8.6 ps; 536 cells changed); cell_check fails on utilization 50.2% and handoff checks on four SS setup arcs; 54.5 min
signoff_release_1_1,2026-12-23,cbe2209,signoff,23.2,0,13.7,0,0,9877.4,62452,signoff run --release on both levels: SIGNOFF PASS ivr (29) and ivr_b0 (30); goals 6 and 7 and record 16 and 17 pass; drc also on seeds 2 and 3
reset_paths,2026-12-23,a75619c,final,,,,,,9877.4,62452,reset assertion to handshake outputs at SS with clear arcs on the 1.1 A0 and B0 copies: 6 paths within 888 ps pin to pin; worst 489.4 ps core_rst_n to m_axi_arvalid; apb_pready 336.1 ps; rejects tests/cases/reset_slow_handshake.v (1032.6 ps)
handoff_liberty_setup,2026-12-23,9c470d7,handoff,23.2,0,13.7,,,9877.4,62452,read-back of the Liberty views on the 1.1 A0 and B0 copies with sign-off's port driver put on each pin: handoff_check and handoff_b0_check pass at SS TT FF; SS setup -9.4 to +78.2 ps against sign-off (was -34.4 to +79.0); setup arcs within -2.4 to +8.4 ps of path reports from 464 inputs; rejects tests/cases/handoff_setup_low (-69.0 ps)
spare_cells,2026-12-23,2f09c1f,final,-10.6,-18.8,11.9,,0,10032.7,64369,95 spare clusters (1473 cells; 126.0 um2; 1.26%) after the stitch; every site within 19.55 um of a cluster; partial sign-off: electrical pass; setup misses at A0 (-10.6 ps) and B0 (-10.9 ps; hold +6.9; 560 cells changed; no spare) on cur_tvalid into the current-view store behind 4 hold buffers
spare_cells_setup_margin,2026-12-23,uncommitted,final,8.6,0,11.9,,0,10025.0,64402,routed stages and B0 ECO of spare_cells again with a 15 ps setup margin in the routed repairs: partial sign-off passes at A0 and B0 (setup +8.6 ps; hold +6.9 ps; 576 cells changed)
eco_c0_held,2026-12-24,357f489,eco_c0,17.0,0,9.0,,,10052.4,64536,C0 routed with every untouched net held (68786 nets line for line) and two transition-repair rounds on the extracted layout; partial sign-off: frozen and slack pass; slew at SS 15 pins over (worst 106.9 ps) against 25 (98.2 ps) with the incremental router
eco_c0_arrivals,2026-12-24,2abc9a8,eco_c0,15.4,0,9.0,,,10052.4,64536,cones mapped with the B0 arrivals (74 gates for 83); partial sign-off: equiv frozen and slack pass; slew at SS 8 pins over (worst 113.0 ps); a 5 ps repair margin changed nothing
signoff_release_1_2,2026-12-24,6d12475,signoff,17.1,0,14.0,0,0,10018.6,64082,clean make signoff: SIGNOFF PASS ivr (28) and ivr_b0 (29); SIGNOFF OPEN ivr_c0 (28; electrical: slew at SS 8 pins; listed); C0 setup +15.4 ps hold +9.0 ps; own checks pass but cell_check (utilization; listed)
signoff_release_1_2_bars,2026-12-24,6d12475,signoff,17.1,0,14.0,0,0,10018.6,64082,signoff run --release on the clean build: SIGNOFF PASS ivr (29) and ivr_b0 (30); SIGNOFF FAIL ivr_c0 (29; electrical: the listed slew miss); goals 6 7 6 and record 16 17 16 pass
eco_c0_timing_choice,2026-12-24,2ba2f92,eco_c0,15.6,0,9.0,,,10052.4,64536,spares chosen again by the patch's timing and the transitions of gate-driven nets; repair limit 75 ps and INVx2 pairs read through NAND2 or NOR2; whole ivr_c0 sign-off: SIGNOFF PASS (30); slew at SS met (worst 77.0 ps on a B0 pin); 123 spares; 201 nets rerouted
signoff_release_1_2_c0,2026-12-24,2ba2f92,signoff,17.1,0,14.0,0,0,10018.6,64082,clean make signoff: SIGNOFF PASS ivr (28) ivr_b0 (29) and ivr_c0 (29); C0 setup +15.6 ps hold +9.0 ps; own checks pass but cell_check (utilization; listed)
signoff_release_1_2_c0_bars,2026-12-24,2ba2f92,signoff,17.1,0,14.0,0,0,10018.6,64082,signoff run --release on the clean build: SIGNOFF PASS ivr (29) ivr_b0 (30) and ivr_c0 (30); goals 6 7 6 and record 16 17 16 pass
trial_1g25,2026-12-24,uncommitted,detail_place,-110.1,-15458.4,-8.6,,,9641.9,64127,C0 RTL at 800 ps with the grade's constraints and the released settings; 540 failing endpoints; worst class progress compare and grant (-110.1); read cycle SRAM path +19.6 ps with an ideal clock
trial_1g25_routed,2026-12-24,a9d70e9,final,14.7,0,12.2,,,10742.4,70041,trial continued to final with the released settings; signoff --only slack electrical clocks PASS; insertion 237.1 ps skew 22.0 ps clock slew 34.7 ps
grade_rtl_plan,2026-12-24,905d099,detail_place,-116.5,-10745.5,-8.7,,,10456.8,68323,grade RTL with the plan's changes (band register, interpolator, pin registers, D1); released settings; 297 failing
grade_rtl_classes,2026-12-24,851739b,detail_place,-87.9,-2939.3,,,,10573.0,69253,progress and walk copies, output gate registers, FIFO pointer copies, one-hot job selects; 172 failing; worst allocator any-hit
grade_first_build,2026-12-24,851739b,signoff,19.7,0,5.6,0,0,11613.2,72661,whole signoff run of ivr_1g25: 27 passed; goals fail on cell_area_um2 11613 (at most 11100); record without --record; power 78.90 mW; own checks pass
grade_area_sizing_ports,2026-12-24,uncommitted,route_eco,28.0,0,-1.5,,,11582.4,73375,area attempt 2: SDFH and INV drivers over 72 ps sized before the slew repair except those of an output port; -164 um2 at detail_place and -2 um2 after the tree's setup repair; shift hold at FF -1.5 ps at scan_out[0]; not adopted
grade_area_spend_slack,2026-12-24,uncommitted,route_eco,14.5,0,1.0,,,11717.3,73663,area attempt 3: setup repair after the tree and on the routes gives slack beyond its margin for area and power (the router's own setting); +114 um2; not adopted
grade_area_failing_only,2026-12-24,f5c2e0c,route_eco,4.5,0,10.0,,,10979.3,72723,area attempt 4: setup repair after the tree and on the routes changes the cells of failing paths alone; -624 um2; 10989.5 um2 at final; signoff --only slack electrical corners routing power ir PASS; adopted
signoff_release_1_3_1g25,2026-12-24,9fb720e,signoff,9.5,0,5.6,0,0,10989.5,72956,clean make signoff: SIGNOFF PASS ivr (28) ivr_b0 (29) ivr_c0 (29) and ivr_1g25 (28); A0 B0 C0 DEFs and figures as in 1.2; grade goals met (10989.5 um2; 72956 cells; 77.50 mW); own checks pass but cell_check of A0 (utilization; listed)
sq_trial_1,2026-12-25,2668388,detail_place,-229.4,-12979.9,-11.6,21,,9705.5,65473,derivative floorplan trial 1: the plan's start with A0's synthesis; 21 edges over capacity at the east command and current-view pins; select tree and full-adder slew buffers in the SAD and cost paths
sq_trial_2,2026-12-25,d435f6e,detail_place,-224.7,-20332.6,-11.6,3,,9690.1,65394,derivative floorplan trial 2: current-view banks 10 um from the east edge and 4 um up; interpolator-to-store and read cycle fail; not kept
sq_trial_3,2026-12-25,d435f6e,detail_place,-300.9,-10858.2,-11.3,0,,9716.6,63649,derivative floorplan trial 3: flops at x2 and up in synthesis; select tree 535 ps
sq_trial_4,2026-12-25,d435f6e,detail_place,-132.7,-7088.1,-11.3,0,,9693.3,62954,derivative floorplan trial 4: select copy for each cost lane (rtl_sq/ivr_resid_banks.sv); kept
sq_trial_5,2026-12-25,d435f6e,detail_place,-152.7,-17608.4,-11.3,2,,9714.9,63230,derivative floorplan trial 5: placement density 0.55; not kept
sq_trial_6,2026-12-25,d435f6e,detail_place,-143.0,-7622.5,-11.3,2,,9705.0,63103,derivative floorplan trial 6: 5 um between the current-view and command pins; reset to cur_tready -143 ps; not kept
signoff_release_1_4_sq,2026-12-25,e1fb97f,signoff,21.5,0,8.2,0,0,10145.1,66988,clean make signoff: SIGNOFF PASS ivr (28) ivr_b0 (29) ivr_c0 (29) ivr_1g25 (28) and ivr_sq (28); A0 B0 C0 and grade DEFs as in 1.3; derivative goals met (10145.1 um2; 66988 cells; 68.58 mW); own checks pass but cell_check of A0 (utilization; listed)
signoff_mended_a0,2026-12-25,66e8ec8,signoff,31.8,0,13.1,0,0,9999.0,64326,clean make signoff of the mended RTL: SIGNOFF PASS ivr (28); channels filled to 15% at placement; the build stopped at the C0 ECO (no access point to a spare XNOR2 of cluster 92) and B0's frozen list named the old base's clock buffers
signoff_mended_b0,2026-12-25,08bea93,signoff,21.6,0,6.0,0,0,10040.0,64874,fresh build of 6a8249e: SIGNOFF PASS ivr_b0 (29); 586 of 64326 cells changed (0.91%)
signoff_mended_c0,2026-12-26,047d23a,signoff,21.6,0,6.0,0,0,10040.0,64874,fresh build of 6a8249e: SIGNOFF FAIL ivr_c0 (28 passed; electrical: 5 pins over 80 ps at SS; worst 94.0 ps on spare gates of clusters 19 and 20); 136 spares; 214 nets routed again
signoff_mended_1g25,2026-12-25,08bea93,signoff,17.4,0,8.0,0,0,11006.0,72976,fresh build of 6a8249e: SIGNOFF PASS ivr_1g25 (28); handshake gates cleared from core_rst_n (reset path 648.8 ps); slews repaired again after detailed routing
signoff_mended_sq,2026-12-26,08bea93,signoff,23.8,0,9.1,0,0,10210.1,67513,fresh build of 6a8249e: SIGNOFF PASS ivr_sq (28); goals met (69.49 mW against 70.0)
c0_density_trial,2026-12-26,uncommitted,eco_c0,13.3,0,6.6,,,10030.2,64651,trial build from the B0 of 6a8249e (4 threads): spare choice with the density model and buffers by extent; flow's extraction worst 79.8 ps at the 75 ps repair mark; none over 80 ps
c0_density_order_trial,2026-12-26,uncommitted,eco_c0,13.3,0,6.6,,,10030.2,64651,trial build as above with the buffers for gate nets over the target first; worst 77.9 ps; none over 80 ps; kept as 98e33a1
signoff_c0_spare_choice,2026-12-26,a1f6a66,signoff,21.6,0,6.0,0,0,10040.0,64874,build of a1f6a66 (A0 and B0 as in 6a8249e; a fresh clone rebuilt C0 byte for byte): SIGNOFF PASS ivr_c0 (29); data transitions 77.6 ps at SS; 147 spares; 227 nets routed again
eco_b0_vias_everywhere,2026-12-26,1c6701a,eco_b0,25.5,0,6.1,,0,10042.6,64905,whole B0 stage timed on OpenROAD's extraction with via resistance: 624 of 64326 cells changed (234 hold buffers); C0 on it left 16 pins over 80 ps with the vias counted (worst 99.22 ps); not kept
eco_b0_clock_vias,2026-12-26,799093e,eco_b0,13.3,0,6.6,,0,10040.1,64874,clock rounds after routing read the routed B0 with via resistance: clkbuf_leaf_0__012452_ BUFx16f to BUFx24 and 2 nets rerouted; clkbuf_leaf_9__012452_/A 50.04 to 48.56 ps; worst clock pin 49.71 ps; 586 cells changed
signoff_b0_clock_vias,2026-12-26,799093e,signoff,21.6,0,6.0,0,0,10040.1,64874,build of 799093e (A0 DEF as in 6a8249e): SIGNOFF PASS ivr_b0 (29); make clock_slew_b0 PASS (worst clock pin 49.71 ps of 50 at SS)
signoff_c0_clock_vias,2026-12-26,799093e,signoff,21.6,0,6.0,0,0,10040.1,64874,same build: SIGNOFF PASS ivr_c0 (29); data 77.6 ps at SS; make clock_slew_c0 PASS (worst clock pin 49.71 ps); same spare choice as a1f6a66; 227 nets rerouted
