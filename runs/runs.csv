run,date,commit,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),cells,utilization (%),notes
r16a,2026-12-24,e3860f0,3_place,-234.1,-44225,-10.5,not routed,not routed,7154 cells + 7820 macros,46436,41.8,"REGIONS 16; middle column 210 um, unit areas from register names only; no setup repair after placement; WNS and TNS are func = mbist = capture at SS, shift +4408; hold is FF with ideal clocks before any hold repair; RTL of the run not yet committed (first committed in de21e3f)"
r16b,2026-12-24,e3860f0,3_place,-105.9,-5180,-10.4,not routed,not routed,7254 cells + 7820 macros,47241,42.0,"REGIONS 16; unit areas by connectivity, columns at even density (middle 173 um); setup repair after placement; all 148 failing endpoints in u_walk; shift +4368; SLVT 9.3%; RTL of the run not yet committed (first committed in de21e3f)"
r16c,2026-12-24,e3860f0,3_place,-62.1,-287,-10.7,not routed,not routed,7177 cells + 7820 macros,46834,41.8,"REGIONS 16; same netlist and flow SDC as r16b; middle narrowed to 50% cell density (92.5 um), per-bank walk trackers counted with the banks; 17 failing endpoints, port wires into u_walk; shift +4409; SLVT 7.7%; RTL of the run not yet committed (first committed in de21e3f)"
r20a,2026-12-24,0153266,3_place,-2.4,-18,-10.2,not routed,not routed,7544 cells + 7820 macros,48949,42.8,"REGIONS 20; flow SDC holds resets inactive and counts test_mode from clk_cfg, so the flow's repair no longer stalls on reg_ack; 8 endpoints in u_aw_result; shift +4455; SLVT 6.8%; walk RTL of the run not yet committed (committed in 97815ad)"
r20b,2026-12-24,97815ad,3_place,0.4,0,-9.9,not routed,not routed,7529 cells + 7820 macros,48763,42.8,"REGIONS 20; RTL with the shorter walk level-1 address path; setup met in func, mbist and capture at SS, shift +4446; 12 chains of 770-771 flops, 4 lockup latches; SLVT 7.1%"
r20c,2026-12-24,2f799a5,3_place,-2.3,-7,-11.5,0 (global route probe before the tree),not routed,7621 cells + 7820 macros,49199,43.1,"REGIONS 20; RTL with one bus register in each of the nine collars; func = mbist = capture at SS, shift +4450; 8 endpoints within 2.3 ps (u_regfile, u_walk, u_aw_missq); 12 chains of 781-782 flops, 6 lockup latches; SLVT 7.0%; early sign-off in runs/r20_placement.rst"
r21a,2026-12-24,ad92c62,4_cts (stopped during repair),-63.2,not measured,-288.3 (before repair),not routed,not routed,not measured,not measured,not measured,"REGIONS 20; tree builder default: the 162 clock gates on a tree of their own about 200 ps ahead of the registers; setup before repair -328.5 ps, 496 failing endpoints, TNS -17,670 ps; repair stalled at -63 ps on ar_valid into the slot gates and was stopped; runs/r21_clock_route.rst; clock-tree settings of the run not yet committed (committed in 60db0be)"
r21b,2026-12-24,ad92c62,6_final (GDS),-35.1,-240,-62.3,0,0,8851 cells + 7820 macros,63128,46.5,"REGIONS 20; tree without insertion delay; sign-off figures with extracted parasitics: setup -35.1 ps at SS in func/mbist/capture (32 endpoints), hold -46.7 SS / -54.0 TT / -62.3 FF, shift hold -190.6 ps; router markers 0, drc 0 beyond stock rules; IR 1.52%; power 54.0 mW; clock skew clk_fab 241 ps, port skew 101.5 ps, clock slew 141 ps at TT; SLVT 6.86%; global route 0 overflow, M2 28.2%; SIGNOFF FAIL; runs/r21_clock_route.rst; clock-tree and routing settings of the run not yet committed (committed in 60db0be)"
t22a,2026-12-25,baa9c49,4_1_cts_tree (tree only; no repair),not measured,not measured,not measured,not routed,not routed,not measured,not measured,not measured,"REGIONS 20; tree experiment from r21's placed database: split gates, insertion delay (kept); arrivals at the register clock pins with placement parasitics: clk_fab 289-377 ps at SS, ungated 321-376; clk_cfg 181-211, tck 117-122; runs/r22_clock_tree.rst; flow/icg_split.tcl of the run not yet committed (first committed in 80e9ca7) (tree experiment; earlier records called it r22a)"
t22b,2026-12-25,baa9c49,4_1_cts_tree (tree only; no repair),not measured,not measured,not measured,not routed,not routed,not measured,not measured,not measured,"REGIONS 20; tree experiment from r21's placed database: split gates, -no_insertion_delay; arrivals at the register clock pins with placement parasitics: clk_fab 302-433 ps at SS, ungated 302-357; runs/r22_clock_tree.rst; flow/icg_split.tcl of the run not yet committed (first committed in 80e9ca7) (tree experiment; earlier records called it r22b)"
t22c,2026-12-25,baa9c49,4_1_cts_tree (tree only; no repair),not measured,not measured,not measured,not routed,not routed,not measured,not measured,not measured,"REGIONS 20; tree experiment from r21's placed database: r22a with -balance_levels; arrivals at the register clock pins with placement parasitics: clk_fab 289-377 ps, no change; runs/r22_clock_tree.rst; flow/icg_split.tcl of the run not yet committed (first committed in 80e9ca7) (tree experiment; earlier records called it r22c)"
t22d,2026-12-25,baa9c49,4_1_cts_tree (tree only; no repair),not measured,not measured,not measured,not routed,not routed,not measured,not measured,not measured,REGIONS 20; tree experiment from r21's placed database: r22a with register clusters of 12 within 30 um; arrivals at the register clock pins with placement parasitics: clk_fab 289-397 ps; runs/r22_clock_tree.rst; flow/icg_split.tcl of the run not yet committed (first committed in 80e9ca7) (tree experiment; earlier records called it r22d)
t22e,2026-12-25,baa9c49,4_1_cts_tree (tree only; no repair),not measured,not measured,not measured,not routed,not routed,not measured,not measured,not measured,REGIONS 20; tree experiment from r21's placed database: r22d with -balance_levels; arrivals at the register clock pins with placement parasitics: clk_fab 289-397 ps; runs/r22_clock_tree.rst; flow/icg_split.tcl of the run not yet committed (first committed in 80e9ca7) (tree experiment; earlier records called it r22e)
t22f,2026-12-25,baa9c49,4_1_cts_tree (tree only; no repair),not measured,not measured,not measured,not routed,not routed,not measured,not measured,not measured,REGIONS 20; tree experiment from r21's placed database: r22a with gate clusters of 2 within 30 um; arrivals at the register clock pins with placement parasitics: clk_fab 319-454 ps; runs/r22_clock_tree.rst; flow/icg_split.tcl of the run not yet committed (first committed in 80e9ca7) (tree experiment; earlier records called it r22f)
t22g,2026-12-25,baa9c49,4_1_cts_tree (tree only; no repair),not measured,not measured,not measured,not routed,not routed,not measured,not measured,not measured,"REGIONS 20; tree experiment from r21's placed database: r22a with gate clusters within 50 um; arrivals at the register clock pins with placement parasitics: clk_fab 289-377 ps, no change; runs/r22_clock_tree.rst; flow/icg_split.tcl of the run not yet committed (first committed in 80e9ca7) (tree experiment; earlier records called it r22g)"
t22h,2026-12-25,baa9c49,4_1_cts_tree (tree only; no repair),not measured,not measured,not measured,not routed,not routed,not measured,not measured,not measured,REGIONS 20; tree experiment from r21's placed database: r22a with gate clusters of 8 within 40 um; arrivals at the register clock pins with placement parasitics: clk_fab 318-417 ps; runs/r22_clock_tree.rst; flow/icg_split.tcl of the run not yet committed (first committed in 80e9ca7) (tree experiment; earlier records called it r22h)
r22,2026-12-25,5180da9,6_final (GDS),-67.9,-2073,-28.6 (shift FF); -3.8 (func FF),0,0,8509.9 cells + 7820.4 macros,56555,45.5,"REGIONS 20; r20c's placement; 163 clock gates split to 478; global route 0 overflow, 18.1%; detailed route 31 min on 12 threads, 0 markers; whole sign-off run SIGNOFF FAIL on slack (setup -67.9 ps SS, 89 endpoints; hold -3.8 ps func FF, -28.6 ps shift FF), clocks (slew 64.6 ps at TT on 1 pin), electrical (11 pins over 320 ps); port skew, port buffers, structure, crossings, mutants pass; power 54.8 mW, IR 1.54%; runs/r22_clock_tree.rst; flow/icg_split.tcl, span 40 um; tree on the pins' nets; tck and clk_cfg balanced to clk_fab"
r22e,2026-12-25,da77208,6_final (GDS),-28.6,-173,-28.5 (shift FF); +4.0 (func FF),0,0,8567.3 cells + 7820.4 macros,57041,45.7,"REGIONS 20; ECO of r22 at extracted parasitics: 6 clock gates sized up, 26 slew buffers, 55 hold buffers, 136 cells resized; global route 0 overflow; detailed route 41 min on 8 threads, 0 markers; whole sign-off run SIGNOFF FAIL: open slack (setup -28.6 ps SS on 23 endpoints; shift hold -28.5 ps FF on 7), open clocks (slew 63.2 ps at TT on 6 pins); electrical slew met; clk_fab skew 79.0 ps SS; SLVT 7.96%; power 54.8 mW, IR 1.54%; runs/r22_clock_tree.rst; flow/eco.tcl from r22, routed again from global route"
r22f,2026-12-25,19f1e7c,6_final (GDS),-47.4,-370,+2.0 (flow); every sign-off hold item met,0,0,not measured,not measured,not measured,"REGIONS 20; second ECO, first with the stale crossing hold cuts removed: 7 hold buffers, 1 clock gate sized up; routed again, 0 markers; whole sign-off run (not recorded) SIGNOFF FAIL on slack (setup -47.4 ps SS, 18 endpoints), electrical (6 pins over 320 ps) and clocks (port skew 55.3 ps); all hold passes; r22e stays the reference; runs/r22_clock_tree.rst; flow/eco.tcl with flow/flow_sdc.tcl, from r22e"
t23a,2026-12-25,b92489d,4_1_cts_tree (tree only; no repair),not measured,not measured,not measured,not routed,not routed,not measured,not measured,not measured,"REGIONS 20; tree experiment on r22's placed database (old RTL): leaves balanced by delay buffers to the 90th percentile of the leaf means (flow/clock_balance.tcl), 654 buffers; clk_fab spread at SS 70.0 to 35.0 ps, at TT 60.0 to 35.7 ps (placement parasitics, flow/tree_report.tcl); runs/r23_closure.rst"
t23b,2026-12-25,b92489d,4_1_cts_tree (tree only; no repair),not measured,not measured,not measured,not routed,not routed,not measured,not measured,not measured,"REGIONS 20; tree experiment as t23a at the 98th percentile, 931 buffers; clk_fab spread 30.7 ps SS, 29.2 ps TT; 1,646 clock pins over 60 ps at SS; runs/r23_closure.rst"
t23c,2026-12-25,b92489d,4_1_cts_tree (tree only; no repair),not measured,not measured,not measured,not routed,not routed,not measured,not measured,not measured,"REGIONS 20; tree experiment as t23b with gate parts of 16 registers (kept), 1,201 buffers; clk_fab spread 28.9 ps SS, 27.4 ps TT; 187 clock pins over 60 ps at SS; runs/r23_closure.rst"
r22i,2026-12-25,b92489d,6_final (GDS),-149.7,-706,"+2.7 (flow, FF)",0,0,not measured,not measured,not measured,"REGIONS 20; ECO of r22e's routed database (old RTL) with the guides kept and margins in ps: repair reached +10.1 ps setup, +10.0 ps hold; routed along the old guides, 0 markers; sign-off timing and clocks only (not recorded): setup -149.7 ps on an HB1xp67 wire buffer that the repair had added on a 31 fF net (0.59 ns slew), 14 slew pins over 320 ps; runs/r23_closure.rst"
r22j,2026-12-25,0d15e1e,6_final (GDS),-6.9,-30,"+3.4 (flow, FF); every sign-off hold item met",0,0,not measured,not measured,not measured,"REGIONS 20; ECO of r22e's routed database as r22i with the hold cells kept out of slew and setup repair: 35 clock gates sized up, repair +10.1 ps setup and +10.0 ps hold, routed along the old guides, 0 markers; sign-off timing and clocks only (not recorded): setup -6.9 ps SS (8 endpoints, u_ar_missq.wr_sid to u_aw_missq.wr_sid), all hold met, clock slew 54.1 ps at TT, clk_fab port skew 38.5 ps, 22 slew pins at FF up to 0.329 ns; runs/r23_closure.rst"
r23,2026-12-25,2c7722d,5_route (routed; GDS made later for the drc probe),-25.3,-575,"-12.1 (flow, FF)",0,0 (drc check passed on its GDS),8841.7 cells + 7820.4 macros,not measured,46,"REGIONS 20; clean make signoff from a fresh clone of 2c7722d, later commits 0d15e1e, ac5b000, 0fd758d, 3ce35c1 fast-forwarded before the stages they touch; closure RTL (2334584); 163 gates split to 753 parts of 16, 1,769 leaf delay buffers, clk_fab spread 28.3 ps at SS at the tree stage; tree-stage setup -8.5 ps, hold +13.2 ps with 6,220 hold buffers; first global route overflow 4 on M6 over bank 2's data macro, 0 with M6 at a 15% reserve; detailed route 0 markers; figures at extracted parasitics from the ECO's first report; runs/r23_closure.rst"
r23e,2026-12-25,3ce35c1,6_final (GDS),-8.4 (outputs -35.5),-670,"+3.5 (FF, every mode)",0,"34,731 routing markers; deck V1.M2.EN.2 21,802 and others",8841.7 cells + 7820.4 macros,43962 (without buffers and ties),46,"REGIONS 20; ECO stage of r23: 2 clock gates sized up, 1,070 cells resized, hold and slew buffers, repair +7.4 ps setup, +10.1 ps hold; routed along r23's guides, router 0 markers; whole sign-off run SIGNOFF FAIL (22 passed; routing, drc, lvs, slack failed; goals open): setup -8.4 ps SS on 8 endpoints, output setup -35.5 ps on 30, all hold met, electrical met, clock slew 49.1 ps TT, port skew 25.6 ps, power 63.2 mW, IR 1.79% (2.99% at 1.25 times the stated load, derived); clk_fab skew 75.7 ps SS; SLVT 8.70%; scan shift 12 passed, four-state pass, TAP MBIST 9 of 9; database written after the extraction, the cause of the markers (probe r23y); runs/r23_closure.rst"
r23y,2026-12-25,3ce35c1,probe of r23's 6_final.odb,not measured,not measured,not measured,not routed again,"routing check 5 of 20 items (corner spacing M2 816, M3 5,109)",not measured,not measured,not measured,"probe: r23's routed database, which passes the routing check (6 of 6), read, extracted with extract_parasitics and written again; the routing check then fails as r23e's does, so the ECO's markers come from writing its database after the extraction; runs/r23_closure.rst"
r23f,2026-12-25,6737222,6_final (GDS),-43.5,-306,"+3.9 (FF, every mode)",0,"0 (routing 6 of 6 items, drc and lvs pass)",8842.1 cells + 7820.4 macros,not measured,46.4,"REGIONS 20; ECO of r23's routed database written before its extraction; setup repair in three rounds with a new extraction after each, no gate cloning, pin swaps or buffer removal (buffering still allowed): -7.9 ps after each round (sizing at its end on u_walk.g_mt[3]); 420 new or resized cells, 954 touched nets; sign-off --only layout,timing and --only decks (not recorded): setup -43.5 ps SS on 17 endpoints (aw_valid to u_aw_ingress.ing_page[0] through the repair's split buffers split19396 and split19395, 70 ps once routed), output setup met, hold met, clock slew 48.9 ps TT, port skew 40.5 ps, electrical met, power 63.2 mW, IR 1.79%; runs/r24_closure.rst"
r23s,2026-12-25,6737222,probe of r23e's 6_final.odb,+12.0 at g_mt[3] (worst elsewhere unchanged),not measured,+1.7 (flow),not routed again,not routed again,not measured,not measured,not measured,"probe: the ECO's useful-skew step (flow/eco_skew.tcl) on r23e's final database at its own SPEF, not written back: 29 BUFx2 ahead of the parts of u_walk.g_mt[2].u_mt_gate and u_walk.g_mt[3].u_mt_gate; g_mt[3].entry_r[31] -8.4 to +7.6 ps before and +12.0 ps after a new extraction; worst hold +3.5 to +1.7 ps; runs/r24_closure.rst"
r24,2026-12-25,6737222,5_route (routed),-25.3 (flow),-575 (flow),"-12.1 (flow, FF)",0,0,8845.1 cells + 7820.4 macros (after its ECO),not measured,46.4,"REGIONS 20; clean make signoff from a fresh clone of 6737222 with build/ on an empty folder; a1a50af (flow/eco.tcl only) and 0cd8ac2 (records and pending) fast-forwarded before the ECO stage; synthesis netlist, placed and tree databases equal r23's bit for bit (1,769 leaf delay buffers, clk_fab spread 28.3 ps at SS at the tree stage, tree-stage setup -8.5 ps, hold +13.2 ps); global route without overflow, detailed route 0 markers (45 minutes on 8 threads); figures at extracted parasitics from its ECO's first report; runs/r24_closure.rst"
r24e,2026-12-25,a1a50af,6_final (GDS),-7.4,-10,"+3.5 (FF, every mode)",0,0 (routing 6 of 6 items; drc and lvs pass),8845.1 cells + 7820.4 macros,58891 placed (47704 synthesised),46.4,"REGIONS 20; ECO stage of r24 (make signoff): 2 clock gates sized up; setup round 1 sized and swapped Vt on 206 cells (-7.6 ps at extracted parasitics), useful skew on u_walk.g_mt[2] and g_mt[3] (29 parts, +7.4 ps), round 2 no gain; 169 + 19 hold buffers, 43 slew buffers; routed along r24's guides, 0 markers; ECO's own figure after routing +1.4 ps; whole sign-off run with --record: SIGNOFF FAIL, 25 passed, failed slack only (setup -7.4 ps SS on 3 endpoints, tu_ar_ready to u_ar_ingress.free_one_q behind ECO hold buffer hold19263), goals open (outline); hold +3.5 ps, clock slew 49.1 ps TT, port skew 40.5 ps, electrical met, power 63.2 mW, IR 1.79% (2.99% VDD / 2.73% VSS at 1.25 times the stated load, derived); mutants 26 of 30 and 19 of 20, coverage 98.2% / 95.2%; project checks: SLVT 8.75%, floorplan and scan targets met, clk_fab skew 75.1 ps SS / 64.1 ps FF (MISS), scan shift 12 passed, four-state pass, TAP MBIST 9 of 9; runs/r24_closure.rst"
r24f,2026-12-25,eb1366f,6_final (GDS),+6.5,0,"+1.7 (FF, every mode)",0,0 (routing 6 of 6 items; drc and lvs pass),8855.2 cells + 7820.4 macros,58994 placed (47704 synthesised),46.5,"REGIONS 20; second ECO pass, on r24e's routed database (make eco FLOW_VARIANT=r24f ECO_FROM=r24e in the clean clone, then make signoff-run and signoff-checks): 11 slew buffers, 4 + 42 hold buffers, 67 cells sized (54 Vt), useful skew on u_aw_ingress.g_slot[5..7] and u_walk.g_mt[3] (46 parts); repair +6.9 ps setup, flow figure once routed +6.5 ps; whole sign-off run with --record: SIGNOFF OPEN, 26 passed, only the outline goal open (pending); setup +6.5 ps SS, hold +1.7 ps FF, shift setup +4.47 ns, clock slew 49.2 ps TT, port skew 41.8 ps, electrical met, power 63.4 mW, IR 1.79% (2.99% VDD / 2.73% VSS at 1.25 times the stated load, derived); mutants 26 of 30 and 19 of 20, coverage 98.2% / 95.2%; project checks: SLVT 8.84%, floorplan and scan targets met, clk_fab spread 87.4 ps SS / 69.9 ps FF (MISS), scan shift 12 passed, four-state pass, TAP MBIST 9 of 9; views: check 4 misses on output arcs (19.69 ps SS, 25.54 ps FF), top level 15 of 15 pins routed; runs/r24_closure.rst"
r25,2026-12-25,2c33866,5_route,"-25.3 (flow figure at extracted parasitics, read by the first ECO pass)",-574.5,-12.1 (flow figure),0,0,as r24 (same routed database),47704 synthesised,,"REGIONS 20; clean make signoff FLOW_VARIANT=r25 FLOW_CORES=8 from a fresh clone of 2c33866, build/ on an empty cache folder; 2a4df32 (bench, mutant proof and a Makefile target only, no flow input) fast-forwarded while the first ECO pass ran, before the sign-off run; synthesis netlist, placed, tree and routed databases equal r24's bit for bit; global route 0 overflow, detailed route 0 markers; 190 minutes end to end on 8 threads; runs/r25_release.rst"
r25e,2026-12-25,2c33866,6_final (GDS),-6.5 (flow figure read by the second pass),-23.5,+3.4 (flow figure),0,0,,,,"REGIONS 20; first ECO pass of r25 with the current useful skew rule (it was not run this way in r24e): 2 clock gates sized up, 43 slew buffers, 169 + 24 hold buffers, 215 cells sized or swapped in Vt, useful skew on u_walk.g_mt[2] and g_mt[3] (29 parts) then g_mt[3] again (15 parts); repair figure +7.4 ps; own figure once routed +4.7 ps; no sign-off run of its own; runs/r25_release.rst"
r25f,2026-12-25,2a4df32,6_final (GDS),+18.7,0,"+2.5 (FF, every mode)",0,0 (routing 6 of 6 items; drc and lvs pass),8856.6 cells + 7820.4 macros,58960 placed (47704 synthesised),46.5,"REGIONS 20; second ECO pass of make signoff: 10 slew buffers, 11 + 39 hold buffers, 34 cells sized or swapped in Vt, useful skew on u_aw_ingress.g_slot[5..7] and u_walk.g_mt[2] (45 parts); repair figure +5.8 ps, own figure once routed +16.6 ps; whole sign-off run with --record: SIGNOFF OPEN, 26 passed, only the outline goal open (pending); setup +18.7 ps SS (aw_valid to u_aw_ingress.ready_q), outputs +33.8 ps, shift +4.47 ns, hold +2.5 ps FF, clock slew 48.1 ps TT, port skew 26.4 ps, electrical met, power 63.37 mW, IR 1.79% VDD / 1.63% VSS (2.99% VDD / 2.73% VSS at 1.25 times the stated load, derived); mutants 27 of 30 and 19 of 20, coverage 98.2% / 95.2%; project checks: SLVT 8.78%, floorplan and scan targets met, clk_fab spread 91.1 ps SS / 68.6 ps FF (MISS), scan shift 12 passed, four-state pass, TAP MBIST 9 of 9, drop at load pass; runs/r25_release.rst"
r25f-ir,2026-12-26,449963c,stated-load map on r25f's final database,,,,,,,,,"make ir-stated-load equivalent (flow/ir_stated_load.py on r25f's whole sign-off run and final database): 99.44 mW at 1.25 times the stated load; 4.762% VDD, 4.631% VSS (MISS against 3%; release 1.0's one-ratio figure 2.99% superseded), worst point at a rail end beside bank 0's data macro, 22.1 of 33.3 mV between M5 and M2; M5 pitch trials on r25f's placement by flow/ir_grid_trial.tcl: 5.4 um 4.76/4.63%, 2.7 um 2.90/2.80%, 2.16 um 2.15/2.24% (chosen, global route 0 overflow), 1.8 um 2.31/2.14%; runs/r25f_ir_load.rst"
r26,2026-12-26,449963c,5_route,+4.0 (flow figure after repair at global route),,+15.0 (flow figure),0,0,8831.1 cells + 7820.4 macros (r26g),47704 synthesised,,"REGIONS 20; M5 straps every 2.16 um (5.4 um before); make signoff FLOW_VARIANT=r26 FLOW_CORES=8 from a clean clone of 449963c, build/ on an empty cache folder, no change while it ran; synthesis netlist equal to r25's; global route 0 overflow (M5 11.47%, M3 27.01% of capacity used); detailed route 0 violations in 44 minutes, peak 28.1 GB; 76 minutes to the routed database; runs/r26_release.rst"
r26e,2026-12-26,449963c,6_final (GDS),-1.5 (flow figure),-1.5,+8.4 (flow figure),0,0,,,,"REGIONS 20; first ECO pass: read -59.5 ps at its extraction, repaired to +9.0 ps (1 clock gate sized, useful skew on u_walk.g_mt[3], 10 parts, 499 cells new or resized); no sign-off run of its own; runs/r26_release.rst"
r26f,2026-12-26,449963c,6_final (GDS),-0.66 (sign-off; flow figure +8.7),-0.66,"+9.6 (FF, every mode)",0,0,,,,"REGIONS 20; second ECO pass: read +4.1 ps, ended at +5.3 ps (useful skew on u_aw_ingress.g_slot[7], 11 parts, 61 cells new or resized); whole sign-off run with --record: SIGNOFF FAIL, 25 passed, setup -0.66 ps at SS on aw_valid to u_aw_ingress.ready_q (func, mbist, capture), outline goal open; IR 1.21% VDD / 1.24% VSS, at 1.25 times the stated load 2.10% / 2.29% (make ir-stated-load); project checks: SLVT 8.12%, clk_fab spread 69.0 / 53.9 ps (MISS), scan shift 12 passed, four-state pass, TAP MBIST 9 of 9; runs/r26_release.rst"
r26g,2026-12-26,23f026f,6_final (GDS),+2.1,0,"+9.6 (FF, every mode)",0,0 (routing 6 of 6 items; drc and lvs pass),8831.1 cells + 7820.4 macros,58688 placed (47704 synthesised),46.4,"REGIONS 20; last-miss stage (make eco-swap, flow/eco_swap.tcl) on r26f: u_aw_ingress.ready_q swapped to SDFHx1_ASAP7_75t_SL in place, hold 9.58 ps at FF after; make signoff at 23f026f in the same clone found r26 to r26f up to date and ran the stage, the sign-off run and the checks; whole sign-off run with --record: SIGNOFF OPEN, 26 passed, only the outline goal open (pending); setup +2.1 ps SS, outputs +31.2 ps, shift +4.48 ns, hold +9.6 ps FF, clock slew 53.7 ps TT, port skew 38.4 ps, electrical met (315.2 ps), power 62.96 mW, IR 1.21% VDD / 1.24% VSS, at 1.25 times the stated load 2.10% / 2.29%; mutants 27 of 30 and 19 of 20, coverage 98.2% / 95.2%; project checks: SLVT 8.12%, floorplan and scan targets met, footprint of release 1.0 PASS, clk_fab spread 69.0 ps SS / 53.9 ps FF (MISS), scan shift 12 passed, four-state pass, TAP MBIST 9 of 9, drop at the stated load pass; views check PASS (late and early, largest gap 0.22 ps); runs/r26_release.rst"
r26g-shift,2026-12-26,ba8e23d,shift timing of r26g (no rebuild),,,,,,,,,"r26g's final database and extraction read in shift at SS and FF with release 1.1's and the corrected shift constraints: mode check 1,494 stopped clock arcs and 6,817 of 9,506 registers without their active edge before, 0 and 0 after (func, capture, mbist 0 and 0); project's session 6,690 endpoints timed before, 21,677 after, no miss (setup +4,057.33 ps SS at a clock gate's SE, hold +22.75 ps SS, +9.58 ps FF; worst new crossing hold +72.49 ps SS, +13.19 ps FF); sign-off --only timing on r26g with the corrected file: 8 of 8 timing checks pass, shift hold and output figures equal 1.1's, shift setup 4.057 ns (was 4.485 ns on a data pin), 747 gate enable checks added; no exception and no hold step needed; runs/r26g_shift.rst"
r27,2026-12-26,bcd819f,5_route,+4.0 (flow figure after repair at global route),,+15.0 (flow figure),0,0,8831.1 cells + 7820.4 macros (r27g),47704 synthesised,,"REGIONS 20; release run of release 1.2: make signoff FLOW_VARIANT=r27 FLOW_CORES=8 from a clean clone of bcd819f, build/ on an empty cache folder, no fast-forward, nothing reused, no change while it ran; synthesis netlist, placed and tree databases equal to r26's to the byte; global route 0 overflow; detailed route 0 violations in 45 minutes, peak 27.8 GB; 78 minutes to the routed database; global route and routed databases' bytes differ from r26's with equal DEF (make compare-runs); runs/r27_release.rst"
r27e,2026-12-26,bcd819f,6_final (GDS),-1.5 (flow figure),-1.5,+8.4 (flow figure),0,0,,,,"REGIONS 20; first ECO pass, content equal to r26e (DEF and netlist equal to the byte, SPEF but its date, GDS but its record dates); no sign-off run of its own; runs/r27_release.rst"
r27f,2026-12-26,bcd819f,6_final (GDS),-0.66 (mode constraints at SS; flow figure +8.7),-0.66,+9.6 (FF),0,0,,,,"REGIONS 20; second ECO pass, content equal to r26f; the last-miss stage read -0.66 ps at SS on aw_valid to u_aw_ingress.ready_q, as on r26f; runs/r27_release.rst"
r27g,2026-12-26,bcd819f,6_final (GDS),+2.1,0,"+9.6 (FF, every mode; shift +22.7 SS, +9.6 FF with every register clocked)",0,0 (routing 6 of 6 items; drc and lvs pass),8831.1 cells + 7820.4 macros,58688 placed (47704 synthesised),46.4,"REGIONS 20; layout of release 1.2, content equal to r26g; last-miss stage swapped u_aw_ingress.ready_q to SLVT (hold 9.58 ps at FF after); whole sign-off run with --record: SIGNOFF OPEN, 26 passed, only the outline goal open; setup +2.1 ps SS, outputs +31.2 ps, shift setup +4.057 ns SS at a clock gate's SE (was 4.485 ns on a data pin with 1.1's constraints), shift outputs +4.468 ns, hold +9.6 ps FF, timed endpoints 84,495 (83,748 in r26g: 747 gate enable checks added), clock slew 53.7 ps TT, port skew 38.4 ps, electrical met (315.2 ps), power 62.96 mW, IR 1.21% VDD / 1.24% VSS, at 1.25 times the stated load 2.10% / 2.29%; mutants 27 of 30 and 19 of 20, coverage 98.2% / 95.2%; project checks: mode check PASS (0 stopped arcs, 9,506 of 9,506 register clock pins with their active edge, four modes at SS and FF), SLVT 8.12%, floorplan and scan targets met, footprint PASS, clk_fab spread 69.0 ps SS / 53.9 ps FF (MISS, pending), scan shift 12 passed, four-state pass, TAP MBIST 9 of 9, drop at the stated load pass; views check PASS (largest gap 0.22 ps), views-top 15 of 15 pins, 0 markers; runs/r27_release.rst"
r27t,2026-12-26,3d906b1 (working tree),6_final (GDS),-324.4,,+8.5 (FF),0,0,,,,"REGIONS 20; lock ECO trial on r27g (make lock-eco FLOW_VARIANT=r27t LOCK_FROM=r27g FLOW_CORES=8, working tree, r27g hard-linked): 140 generic endpoints changed, 259 patch gates, 158 dead gates removed, 58 repair buffers; whole block routed again along the old guides, 0 violations; setup -324.4 ps SS (115 endpoints, the patch cones and u_aw_ingress.ready_q -5.0), hold +8.5 FF; sign-off: frozen 7 of 7, equivalence failed (numbered registers), gate simulation failed in test=ecc (clock gate parts kept the old enable); scan shift 12 of 12; runs/r27t_lock_trial.rst"
r27u,2026-12-26,3d906b1 (working tree),stopped in ECO pass,,,,,,,,,"flow's ECO pass on r27t, stopped during its repair because r27t is wrong in function; runs/r27t_lock_trial.rst"
r27v,2026-12-26,c969983 (working tree),6_final (GDS),-324.0,,"+7.0 (FF, every mode)",0,0,,,,"REGIONS 20; lock ECO second trial on r27g with the numbered registers renamed and the clock gate parts moved with their gates (205 parts): 259 patch gates, 317 removed (61 buffers of the parts' old enables), 36 repair buffers, 10 start cells resized (1 moved); routed again along the old guides, 0 violations, 0 antenna violations; setup -324.0 ps SS on 308 endpoints, all in u_regfile (the patch's cones and the parts' enables; 211 pins over the slew limit at SS); u_aw_ingress.ready_q +5.2 ps; hold +7.0 FF; sign-off SIGNOFF FAIL, 24 passed: frozen 7 of 7, bench 17 of 17, gate simulation 24 of 24, rtl 7 of 7, crossings, LVS, DRC, routing, power, IR pass; failed slack, electrical, record (no ssf_lock row yet) and equiv (68 registers undecided, none differing); frozen figures cells_added 296, cells_removed 317, cells_resized 10, cells_moved 1, nets_rerouted 30409; scan shift 12 of 12; runs/r27t_lock_trial.rst"
r28,2026-12-27,b0a6392,5_route,-20.3 (flow figure read by the first ECO pass),,-4.2 (flow figure),0,0,,,,"REGIONS 20; release run of release 1.2.1 on the RTL of d4f395e (sync marks on requests parked with a fault code, no refuse during the fab reset): make signoff FLOW_VARIANT=r28 FLOW_CORES=8 from a clean clone of b0a6392, build/ on an empty cache folder; global route 0 overflow; detailed route 0 violations; 114 minutes to the routed database; runs/r28_release.rst"
r28e,2026-12-27,b0a6392,6_final (GDS),-36.2 (flow figure),-762.8,+8.7 (flow figure),0,0,,,,"REGIONS 20; first ECO pass: repaired to +16.4 ps before routing (3 clock gates sized, useful skew 28 parts, 84 hold buffers, 425 cells new or resized), routed -36.2 ps; ar_sid[9] to u_aw_ingress.ready_q through a 151 ps hold buffer at the port -28.9 ps at SS in func; runs/r28_release.rst"
r28f,2026-12-27,b0a6392,6_final (GDS),-10.2 (flow figure; -13.7 at SS in func),-12.9,+9.5 (flow figure),0,0,,,,"REGIONS 20; second ECO pass: +17.3 ps before routing (useful skew 38 parts, 33 hold buffers, 202 cells new or resized), routed -10.2 ps; at SS in func -13.7 ps on tu_ar_ctx[11] (output paths of the AR verdict select), which b0a6392's last-miss stage could not mend; runs/r28_release.rst"
r28g,2026-12-27,6d31502,6_final (GDS),+5.4,0,"+9.5 (SS and FF, every mode; shift +9.5 with every register clocked)",0,0 (routing 6 of 6 items; drc and lvs pass),8723.5 cells + 7820.4 macros,57398 placed (46783 synthesised),,"REGIONS 20; layout of release 1.2.1 (RTL of d4f395e); last-miss stage extended to output paths and paths into SLVT flops, in rounds: -13.7 ps on tu_ar_ctx[11] to +5.4 ps with 8 flops and 46 gates to SLVT, hold +9.55 ps at FF; whole sign-off run with --record: SIGNOFF OPEN, 26 passed, only the outline goal open; outputs +29.8 ps, shift setup +4.103 ns, clock slew 44.8 ps TT, port skew 34.0 ps, electrical 278.6 ps, power 62.82 mW, IR 1.24% VDD / 1.27% VSS, at 1.25 times the stated load 2.21% / 2.36%; gate-level bench 24 of 24 with both mends' cases; mutants 27 of 30 and 19 of 20, coverage 97.8% / 94.7%; mode check PASS, SLVT 7.90%, clk_fab spread 92.9 ps SS / 71.0 ps FF (MISS, pending), scan shift 12 passed, four-state pass, TAP MBIST 9 of 9; views check PASS (0.28 ps), views-top 15 of 15; footprint FAIL (564 north and south pins 0.96 to 1.25 um west of release 1.0's); runs/r28_release.rst"
