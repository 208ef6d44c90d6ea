run,date,level,commit,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cell area um2,utilization,notes
foil-blackbox-1,2026-12-24,foil,997eb98,3_5 detailed placement (failed),,,,,,,,"partitions as black boxes sized 72.036 x 76.95 and 58.968 x 97.2; DPL-0033, 38 taps one site inside the keep-out"
foil-blackbox-2,2026-12-24,foil,524c66d,3_5 detailed placement,227.4,0.0,11.5,,,687.0,4.3%,"partitions as black boxes without timing arcs, so slack covers the top's own paths only; flow SDC with scan_en and test_mode free"
bank-synth-1,2026-12-24,foil_bank,58cb799,1 synthesis,,,,,,3990.1,,"first count: 31842 cells, 4712 flops (DFFHQNx1), 416 ICGx1, 4 macros; 13.9% SLVT; RTL a8d3406"
tag-synth-1,2026-12-24,foil_tag,58cb799,1 synthesis,,,,,,976.0,,"first count: 7176 cells, 1511 flops (DFFHQNx1), 32 ICGx1, 4 macros; 15.7% SLVT; RTL fc17591"
tag-place-1,2026-12-24,foil_tag,58cb799,3_5 detailed placement,13.1,0.0,-4.4,,,1104.9,53.8%,"flow check failed: 1268 supply pins of placement buffers open; ideal clocks, slow corner"
tag-place-2,2026-12-24,foil_tag,f58a2bb,3_5 detailed placement,13.1,0.0,-4.4,,,1104.9,53.8%,"global_connect after placement; flow check and signoff --early pass; hold is pre-tree, at the SRAM address pins"
bank-place-1,2026-12-24,foil_bank,58cb799,3_5 detailed placement (failed),,,,,,,,"DPL-0004: 156 row caps and taps under the ECO partial blockage, made before the taps; RTL a8d3406"
bank-place-2,2026-12-24,foil_bank,f58a2bb,3_5 detailed placement (failed),,,,,,,,"DPL-0004: 38 row caps beside the wait queues under the blockage, made before global placement 2 um from the count store"
bank-place-3,2026-12-24,foil_bank,f58a2bb,3_5 detailed placement (failed),,,,,,,,"DPL-0004: 28 taps under the blockage, inset one halo in height; RTL c4128c8"
bank-place-4,2026-12-24,foil_bank,776719d,3_5 detailed placement,45.4,0.0,-2.3,,,4270.8,52.3%,"blockages removed before legalization; ECO regions 28% and 30% full; flow check and signoff --early pass; RTL c666077"
foil-views-gp-1,2026-12-24,foil,6000bcc,3_5 detailed placement,32.7,0.0,11.7,,,731.3,2.5%,"estimate: partitions by views of their global placement (bank 94.608 x 100.71, tag 42.876 x 96.66); N_LOCK override taken off the bank instances in a copy of the RTL; flow check: 16 unconstrained endpoints behind constant bank outputs dbg_rsp_data[45:42]"
tag-cts-1,2026-12-24,foil_tag,422d810,4_1 clock tree,-8.2,-28.7,17.7,,,,,"tree trial: SRAM clocks on register leaves, SDC re-read with the tree; input ports eng*_grant_ready and eng*_unlock_valid reach the event counters unregistered; 2496 hold buffers at a 20 ps margin"
foil-views-gp-1-grt,2026-12-24,foil,6000bcc,global route of the placed top (estimate),,,,0,,731.3,2.5%,"global route on foil-views-gp-1 before the clock tree: 0 overflow on M2 to M7, 150159 um of wire, M7 0.0% used"
bank-ci-1,2026-12-24,foil_bank,1c6e2aa,3_3 global placement,,,,,,,,"make ci-bank from synthesis: flow check and signoff --early pass on 3_3_place_gp.odb; 6 min 51 s; RTL b8aa279"
bank-place-5,2026-12-24,foil_bank,1c6e2aa,3_5 detailed placement,22.5,0.0,-2.0,,,4421.6,54.2%,"functional WNS; the flow reads +19.2 on scan_en to 4746 SE pins; 33209 cells at synthesis, 352 ICGx1; checks pass; RTL 42444ef"
tag-place-3,2026-12-24,foil_tag,1c6e2aa,3_5 detailed placement,62.1,0.0,-6.5,,,1095.5,53.4%,"engine handshakes registered ahead of the counters; worst path eng2_grant_ready to the queue SRAM read address; RTL 2501693"
tag-cts-2,2026-12-24,foil_tag,1c6e2aa,4_1 clock tree,3.8,0.0,9.8,,,,,"hold margin 10 ps: 1156 hold buffers, 8855 cells; worst path eng2_grant_ready to the SRAM read address, which loses 58 ps to the tree; RTL 2501693"
foil-ci-1,2026-12-24,foil,5e85abd,3_5 detailed placement (failed),,,,,,,,"CI in a fresh clone on global-placement views; DPL-0036: repeater wire1545 (BUFx16f) left over bank 3, beyond the legalizer's default reach"
foil-ci-2,2026-12-24,foil,5e85abd,3_5 detailed placement,49.4,0.0,11.7,,,712.8,2.5%,"estimate on global-placement views; legalizer reach 1000 sites by 200 rows; flow check passes; N_LOCK override taken off in the clone"
bank-place-6,2026-12-24,foil_bank,c0d622c,3_5 detailed placement,24.3,0.0,-2.2,,,4432.0,54.3%,"33260 cells at synthesis, 4746 flops, 352 ICGx1; RTL 2cc1d63"
bank-cts-1,2026-12-24,foil_bank,c0d622c,4_1 clock tree,14.7,0.0,9.0,,,,,"tree trial: SRAM clocks on register leaves at 356 ps against 191 ps at the clock gates; 2860 hold buffers at 10 ps margin, 36291 cells; RTL 2cc1d63"
foil-est-cts-1,2026-12-24,foil,15a1083,4_1 clock tree (failed),,,,,,,,"estimate views from the partitions' placement; insert_buffer with one load pin crashed (signal 11 in makeNewName); partition pins 1000 ps late behind the ideal-clock views' 1448 fF clock pin"
foil-est-cts-2,2026-12-24,foil,15a1083,4_1 clock tree,-105.8,-14771.9,10.5,,,,,"clock pin load of the views set to 3 fF in a run-time copy; trees balanced at 341 to 348 ps (from 128 to 385); worst path rst_core_n through the synchronizer bypass with test_mode free in the flow; 993 hold buffers"
foil-est-route-1,2026-12-24,foil,15a1083,5_1 global route (failed),-55.1,,,13,,,,"test_mode held; balance target moved with each round and ratcheted the trees to 513 to 535 ps, 1401 hold buffers; GRT-0116 with 13 overflows at the mouth of the middle channel east (M2 5, M4 6, M6 2) at 25% adjustment; WNS on the reset bound"
foil-est-route-2,2026-12-24,foil,979130b,6 GDS,,,,0,0,,,"15% layer adjustment before global route: 0 overflow, 151912 um; detailed route 0 violations after 7 passes in 26 min; GDS merged with the tag partition's earlier GDS, bank empty; delay buffer nets named like their buffers (STA-1652 on the SPEF)"
foil-ci-3,2026-12-24,foil,979130b,3_5 detailed placement (CI),,,,,,,,"fresh clone, CI=true: make check passed in 1203 s on a machine at load 15 to 27; floorplan check 78 of 78 on global-placement views"
foil-est-cts-3,2026-12-24,foil,979130b,4_1 clock tree (failed),,,,,,,,"estimate views; hold margin 30 ps: 1402 hold endpoints, RSZ-0060 max buffer count at 2188 buffers; balance at the fixed target 357 to 375 ps (from 128 to 365)"
foil-est-cts-4,2026-12-24,foil,edd9c1d,5_1 global route,,,,0,,,,"estimate views; hold margin 20 ps: 992 endpoints, 1441 hold buffers at the tree and 116 at global route; 0 overflow at 15% adjustment"
foil-prev-1,2026-12-24,foil,578517e,5_2 detailed route (stopped),,,,,,,,"final tag views (43.146 x 97.2 um, clock tree path 154 to 188 ps) with estimated bank views; trees 131 to 462 ps balanced to 462 to 476; 1418 + 66 hold buffers; stopped when the bank views came"
bank-synth-2,2026-12-24,foil_bank,8d81c6b,1 synthesis,,,,,,3684.7,,"N_LOCK 48: 29067 cells, 4314 flops (DFFHQNx1), 336 ICGx1, 4 macros; die 91.422 x 97.47 um at 53%; RTL 8d81c6b"
bank-route-1,2026-12-24,foil_bank,374458d,5_2 detailed route (stopped),7.0,0.0,10.0,0,2347,4447,58.8%,"global route M2 52% M3 52% M6 1.9%; detailed route 14410 then 2828 faults, stopped at 2347 in the third pass after 90 min, mostly M2 end-of-line; WNS and hold from the flow after global route"
tag-synth-2,2026-12-24,foil_tag,2413538,1 synthesis,,,,,,1000.0,,"7519 cells, 1523 flops (DFFHQNx1), 32 ICGx1, 4 macros; die 43.146 x 97.2 um at 53%; RTL 58ab1b3, before the grant queue's read register"
tag-route-1,2026-12-24,foil_tag,2413538,6 final and GDS,37.3,0.0,,0,0,1300,62%,"flow figures; 9071 instances with taps, 1094 hold buffers; detailed route clean in 25 min on 4 threads; views at slow, fast and typical"
bank-route-2,2026-12-24,foil_bank,578304f,5_2 detailed route (running),1.0,0.0,10.0,0,2103,4447,58.8%,"global route with M2 and M3 held back: M2 demand 77268 from 103805, M6 5093 from 2705, no overflow; detailed route 11999 then 2103 faults after two passes (52 min), still running at the end of the session; views written from 5_1_grt"
tag-signoff-1,2026-12-24,foil_tag,2413538,sign-off (whole),33.7,0.0,7.5,0,0,1258.8,32.3%,"signoff run whole, func and shift at SS and FF: FAIL on structure (test_mode unread, now allowed and passing alone) and record (no row in runs/signoff.csv yet); 26 checks pass; setup +263.3 ps at FF, hold +22.8 ps at SS"
foil-final-1,2026-12-24,foil,77788ee,6 GDS,37.6,0.0,13.9,0,0,,,"final views (bank 91.422 x 97.47 from its global route, tag 43.146 x 97.2); die 325.512 x 209.25 um; trees 129 to 486 ps balanced to 486 to 497; 1298 + 67 hold buffers; detailed route clean after 7 passes in 20 min, whole flow 36 min; bank cell empty in the GDS; figures from foil-signoff-1"
foil-signoff-1,2026-12-24,foil,f94a8a3,whole sign-off,37.6,0.0,13.9,,,,,"slack 30 of 30 (func SS setup +37.6 at eng2_grant_ready, FF hold +13.9); structure fails on AXI bits without a function (listed since); electrical slew 361 ps at the scan_in[69] port buffer; drc and lvs cannot run without the bank GDS"
foil-flat-1,2026-12-24,foil,1553501,flat timing (bank as a stub),-0.1,-0.1,8.5,,,,,"top and tag partition flat from their sign-off runs, bank as port-only stub since it has no sign-off run; func SS eng2_grant_ready to the tag queue read pointer; make flat-timing itself fails on the bank's missing files"
foil-ci-4,2026-12-24,foil,f4f4262,3_5 detailed placement (CI),144.0,0.0,11.8,,,728.0,,"CI in a fresh clone on the partitions' global-placement views, RTL 58ab1b3: 4086 cells at synthesis, 4932 placed, 1004 flops, 15.5% SLVT; worst setup path rst_core_n to its synchronizer under the reset bound; CI failed only on the floorplan check's false open of chains 89 and 90, fixed in f94a8a3"
bank-synth-3,2026-12-24,foil_bank,2e6938b,1 synthesis,,,,,,3670.1,,"RTL freeze: 29020 cells, 4316 flops (DFFHQNx1), 336 ICGx1, 4 macros"
bank-route-3,2026-12-24,foil_bank,24aa01e,6 GDS,-6.7,-46.7,,0,0,5083,60%,"shared tie cells (24 for 332 macro pins) and one free site beside every cell; densest 9 um bin after the tree 84% (95% before); detailed route 11924 2085 1611 81 6 6 0 in 1 h 55 min on 8 threads; 0 antenna; flow figures at SS, worst path lane 1 count store to wake_mark[20]; 2294 hold buffers"
bank-grt-3b,2026-12-24,foil_bank,24aa01e,5_2 detailed route (stopped),-0.3,-0.3,,0,11528,5076,60%,"as bank-route-3 with one site of padding in global placement at density 0.70; 2178 hold buffers; stopped after the first detailed pass once bank-route-3 converged"
bank-grt-3c,2026-12-24,foil_bank,24aa01e,5_2 detailed route (stopped),-4.7,-39.5,,0,,5125,60%,"as bank-route-3 with hold repair allowed the platform's HB1xp67 to HB4xp67: 326 hold cells in place of 2294; stopped in the first detailed pass once bank-route-3 converged"
tag-signoff-2,2026-12-24,foil_tag,22447c1,sign-off (whole),33.7,0.0,7.5,0,0,1258.8,32.3%,"signoff run whole with --record: 27 checks pass; record failed only because its pending row still stood (row removed, figures committed in runs/signoff.csv); 32.2 mW"
foil-trial-cts-1,2026-12-24,foil,22447c1,4_1 clock tree,,,,,,,,"top on the bank's global-route views of bank-route-3: 64 input port buffers on nets over 100 um resized to BUFx6f before the tree; 1380 hold buffers"
bank-signoff-1,2026-12-24,foil_bank,dc22dd4,sign-off (whole),-6.7,-46.7,6.1,0,0,4376.5,51.4%,"signoff run whole with --record, func and shift at SS and FF: 22 checks pass (drc, lvs, equiv, gatesim, bench, coverage, mutants, electrical, power); fail slack (setup -6.7 ps, count store to wake_mark[20]), clocks (5 clock pins 73 ps at TT against 60), ir (2.69% VDD at lane 1's count store against 1%), structure (an allowance matching nothing, since removed) and routing (its pending row, since removed); hold +6.1 ps at FF; 39.5 mW"
tag-signoff-3,2026-12-24,foil_tag,cfa3c05,sign-off (whole),33.7,0.0,7.5,0,0,1258.8,32.3%,"SIGNOFF PASS foil_tag: 28 checks pass, record within 2% of runs/signoff.csv"
foil-final-2,2026-12-24,foil,10bf4ff,6 GDS,,,,0,0,,,"top on the final bank views (bank-route-3) and the tag partition's views; 68 input port buffers on nets over 100 um resized to BUFx6f; 1514 hold buffers; detailed route clean; GDS merged with both partitions' GDS; no whole sign-off run yet"
foil-quick-2,2026-12-24,foil,e399402,sign-off (slack and electrical only),70.2,,-3.4,,,,,"signoff --only slack,electrical,structure on foil-final-2: setup +70.2 ps at SS; hold -3.4 ps at SS, scan_in[85] to u_tag/scan_in[5]; one pin 408 ps slew at SS; structure not reported"
foil-signoff-2,2026-12-24,foil,f426482,sign-off (whole),70.2,0.0,-10.3,0,0,900.85,,"signoff run whole (no --record) on foil-final-2 with the GDS merged again (the mirrored banks had stood 3.2 um off, which lvs found): 23 checks pass, drc and lvs among them; fail hold (-10.3 ps at FF, -5.0 at TT, -3.4 at SS on scan and engine port paths into the tag partition), electrical (_4212_/A on the unbuffered test_mode net, 408 ps at SS against 320), ir (3.88% VDD at u_bank1, 4.34% VSS at u_tag, against 2%) and record; levels open; 193.0 mW"
flat-1,2026-12-24,all,f426482,flat timing,-6.7,-186.8,-4.6,,,,,"make flat-timing on the netlists and SPEF of bank-signoff-1, tag-signoff-3 and foil-signoff-2, SS and FF in both modes: func SS setup -6.7 ps in each bank's count loop; hold -4.6 ps at FF in both modes, eng2_grant_ready into the tag partition, then engine 0's unlock data and scan ports; shift SS passes"
bank-route-4,2026-12-24,foil_bank,6086910,6 GDS,-0.7,-0.7,5.4,0,0,5125,60%,"M5 straps over the register files, a clock buffer for each register file clock pin (8), setup margin 20 ps; 689 + 49 hold buffers; detailed route 8734 1914 1257 33 21 20 20 0 in 2 h 16 min on 8 threads; slack from the flow's extraction at both corners as the ECO stage reads it"
bank-eco-4,2026-12-24,foil_bank,3819009,6 ECO,7.1,0.0,5.4,0,0,5125,60%,"ECO stage on bank-route-4: one Vt swap (place4735 BUFx6f LVT to SLVT), no routing; an earlier try dropped the wires of that cell's two nets (sign-off found them open) and was redone"
bank-signoff-2,2026-12-24,foil_bank,3819009,sign-off (whole),19.9,0.0,5.4,0,0,,,"signoff run whole with --record on bank-eco-4: slack, clocks and ir meet their limits and fail only on their pending rows (since removed); IR 0.91% VDD, 0.84% VSS; drc, lvs, routing, equiv, gatesim, bench, coverage and power pass"
foil-final-3,2026-12-24,foil,68e5015,6 GDS,44.8,0.0,-10.0,0,0,,,"top on the final bank views of bank-eco-4 with M7 every 5.4 um, the M8/M9 mesh at 2 um every 8 um, and test_mode buffered; 1337 + 53 hold buffers; detailed route 2076 464 316 6 1 0 in 14 min; slack from the flow's extraction at both corners, one slew violation"
foil-eco-1,2026-12-24,foil,3819009,6 ECO (rejected),-62.3,-216.9,-1.0,0,0,,,"ECO stage on foil-final-3: repair_design acted on wire-load estimates for the nets it changed (EST-0027) and put in 25 buffers; 192 hold buffers at a 20 ps margin; 458 nets rerouted clean; sign-off slack and electrical alone (foil-quick-3): setup -62.3 ps on eng2_grant_ready into the tag partition, 27 pins over the slew limit and 6 over capacitance; the stage now keeps the base layout when its result misses more"
foil-eco-2,2026-12-24,foil,1bc0f20,6 ECO (base kept),44.8,0.0,-10.0,0,0,,,"ECO stage on foil-final-3 with the guard: the repair missed more than the base layout (setup -48.1 ps, 27 slew and 6 capacitance violations at the stage's own extraction), so the base layout stands as the variant"
foil-quick-4,2026-12-24,foil,1bc0f20,sign-off (slack and electrical only),54.4,0.0,1.3,,,,,"signoff --only slack,electrical,parasitics on foil-final-3 (foil-eco-2): setup +54.4 ps at SS, hold +1.3 ps, both modes; one pin over the slew limit, _4212_/A on the test_mode net, 350 ps at SS and 330 at TT against 320"
flat-2,2026-12-24,all,1bc0f20,flat timing,3.5,0.0,5.4,,,,,"make flat-timing's script on the netlists and SPEF of bank-signoff-3 (bank-eco-4), tag-signoff-3 and foil-quick-4: passes in both modes at SS and FF; setup +3.5 ps at SS on eng2_grant_ready into the tag partition's queue read pointer, hold +5.4 ps at FF"
foil-ir-5,2026-12-24,foil,88810a2,sign-off (ir only),,,,,,,,"signoff --only ir on foil-final-3 with the M8/M9 mesh at 2 um every 8 um and M7 every 5.4 um, fed from 280 points per rail (40 bumps, 7 points each): 1.68% VDD (11.7 mV), 1.76% VSS (12.3 mV) against 2%, from 3.88% and 4.34% in foil-signoff-2"
bank-signoff-3,2026-12-24,foil_bank,3819009,sign-off (whole),19.9,0.0,5.4,0,0,4419.1,,"SIGNOFF PASS foil_bank: 28 checks pass on bank-eco-4, record within 2% of runs/signoff.csv; IR 0.91% VDD; 39.7 mW"
foil-final-4,2026-12-24,foil,f96f27f,6 final,70.5,0.0,-11.3,0,0,,,"top from synthesis to GDS with the planned test_mode and scan_en trees (3 repeaters each); detailed route 3367 to 0; flow's extraction setup +70.5 ps, hold -11.3 ps, no slew violation"
foil-repair-4,2026-12-24,foil,f96f27f,6 timing repair (base kept),-40.3,-747.0,17.3,0,0,,,"repair stage on foil-final-4: 213 hold buffers with setup violations allowed left setup at -40.3 ps at the flow's extraction; the base layout stands; a trial on sign-off's SPEF read the same -11.3 ps hold, so the stage is not used at the top"
foil-quick-5,2026-12-24,foil,f96f27f,sign-off (slack and electrical only),53.9,0.0,1.2,,,,,"signoff --only slack,electrical,parasitics on foil-final-4: every slew and load within its limit, setup +53.9 ps, hold +1.2 ps; the test_mode pending row removed"
flat-3,2026-12-24,all,b57db13,flat timing,5.4,0.0,5.4,,,,,"flat timing with the new slew and load count on foil-quick-5: FAIL, 69 pins over 320 ps at SS (43 at FF) behind the partition pins, up to 554 ps, from channel wires that the views' unlimited pins left unrepaired"
foil-final-5,2026-12-25,foil,b57db13,6 final,,,,0,0,,,"top rebuilt with set_max_transition 320 on the whole design: 389 buffers on 230 nets at placement, 1282 + 81 hold buffers, no overflow, detailed route 2831 to 0 in 13 minutes on 8 threads"
foil-quick-6,2026-12-25,foil,5bb5413,sign-off (slack and electrical only),31.8,0.0,1.1,,,,,"signoff --only slack,electrical,parasitics on foil-final-5: setup +31.8 ps (eng2_grant_ready into the tag partition), hold +1.1 ps at FF (AXI to core crossing inside the top), every slew within 320 ps"
flat-4,2026-12-25,all,5bb5413,flat timing,2.7,0.0,1.1,,,,,"flat timing on foil-quick-6, bank-signoff-3 and tag-signoff-3: PASS in both modes at SS and FF, no slew or load violation; setup +2.7 ps at SS (eng2_grant_ready into the tag queue's read pointer), hold +1.1 ps at FF"
foil-signoff-4,2026-12-25,foil,5bb5413,sign-off (whole),31.8,0.0,1.1,0,0,927.6,,"SIGNOFF PASS foil: 29 checks pass on foil-final-5 with --record; IR 1.68% VDD, 1.76% VSS; 194.1 mW; drc and lvs pass; mutants 29/30 and 20/20"
flat-5,2026-12-25,all,5bb5413,flat timing,2.7,0.0,1.1,,,,,"make flat-timing on the whole runs foil-signoff-4, bank-signoff-3 and tag-signoff-3: PASS, no slew or load violation"
mutants-bank-5,2026-12-25,foil_bank,90ad3ab,sign-off (mutants only),,,,,,,,"signoff --only mutants on foil_bank with the new bench checks: all 29 of 30, control 20 of 20; the survivor (link clock gate of lane 1 entry 29 inverted) is argued equivalent in doc/test_plan.rst"
mutants-tag-5,2026-12-25,foil_tag,90ad3ab,sign-off (mutants only),,,,,,,,"signoff --only mutants on foil_tag with the new bench checks: all 29 of 30, control 18 of 20; survivors: entry 7 of a grant input FIFO (argued equivalent) and two event counter bits reached only after 2^21 events"
clean-signoff-1,2026-12-25,all,1d9fe47,make signoff from a clean checkout (not finished),,,,,,,,"make -j2 signoff THREADS=8 in a fresh clone with an empty build/, started 00:58: foil_tag rebuilt from RTL to GDS and SIGNOFF PASS (28 checks, setup +33.7 ps, hold +7.5 ps, 32.18 mW, the figures of tag-signoff-3); four-state and the tag's scan shift pass; foil_bank was in detailed routing after two hours when the session ended, so the bank, the top and their checks did not run"
ci-fresh-5,2026-12-25,all,90ad3ab,CI (make check in a fresh clone),,,,,,,,"HOME empty, CI=true bash .ci/run: every step passed in 1990 s, on a machine that the clean make signoff also loaded"
eco-gates-1,2026-12-25,foil_bank,8a89c05,gate patch (list bit cleared at its loads),,,,,,,,"127 cells; scripts/eco_gates simulation equal to the ECO synthesis in 768 one-hot states; zero-wire arrival 1298.8 ps against 937.6 ps for the base layout, since the covered-count zero test lands at the front of the examine logic"
bank-eco-4,2026-12-25,foil_bank,8a89c05,6_eco_place (stopped),-290.0,,8.2,,,,,"cofactor grants, 141 cells; slack estimated at placement; stopped for the patch below"
eco-equiv-1,2026-12-25,foil_bank,8a89c05,equiv on the placed patch,,,,,,,,"signoff --only equiv,frozen: 138 registers and 30 macro pins differ, all for operation-kind codes that are not one-hot; frozen 5 of 5"
eco-equiv-2,2026-12-25,foil_bank,8c51dfe,equiv on the placed patch,,,,,,,,after the patch was restated as a cofactor: every register and macro pin proved but parity_q (undecided); frozen 5 of 5; 136 cells; zero-wire arrival 1048.1 ps
bank-eco-7,2026-12-25,foil_bank,8c51dfe,5_2 detailed route (stopped),-313.4,,4.5,,3879,,,"slack estimated at placement; detailed route 2365, 1793 and 4136 violations over three iterations (M1 and M2 spacing stay), stopped in the fourth"
ci-fresh-5,2026-12-25,all,4b7d4c5,make check in a fresh clone with an empty HOME,,,,,,,,".ci/run passed in 3415 s with the top sign-off run and an ECO routing trial on the machine; foil_bank_eco (stepping-1 RTL): bench 12/12, coverage 100% lines and branches, mutants 28/30 and 19/20 (survivors 7, 29 and 102)"
clean-signoff-2,2026-12-25,all,379eec4,make signoff from a clean checkout,31.8,0.0,1.1,0,0,927.6,,"make -j2 signoff THREADS=8 SIGNOFF_CORES=4 in a fresh clone with an empty build/, from 06:47: all three levels to GDS; SIGNOFF PASS at foil_tag, foil_bank and foil with the figures of tag-signoff-3, bank-signoff-3 and foil-signoff-4; four-state, scan shift on all levels, flat timing (+2.7 ps setup, +1.1 ps hold), check_targets and check_floorplan pass; the top sign-off and flat timing were run again on the same build after the session ended during the first (5 h 9 min in all)"
bank-eco-10,2026-12-25,foil_bank,98017d2,5_2 detailed route (stopped),10.5,0.0,2.6,,7098,,,"global route opened before the patch, repair at placement in two rounds (131 cells added, 133 moved); slack estimated at placement; the first detailed-route iteration over kept wires ended at 7098 violations with the same 696 M1 spacing violations as bank-eco-7, so it was stopped"
bank-eco-11,2026-12-25,foil_bank,98017d2,6 ECO (routed),-35.9,-777.9,-1.8,0,0,,,"the script of 98017d2 with every signal wire removed after the incremental global route (committed next): detailed route 12202 2172 1567 43 3 3 0 in 1 h 47 min on 10 threads; -47.7 ps setup and +3.7 ps hold after routing at the stage's own extraction, -35.9 ps and -1.8 ps after a Vt swap that also took clock-tree buffers; 11 slew violations"
bench-steppings-1,2026-12-25,all,672378d,make tb-steppings,,,,,,,,"every bench run on both steppings, the packed held-pixel record included: 18 of 18 pass on stepping 0 and 18 of 18 on stepping 1 (arrival_grant seed 13 passes on both)"
bench-bank-eco-1,2026-12-25,foil_bank_eco,672378d,sign-off (design and bench only),,,,,,,,"signoff --only design,bench on the next stepping's RTL with the packed held-pixel record: 14 of 14 design items, 15 of 15 bench runs (1906 s beside the base bank's detailed route)"
mutants-bank-eco-1,2026-12-25,foil_bank_eco,672378d,sign-off (coverage and mutants only),,,,,,,,"signoff --only coverage,mutants on the next stepping's RTL: 100% lines and branches, mutants 29 of 30 and control 20 of 20; the survivor is 7, the clock-gate case argued in doc/test_plan.rst"
bank-r5-rebuild,2026-12-25,foil_bank,505fc26,6 timing repair (GDS),7.1,,5.4,0,0,,,"the base bank from RTL to its repair stage's GDS in an empty build folder at 8 threads: detailed route 11985 2143 1438 39 21 20 20 0 as in bank-signoff-3's build; the repair stage read -0.7 ps and, after a one-cell Vt swap, +7.1 ps setup and +5.4 ps hold at the flow's extraction; not signed off again"
bank-eco-13,2026-12-25,foil_bank,505fc26,global route (stopped),-43.4,-1419.2,0.1,,,,,"placement as bank-eco-12 (+16.2 ps at placement, 133 cells added, 150 moved); on the global route's parasitics -7.8 ps; repair there gained 1.2 ps by sizing, and the incremental global route of the 47 legalized cells' nets then read -43.4 ps over 779 endpoints, so the run was stopped before its detailed route"
tag-signoff-4,2026-12-25,foil_tag,505fc26,sign-off (whole),33.7,0.0,7.5,0,0,1258.8,,"make signoff-run-tag on the tag rebuilt from RTL in an empty build folder at 8 threads: SIGNOFF PASS foil_tag, 29 passed, with the figures of tag-signoff-3 (32.181 mW); 2 h 46 min at -j 4 beside the bank's and the ECO's detailed routes"
bank-eco-14,2026-12-25,foil_bank,1c49279,6 ECO (routed),-15.8,-151.9,-0.9,0,0,4445,,"second session on bank-eco-13's global route without repair there, 12 threads: detailed route 12044 2121 1604 91 13 7 0; stage extraction -18.7 ps setup and -0.9 ps hold after routing, -15.8 ps after a 16-cell Vt swap; 0 slew; 133 cells added, 150 moved (eco-count PASS)"
bank-eco-signoff-1,2026-12-25,foil_bank,1c49279,sign-off (all but lock design bench coverage mutants gatesim power ir drc),-15.8,,-0.9,,,4445,,"SIGNOFF FAIL foil_bank_eco on bank-eco-14: 16 passed; slack fails (setup -15.8 ps at SS on lane 0's count store to lane 1's retry pointer, 19 endpoints; hold -0.9 ps at FF in the lock table, 1 endpoint), frozen fails (16 clock buffers swapped to SLVT by repair at placement), equiv open on parity_q (tool: row)"
bank-eco-15,2026-12-25,foil_bank,36ba943,global route (stopped),-6.7,-18.0,0.0,,,,,"the stage with the clock tree kept through repair: placement figures as bank-eco-12 (+16.2 ps, +0.2 ps), -6.7 ps on the global route, 132 cells added and 146 moved; stopped in its detailed route at the end of the session"
bank-eco-signoff-phys-1,2026-12-25,foil_bank,1c49279,sign-off (drc ir power only),,,,,0,,,"signoff --only drc,ir,power on bank-eco-14: drc passes (0 violations on 36 of 100 windows), IR 0.91% VDD (6.36 mV), 39.8 mW at TT"
ci-fresh-7,2026-12-25,all,0386f40,make check in a fresh clone with an empty HOME,,,,,,,,"HOME empty, CI=true bash .ci/run: every step passed in 2551 s with the machine otherwise idle after the first 15 minutes (an ECO drc run beside it); the four sign-off runs of lock, design, bench, coverage and mutants took 2395 to 2551 s"
bank-eco-16,2026-12-26,foil_bank,36ba943+,global route (stopped),-47.2,,-0.3,,,,,"the stage with the patch's AOI22x1 gates of more than six loads split into copies of five loads each (6 copies, 130 cells after the patch): +10.6 ps setup after the second repair round at placement, -47.2 ps on the global route through eco_39 (AO22x2, 21 loads, 98.8 ps) and lane 1's wake mark; stopped in its detailed route, and the split dropped"
eco-fix-trial-1,2026-12-26,foil_bank,36ba943+,6 ECO fix on bank-eco-14 (stopped),9.7,,3.6,,1876,,,"repair on bank-eco-14's extracted parasitics, 4 threads: 16 clock-tree cells back to LVT; setup -15.8 to +9.7 ps at the estimate by sizing and 4 clones; hold -1.0 to +3.6 ps by 3 buffers; with every other wire kept the detailed route left 2754 then 1876 violations (690 M1 and about 1,100 M2 spacing in both), as bank-eco-7 had; stopped"
bank-eco-17,2026-12-26,foil_bank,36ba943,6 ECO (routed),-19.9,,-0.3,0,0,,,"make bank-eco THREADS=10 with the clock tree kept through repair (the scripts of bank-eco-15): +16.2 ps at placement, -6.7 ps on the global route, detailed route 12691 2136 1611 68 23 19 19 0; -24.8 ps setup and -0.3 ps hold after routing, -19.9 ps after a 16-cell Vt swap (u_lane0.operation_word[1] to u_lane1.wake_mark[20] through eco_39, AO22x2 with 21 loads); 0 slew; 132 cells added, 146 moved"
bank-eco-fix-1,2026-12-26,foil_bank,1feab76,6 ECO fix (routed),5.0,0.0,4.6,0,0,,,"make bank-eco-fix THREADS=14 on bank-eco-17: on the extracted parasitics sizing (75 cells), 3 buffers and 4 clones (given their footprint's largest SLVT drive) took setup from -19.9 to +10.1 ps and 3 hold buffers took hold from -0.6 to +4.1 ps; the bank routed again from its guides, 12429 2245 1661 49 7 7 0; +5.0 ps setup (scan_en into a clock gate, which sign-off holds by case analysis) and +4.6 ps hold after extraction, 0 slew; eco-count PASS: 142 added, 153 moved, 12 removed"
bank-eco-signoff-part-1,2026-12-26,foil_bank,1feab76,sign-off (frozen electrical slack only),14.3,,4.6,,,,,"signoff --only frozen,slack,electrical on bank-eco-fix-1: every item passes (setup +14.3 ps at SS, hold +4.6 ps at FF, the clock tree and macros frozen, 13 electrical items); the four pending rows of bank-eco-14's slack and clock-tree misses had nothing left under them and were removed"
scan-bank-eco-1,2026-12-26,foil_bank,e2297e3,own check: scan shift simulation,,,,,,,,"make signoff-scan-bank-eco on bank-eco-fix-1's database: SCAN SHIFT PASS, 20 chains, longest 216, every chain's bits checked through the ECO netlist"
foil-eco-signoff-part-1,2026-12-26,foil,e2297e3,sign-off (frozen electrical slack only),31.8,,1.1,,,,,"signoff --only frozen,slack,electrical on the ECO top (the frozen top with bank-eco-fix-1's views and GDS): slack 30 of 30 items pass (setup +31.8 ps at SS, hold +1.1 ps at FF, the base top's figures), electrical 13 of 13; frozen errors, since the ECO top's database is the base top's file (pending row foil_eco:frozen)"
foil-eco-signoff-part-2,2026-12-26,foil,a0e23a0,sign-off (frozen electrical slack only),31.8,,1.1,,,,,"the same checks after make foil-eco-gds writes the ECO top's own database (the base top's final DEF read with the ECO bank's abstract, flow/foil/eco_top.tcl): frozen 7 of 7 (netlist, placement, clock tree, ports, pins, pin order and outline as the base top's), slack 30 of 30 (+31.8 ps at SS, +1.1 ps at FF), electrical 13 of 13: SIGNOFF PARTIAL with all three passing"
bank-eco-signoff-2,2026-12-26,foil_bank,1feab76,sign-off (whole run; gatesim still running when the record was written),14.3,,4.6,,0,,,"signoff run signoff/foil_bank_eco.toml -j 13 on bank-eco-fix-1 (scripts of 1feab76 and the configuration of e2297e3), started 04:18: after 58 min every check that had ended passed (lock, placement, grid, size, structure, macros, design, electrical, parasitics, crossings, slack, corners, frozen, exceptions, constrained, clocks, sdc, lvs, routing, coverage, bench 15/15, power, drc, ir, mutants, rtl), equiv OPEN on parity_q (the tool: row, again), antenna and rebuilt N/A; gatesim had not ended, so there is no verdict"
bank-eco-signoff-3,2026-12-26,foil_bank,a361c81,sign-off (whole),14.3,0.0,4.6,0,0,4446.1,,"signoff run signoff/foil_bank_eco.toml -j 6 on bank-eco-fix-1, 6708 s beside two other sign-off runs: SIGNOFF FAIL, 28 passed (bench 15/15, coverage, gatesim 24/24, mutants, drc, lvs, ir, power, slack, frozen and the rest), equiv OPEN on parity_q (the tool: row), record failed since runs/signoff.csv had no row for foil_bank_eco; 39.83 mW; the run with --record follows"
eco-rebuild-1,2026-12-26,foil_bank,a361c81,6 ECO (routed),-11.2,-59.8,-0.7,0,0,,,"make bank-eco THREADS=10 in a fresh clone whose build held only the base bank's stages: the base stages stood by digest; synthesis, gate patch, placement, repair and global-route timing equal to bank-eco-17's; detailed route took another course (12191 2189 1578 45 12 12 2 0) and ended at -13.9 ps setup and -0.7 ps hold, -11.2 ps after a 12-cell Vt swap, against bank-eco-17's -19.9 ps and -0.3 ps; not bit-reproducible, cause not found; bank-eco-fix not run on it"
bank-release-1,2026-12-26,foil_bank,a361c81,sign-off (whole with --release),19.9,0.0,5.4,0,0,4419.1,,"signoff run signoff/foil_bank.toml --release -j 4 on the base bank (bank-signoff-3's database), 06:10 to 09:37 beside three other sign-off runs: SIGNOFF PASS, 29 passed, record 16 of 16; 39.73 mW, IR 0.91% VDD; bench 13/13, mutants 29/30 and 20/20"
tag-release-1,2026-12-26,foil_tag,a361c81,sign-off (whole with --release),33.7,0.0,7.5,0,0,1258.8,,"signoff run signoff/foil_tag.toml --release -j 4 on the tag partition (tag-signoff-3's database), 06:10 to 09:33: SIGNOFF PASS, 29 passed, record 16 of 16; 32.18 mW, IR 0.76% VDD; mutants 29/30 and 18/20"
bank-eco-signoff-4,2026-12-26,foil_bank,7f86315,sign-off (whole with --record),14.3,0.0,4.6,0,0,4446.1,,"signoff run signoff/foil_bank_eco.toml --record -j 5 --out build/signoff/foil_bank_eco-rec on bank-eco-fix-1, 08:27 to 10:22: SIGNOFF OPEN, 28 passed, equiv open on parity_q (the tool: row), record N/A (14 figures written to runs/signoff.csv); the figures of bank-eco-signoff-3"
foil-eco-signoff-1,2026-12-26,foil,7f86315,sign-off (whole with --record),31.8,0.0,1.1,0,0,927.6,,"signoff run signoff/foil_eco.toml --record -j 5 on the ECO top, 08:27 to 10:45: SIGNOFF OPEN, 29 passed (frozen 7/7, slack, bench 16/16, coverage 100% lines and 99.7% branches, mutants 29/30 and 20/20, gatesim, drc, lvs); levels open on both partitions because it read them at its start, when the tag's release run had emptied its folder and the ECO bank's held bank-eco-signoff-3 (FAIL on record); power 162.3 mW and IR 1.43% VDD leave out the tag partition; the recorded figures were not committed; to be run again"
flat-eco-1,2026-12-26,all,7f86315,flat timing,-1.9,-1.9,1.1,,,,,"scripts/flat_timing on foil-eco-signoff-1, bank-eco-signoff-3 and tag-release-1: FAIL, setup -1.9 ps at SS in func on eng2_grant_ready into u_tag/engine[2].u_queue.read_pointer[6] (+2.7 ps in flat-5), hold +1.1 ps at FF, no slew or load over; the path lies in the frozen top and tag, its input delay starts at the mean register clock arrival (526.3 ps at a bank register)"
handoff-eco-1,2026-12-26,all,7f86315,hand-off views,,,,,,,,"make handoff-eco after foil-eco-signoff-1: 21 views in build/handoff/eco (GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, the SDC of both modes, the partitions' LEF, Liberty and netlists) with MANIFEST"
flat-6,2026-12-26,all,7f86315,flat timing,2.7,0.0,1.1,,,,,"scripts/flat_timing on the base revision's release runs (foil-release-1's extraction while it ran, bank-release-1, tag-release-1), beside flat-eco-1: PASS, +2.7 ps at SS and +1.1 ps at FF as flat-5; clk_core's input delays start at u_bank2/u_lane1.entry_free[34] at 521.8 ps, against 526.3 ps at a bank register in flat-eco-1"
foil-eco-signoff-part-3,2026-12-26,foil,39e4b99,sign-off (levels power ir only),,,,,,,,"signoff run signoff/foil_eco.toml --only levels,power,ir with bank-eco-signoff-4 and tag-release-1 in place: power 194.5 mW at TT (each bank 39.83 mW, tag 32.18 mW), IR 1.68% VDD and 1.76% VSS at the tag, levels open on the ECO bank's OPEN alone (the parity_q row); the tag item passes"
foil-release-1,2026-12-26,foil,7f86315,sign-off (whole with --release),31.8,0.0,1.1,0,0,927.6,,"signoff run signoff/foil.toml --release -j 5, 09:27 to 11:42: SIGNOFF FAIL, 28 passed; levels failed on both partitions and record on power (3.0 mW against 194.11) because the run started before bank-release-1 and tag-release-1 had written their reports, which sign-off reads at a run's start; every other check with the figures of foil-signoff-4; to be run again"
handoff-base-2,2026-12-26,all,7f86315,hand-off views,,,,,,,,"make handoff-base on foil-release-1's extraction (the database of foil-signoff-4): the base revision's views in build/handoff/base with MANIFEST"
foil-eco-signoff-2,2026-12-26,foil,8e91724,sign-off (whole with --record),31.8,0.0,1.1,0,0,927.6,,"signoff run signoff/foil_eco.toml --record -j 7 on the ECO top with bank-eco-signoff-4 and tag-release-1 in place, 12:31 to 14:50 beside foil-release-2 and an ECO routing trial: SIGNOFF OPEN, 29 passed, levels open on the ECO bank's OPEN alone (the parity_q row; the tag item passes); power 194.5 mW at TT with each bank at 39.83 mW and the tag at 32.18 mW, IR 1.68% VDD and 1.76% VSS at the tag; bench 16/16, coverage 100% lines and 99.7% branches, mutants 29/30 and 20/20, gatesim 24/24, drc, lvs, frozen 7/7; 16 figures written to runs/signoff.csv"
foil-release-2,2026-12-26,foil,8e91724,sign-off (whole with --release),31.8,0.0,1.1,0,0,927.6,,"signoff run signoff/foil.toml --release -j 6 -D build=build after bank-release-1 and tag-release-1 had ended, 12:31 to 15:00 beside foil-eco-signoff-2 and an ECO routing trial: SIGNOFF PASS, 30 passed, levels 2 of 2, record 18 of 18; 194.11 mW, IR 1.68% VDD and 1.76% VSS; the figures of foil-signoff-4"
clock-arrivals-1,2026-12-26,foil_bank,b48d19f,own report: clock arrivals,,,,,,,,"scripts/clock_arrivals on the base bank (repair) against bank-eco-fix-1 at SS: mean register clock arrival 270.05 ps against 272.04 ps, every register but 24 later, by +1.99 ps on average and up to +4.27 ps; bank-eco-17 alone read 271.11 ps; sign-off's extraction (bank-release-1, bank-eco-signoff-4) gives the same figures; fails as it should on a cut-off SPEF"
bank-eco-fix-2,2026-12-26,foil_bank,b48d19f,6 ECO fix (routed),12.9,0.0,3.8,0,0,,,"make bank-eco-fix THREADS=14 on bank-eco-17 in a clone (/var/cache, base and ECO stages copied from the main build) with the clock nets alone given their base wires back (1526 of 1606; 13 with a changed pin or cell and 67 with a changed cell under them routed from guides); detailed route 14920 3062 2590 136 25 4 4 0; +12.9 ps setup and +3.8 ps hold after extraction; not adopted"
clock-arrivals-2,2026-12-26,foil_bank,b48d19f,own report: clock arrivals,,,,,,,,"scripts/clock_arrivals on the base bank against bank-eco-fix-2: mean 271.85 ps at SS, +1.81 ps on average, every register at least +0.31 ps later, since the base clock wires ran beside rerouted neighbors (clknet_0_clk_core 10.87 fF against 10.59 fF)"
flat-fix-2,2026-12-26,all,b48d19f,flat timing,-1.2,-1.2,1.1,,,,,"scripts/flat_timing on sign-off's extraction of bank-eco-fix-2 (signoff --only parasitics), foil-eco-signoff-2 and tag-release-1: FAIL, setup -1.2 ps at SS in func on the path of flat-eco-1, hold +1.1 ps at FF; the input delays start at u_bank0/u_lock_table.entry[25].word[2] at 525.7 ps (521.8 ps in flat-6)"
bank-eco-fix-3,2026-12-26,foil_bank,d689903,6 ECO fix (stopped by the router),,,,,2188,,,"make bank-eco-fix THREADS=14 in the clone with every net that the ECO left alone given its base wire back (28172 of 31851; 672 with a changed pin or cell and 3007 within 0.3 um of a changed cell routed from guides): detailed route 10961 then 2566 (665 M1 and 1013 M2 spacing in the incremental passes, as eco-fix-trial-1), then DRT-1231 on two flop scan inputs without an access point stopped the session at 90% of the third pass with 2188 violations; the stage was taken back to bank-eco-fix-2's flow"
bank-eco-signoff-part-5,2026-12-26,foil_bank,2937b5f,"sign-off (frozen slack electrical routing drc lvs clocks parasitics only)",12.9,,3.8,,0,,,"signoff run signoff/foil_bank_eco.toml --only frozen,slack,electrical,routing,drc,lvs,clocks,parasitics -j 4 --out build/signoff/foil_bank_eco-fix2 on bank-eco-fix-2 in the main build: SIGNOFF PARTIAL with all 8 passing; setup +12.9 ps at SS (u_lane0.forward_hit to u_lane1.retry_pointer[1]), hold +3.8 ps at FF, drc 0 violations (258 rules), lvs, frozen 5/5 (clock tree 0 changes), mean clk_core arrival 271.8 ps at SS"
clean-signoff-3,2026-12-26,all,d689903,make signoff from a clean checkout (stopped),,,,,,,,"make -j2 signoff THREADS=8 SIGNOFF_CORES=4 in a fresh clone with an empty build, started 15:00: foil_tag to GDS (exit 0), four-state and the tag's scan shift simulation pass; the bank's detailed route was killed by the kernel's out-of-memory killer at 16:25, when two other routing sessions and a CI rehearsal shared the machine; stopped at 17:24 so that CI runs on a quiet machine; no verdict; its ECO fix was bank-eco-fix-3's flow, since taken back"
bank-eco-signoff-5,2026-12-26,foil_bank,2937b5f,sign-off (whole with --record; stopped),,,,,,,,"signoff run signoff/foil_bank_eco.toml --record -j 6 on bank-eco-fix-2, started 16:43 and stopped at 17:24 with its bench compiles under way, so that CI runs on a quiet machine; the folder build/signoff/foil_bank_eco holds no verdict; to be run again"
ci-fresh-6,2026-12-26,all,29715ce,CI in a fresh clone (rehearsal),,,,,,,,"HOME=(empty) CI=true .ci/run in a fresh clone, 16:21 to 17:24, beside clean-signoff-3, bank-eco-signoff-5 and a routing session (load 20 to 28 on 15 cores): FAIL, the four sign-off runs' bench, coverage and mutant compiles passed sign-off's 60-minute time-out (lock and design passed, the partitions' flow checks, early runs and check_floorplan passed); every other run was then stopped and the rehearsal made again on a quiet machine (ci-fresh-7)"
ci-fresh-7,2026-12-26,all,7bf7d5c,CI in a fresh clone (rehearsal),,,,,,,,"HOME=(empty) CI=true .ci/run in a fresh clone on a quiet machine, 17:24 to 18:06: make check exited 0 after 2474 s, every step passing (the four sign-off runs 2360 to 2474 s, tb-steppings 424 s, foil-place 773 s)"
handoff-drive-1,2026-12-26,foil,5320492,hand-off timing model (trial),,,,,,,,"the base top's fast timing model written twice from foil-release-2's FF extraction, with the func SDC as it stands and with a copy of it without its set_driving_cell line: without the driver every clock-to-output arc is 2.8 to 8.9 ps shorter (7.6 ps on average, 238 arcs) and the clock-tree paths 2.6 to 8.9 ps shorter; set_drive 0 on the inputs after the SDC left the model unchanged; flow/common/handoff.tcl now writes the models from the copy without drivers and each mode's SDC in a session of its own"
handoff-base-3,2026-12-26,foil,58a1e4f,hand-off views (make handoff-base),,,,,,,,"make handoff-base on foil-release-2 with the models written without drivers: 3 model sessions and 2 SDC sessions pass; the SDCs are unchanged, the fast model equals handoff-drive-1's without drivers, the SPEFs differ from the earlier views only in their date line"
bank-eco-signoff-6,2026-12-26,foil_bank,5320492,sign-off (whole with --record),12.9,,3.8,,0,4446.1,,"signoff run signoff/foil_bank_eco.toml --record -j 8 on bank-eco-fix-2, 18:52 to 20:52: SIGNOFF OPEN, 28 passed, open on equiv alone (parity_q undecided, the tool: row); setup +12.9 ps at SS, hold +3.8 ps at FF, drc 0, lvs, frozen, IR 0.91%, 39.82 mW; bench 15/15, coverage 100% lines (244) and branches (145), mutants 29/30 and 20/20 (survivor 7, a clock gate's inverted clock, as before); its 14 figures are in runs/signoff.csv"
drt-fix3-1,2026-12-26,foil_bank,5320492,detailed route diagnostic (two passes),,,,,2566,,,"openroad detailed_route -droute_end_iter 1 -output_drc on bank-eco-fix-3's database as it stood before its detailed route (6_eco_fix_grt.odb, every untouched net with its base wire), 6 threads: the same 10,961 and 2,566 markers as bank-eco-fix-3 and no DRT-1231 in these two passes; of the 1,678 M1 and M2 spacing markers, 1,420 lie between a clock net's shapes and the VSS or VDD rails (552 on M1, 868 on M2) and 236 between a clock net and another net; every one of the 679 nets with a non-default rule is a clock net"
drt-base-1,2026-12-26,foil_bank,5320492,detailed route diagnostic (stopped),,,,,,,,"openroad detailed_route on the base bank's final database (bank-r4, every net routed, nothing to route), 6 threads: 0 markers by 20% of its first pass and 631 by 30%; stopped at 40%, before it wrote a report, so the markers' kinds were not read"
bank-eco-fix-4,2026-12-26,foil_bank,44daa99,ECO fix trial (clone),6.3,0.0,3.5,,392,,,"make bank-eco-fix-steps in a clone with bank-eco-fix-3's kept wires (every untouched net) and, as trials in its working tree, the 679 nets' non-default rules taken off for the detailed route and put back after, and a second routing from the start once the router stopped on DRT-1231 (the net of u_lock_table.entry[32].word[0]/SI then lost its kept wire), 8 threads: the M1 and M2 spacing markers fell from 670 and 1,193 to 11 and 168 in the first pass, the second pass left 664 (2,566 with the rules on), and the router ended with 392 that it could not mend (171 M2 end-of-line keep-out, 63 shorts on M2 to M4); 1,434 clock nets kept the base geometry; setup +6.3 ps, hold +3.5 ps in the flow; mean clock arrival 279.63 ps at SS (+9.58 ps, scripts/clock_arrivals), since the nets routed again came to the LEF's spacing beside the clock wires that had lost their rule (clknet_0_clk_core_regs 16.4 fF against 12.2 fF); not taken"
clock-wires-1,2026-12-26,foil_bank,44daa99,clock wire comparison (diagnostic),,,,,,,,"an odb session decoded every clock net's wire in the base bank and in an ECO bank and compared their segments, vias and rectangles (rules and path splits left out): bank-eco-fix-2 has 827 clock nets with the base geometry and 779 with other geometry, 607 of them among the 679 nets with a non-default rule, so its detailed route routed most of the given-back clock wires with a rule again; bank-eco-fix-4 has 1,434 with the base geometry and 172 without"
foil-eco-signoff-3,2026-12-26,foil,44daa99,sign-off (whole with --record),31.8,,1.1,,0,927.64,,"signoff run signoff/foil_eco.toml --record -j 8 -D build=build on the ECO top with bank-eco-fix-2's views and GDS, started after bank-eco-signoff-6 and tag-release-1 had ended, 20:53 to 23:26: SIGNOFF OPEN, 29 passed, open on levels alone (the ECO bank's OPEN on its parity_q row; the tag item passes); setup +31.8 ps at SS, hold +1.1 ps at FF, 194.5 mW, IR 1.68% VDD and 1.76% VSS, drc (258 rules) and lvs pass, bench 16/16, coverage 100% lines and 99.7% branches, mutants 29/30 and 20/20; its 16 figures are in runs/signoff.csv (power 194.461 mW for 194.491)"
flat-eco-2,2026-12-26,all,90c1fc7,flat timing,-1.2,-1.2,1.1,,,,,"scripts/flat_timing --root build/signoff --top foil_eco --bank foil_bank_eco --tag foil_tag on the whole runs foil-eco-signoff-3, bank-eco-signoff-6 (bank-eco-fix-2) and tag-release-1: FAIL, setup -1.2 ps at SS in func on eng2_grant_ready into u_tag/engine[2].u_queue.read_pointer[6] (the figure of flat-fix-2), hold +1.1 ps at FF, shift passes, 0 slews and loads over"
handoff-eco-2,2026-12-26,foil,00833ba,hand-off views (make handoff-eco),,,,,,,,"make handoff-eco on foil-eco-signoff-3's extraction with bank-eco-fix-2's views (views_eco) and GDS: 3 model sessions written without the input driving cell and 2 SDC sessions pass; build/handoff/eco holds the merged GDS, LEF, Liberty at slow, typical and fast, netlists, SPEF per corner, an SDC per mode and the partition abstracts, with MANIFEST"
bank-eco-fix-6,2026-12-26,foil_bank,44daa99,ECO fix trial (clone; stopped),,,,,976,,,"make bank-eco-fix-steps in the clone of bank-eco-fix-4 with every untouched net's base wire, the non-default rules kept, and the kept clock wires given to the router as FIXED wiring (made ROUTED again after routing), 8 threads, 21:45 to 00:21: first pass 9,061 markers with 9 M1 and 178 M2 spacing, second 839; DRT-1231 at the third pass on u_lock_table.entry[32].word[0]/SI, whose net then lost its kept wire; the second routing from the start went 9,551, 1,317 and 976 at 80% of its third pass when it was stopped before landing, so that CI runs on a quiet machine; no timing or clock arrivals read; the trial's flow is kept outside the repository"
