row,date_time_utc,commit,level,run_kind,setup_wns_ss_ps,tns_ss_ps,hold_worst_ps,overflow_first_final,violations,area,result,record,source
1,2026-12-22 22:40,working tree after 69cbf16 (route stages landed in 25f26ac),pme_pod,global route trial,25.0,0.0,8.9,0 / 0,-,53.82 % util. (core 17123.8 um2),"pass, no overflow",-,scratch log
2,2026-12-22 22:41-22:43,working tree after 69cbf16,pme_top,"sign-off --early (netlist, partition views)",-,-,-,-,-,-,FAIL sdc: partitions derated 5 % with a typical view only (at least 10 % each way),-,sign-off log
3,2026-12-22 22:45,working tree after 5c6f444,pme_pod,"sign-off --only lock,design",-,-,-,-,-,-,"PARTIAL, 2 of 2 checks pass",-,sign-off log
4,2026-12-22 22:46-22:47,working tree after d6f4ff1,pme_pod,sign-off --early (netlist),-,-,-,-,-,-,"PARTIAL, sdc, constrained and exceptions pass (9786 endpoints)",-,sign-off log
5,2026-12-22 22:48-22:50,working tree after d6f4ff1,pme_top,"sign-off --early (netlist, partition views)",-,-,-,-,-,-,"PARTIAL, sdc, constrained and exceptions pass",-,sign-off log
6,2026-12-22 22:49-22:51,working tree after d6f4ff1 (route stages landed in 25f26ac),pme_pod,"layout, clock tree to detailed route (stopped)",24.9,0.0,9.6,0 / 0,-,-,"fail: detailed route stopped, 1,024 pins of the table SRAMs have no access point",pod_route.rst,"stage log, make log"
7,2026-12-22 23:11,working tree after f6fab3a,pme_top,"scratch trial, global route (stopped)",-263.1,-16575.5,-44.3,36179 / -,-,-,"fail: first global route overflow 36,179, stage stopped",-,scratch log
8,2026-12-22 23:14,working tree after 046a8c7,pme_top,"scratch trial, global route with layer adjustments A",-144.5,-,-42.3,208,-,-,fail: overflow 208 (adjustments not logged),-,scratch log
9,2026-12-22 23:14,working tree after c58fc16,pme_top,"scratch trial, global route with layer adjustments B",-144.5,-,-43.6,0,-,-,"no overflow, setup still negative (adjustments not logged)",-,scratch log
10,2026-12-22 23:15-23:16,working tree after c58fc16,pme_top,"scratch trial, global route with layer adjustments C",-151.3,-,-48.0,0,-,-,"no overflow, setup still negative (adjustments not logged)",-,scratch log
11,2026-12-22 23:22,working tree after 62688c7,pme_top,"scratch probe, global route and clock tree repair",-168.5,-,-25.9,-,-,-,"probe of clock arrival after global route, no stage written",-,scratch log
12,2026-12-22 23:22-23:27,working tree after 62688c7,pme_top,"scratch trial, clock tree to global route (stopped)",-150.3,-21081.7,-19.0,0 / -,-,82.72 % util. at clock tree (core 106892 um2),"fail: second global route stopped after repair (-159.2 ps setup, 5,894 hold buffers)",top_global_route.rst,scratch log
13,2026-12-22 23:29-23:30,working tree after 62688c7,pme_pod,"scratch trial, clock tree to detailed route, SRAM origins moved from y 3.510 to 3.504 um before detailed route",51.6,0.0,8.3,0 / 0,0,53.71 % util. (core 17123.8 um2),"pass, 0 router violations",pod_route.rst,scratch log
14,2026-12-22 23:31-23:32,working tree after 62688c7 (route stages landed in 25f26ac),pme_pod,"layout, clock tree to detailed route (stopped)",31.2,0.0,9.0,0 / 0,-,-,"fail: detailed route stopped, 1,024 SRAM pins have no access point",pod_route.rst,"stage log, make log"
15,2026-12-22 23:48-23:49,working tree after 8d48f8c (macro track alignment landed in e1c2c9e),pme_pod,"layout, floorplan to detailed route",60.7,0.0,9.0,1 / 0,0,-,pass,"pod_route.rst, wire_rc_and_margins.rst","stage log, make log"
16,2026-12-22 23:50-00:33,working tree after 8d48f8c (layout of row 15),pme_pod,sign-off whole,73.1,-,9.3,-,"0 DRC, 0 router","53.56 % util., cell 3944.9 um2 (sign-off)","SIGNOFF FAIL: structure (scan_mode unread), electrical (5 unbuffered ports), mutants 14/30 and 10/20, record (no row)",pod_route.rst,sign-off log
17,2026-12-22 23:51-23:52,working tree after 8d48f8c,pme_pod,"layout, floorplan to detailed route (rerun)",60.7,0.0,9.0,1 / 0,0,-,"pass, same figures as row 15",-,"stage log, make log"
18,2026-12-22 23:52-23:54,working tree after 8d48f8c (bench landed in e54d812),pme_top,"sign-off --only lock,design,bench",-,-,-,-,-,-,"PARTIAL, 3 of 3 pass (1000 lookups per kcycle, 7 cycles, 64000 bytes per kcycle)",bench_reset_and_apb.rst,sign-off log
19,2026-12-22 23:54-00:02,working tree after 8d48f8c,pme_top,"layout, floorplan to global route",-38.6,-218.9,-46.9,71 / 1494,-,-,"fail: global route overflow 1,494",top_global_route.rst,stage log
20,2026-12-22 23:54-00:08,e54d812,pme_top,"sign-off --only coverage,mutants",-,-,-,-,-,-,FAIL mutants: 24 of 30 (bar 85 %) and 11 of 20 control (bar 70 %); coverage pass,mutants.rst,sign-off log
21,2026-12-23 00:05,working tree after e54d812,pme_top,"scratch probe, global route of the top",-111.1,-470.8,-22.3,74,-,-,probe of clock arrival growth on global routes,-,scratch log
22,2026-12-23 00:17,working tree after 7b50978,pme_top,"scratch probe, global route with the 657 clock nets on M5 to M7",-76.7,-349.9,-17.8,76,-,-,"overflow 76, taken back",top_global_route.rst,scratch log
23,2026-12-23 00:18-00:20,working tree after 7b50978 (flow changes landed in e1c2c9e),pme_pod,"layout, clock tree to detailed route",34.3,0.0,9.5,0 / 0,0,-,pass,-,"stage log, make log"
24,2026-12-23 00:21-00:24,working tree after 7b50978,pme_top,"layout, floorplan to global route",-3990.9,-6094.7,-0.5,86 / 77,-,82.97 % util. (stage log),fail: global route overflow 77,top_global_route.rst,"stage log, make log"
25,2026-12-23 00:28,working tree after 7b50978,pme_top,"scratch trial, global route with 150 congestion iterations on the saved overflow database",-,-,-,90,-,-,"fail: overflow 90, taken back",top_global_route.rst,scratch log
26,2026-12-23 00:29-00:30,working tree after 7b50978,pme_pod,"layout, clock tree to detailed route (rerun)",34.3,0.0,9.5,0 / 0,0,-,"pass, same figures as row 23",-,"stage log, make log"
27,2026-12-23 00:31-00:33,working tree after 7b50978,pme_top,"layout, floorplan to global route",-3544.6,-5088.7,2.6,307 / 317,-,83.13 % util. (stage log),fail: global route overflow 317,-,"stage log, make log"
28,2026-12-23 00:38-00:39,working tree after 6cec5ba (flow changes landed in e1c2c9e),pme_pod,"layout, detailed placement to detailed route",44.5,0.0,9.0,0 / 0,0,-,pass,-,"stage log, make log"
29,2026-12-23 00:40-00:42,working tree after 6cec5ba,pme_top,"layout, floorplan to global route",46.5,0.0,6.3,15 / 19,-,83.16 % util. (stage log),fail: global route overflow 19,top_global_route.rst,"stage log, make log"
30,2026-12-23 00:45-00:46,working tree after 6cec5ba,pme_top,"layout, macro placement to global route",-11.6,-11.6,3.7,218 / 235,-,83.16 % util. (stage log),fail: global route overflow 235,top_global_route.rst,"stage log, make log"
31,2026-12-23 00:45-00:46,working tree after 2743124,pme_top,"sign-off --only lock,design,bench",-,-,-,-,-,-,"PARTIAL, 3 of 3 pass",-,sign-off log
32,2026-12-23 00:46-00:54,working tree after 2743124 (tests landed in 8a913a6),pme_top,"sign-off --only coverage,mutants",-,-,-,-,-,-,"PARTIAL, pass: mutants 28 of 30 and 19 of 20 control, lines 99.4 %",mutants.rst,sign-off log
33,2026-12-23 00:49-00:52,working tree after 2743124,pme_top,"layout, floorplan to global route (stopped)",20.5,0.0,5.5,-,-,-,"fail: first global route stopped with an error, figures are the clock tree's",top_global_route.rst,"stage log, make log"
34,2026-12-23 00:53-00:55,working tree after 2743124,pme_top,"layout, floorplan to global route",-4.0,-4.0,4.0,252 / 223,-,83.23 % util. (stage log),fail: global route overflow 223,top_global_route.rst,"stage log, make log"
35,2026-12-23 00:57-00:58,working tree after 2743124,pme_pod,"layout, clock tree to detailed route (rerun)",44.5,0.0,9.0,0 / 0,0,-,"pass, same figures as row 28",-,"stage log, make log"
36,2026-12-23 00:57-01:02,8a913a6,pme_pod,"sign-off --only bench,mutants",-,-,-,-,-,-,"FAIL mutants: 17 of 30 (bar 85 %), control 15 of 20 passes",-,sign-off log
37,2026-12-23 00:59-01:01,working tree after 2743124,pme_top,"layout, floorplan to global route",47.6,0.0,7.0,7 / 3,-,83.14 % util. (stage log),fail: global route overflow 3,top_global_route.rst,"stage log, make log"
38,2026-12-23 01:02-01:03,working tree after 8a913a6,pme_pod,"layout, clock tree to detailed route (rerun)",44.5,0.0,9.0,0 / 0,0,-,"pass, same figures as row 28",-,"stage log, make log"
39,2026-12-23 01:03-01:05,working tree after 8a913a6,pme_top,"layout, clock tree to global route",29.4,0.0,6.6,0 / 1,-,83.15 % util. (stage log),fail: global route overflow 1,top_global_route.rst,"stage log, make log"
40,2026-12-23 01:05-01:07,working tree after 8a913a6,pme_top,"sign-off --early (placed, placed partition views)",-,-,-,-,-,-,"PARTIAL, placement, sdc, constrained and exceptions pass (37848 endpoints)",-,sign-off log
41,2026-12-23 01:06,working tree after 8a913a6 (landed in e1c2c9e),pme_pod,"layout, global route to detailed route (changed nets rerouted)",43.4,0.0,8.9,0 / 0,0,-,pass,pod_route.rst,"stage log, make log"
42,2026-12-23 01:07-01:09,working tree after 8a913a6,pme_top,"layout, floorplan to global route",50.4,0.0,7.0,113 / 132,-,83.25 % util. (stage log),fail: global route overflow 132,top_global_route.rst,"stage log, make log"
43,2026-12-23 01:10-01:25,working tree after 8a913a6 (layout of row 41),pme_pod,"sign-off --only slack,electrical,clocks,routing",55.7,-,8.2,-,0 router,-,"PARTIAL, 4 of 4 pass",pod_route.rst,sign-off log
44,2026-12-23 01:30,e1c2c9e,pme_pod,sign-off whole (no verdict),-,-,-,-,-,-,no result: the log stops after three not-applicable lines,-,sign-off log
45,2026-12-23 01:31-01:33,working tree after e1c2c9e (landed in 41a71d5),pme_pod,"layout, pin placement to detailed route",52.5,0.0,7.7,0 / 0,0,53.69 % util. (stage log),pass,-,"stage log, make log"
46,2026-12-23 01:34-01:47,working tree after e1c2c9e (layout of row 45),pme_pod,"sign-off --only slack,electrical,clocks,routing",68.7,-,8.0,-,0 router,-,"PARTIAL, 4 of 4 pass",-,sign-off log
47,2026-12-23 01:35-01:40,working tree after e1c2c9e,pme_top,"layout, floorplan to global route (stopped)",55.0,0.0,5.7,-,-,-,"fail: first global route stopped with an error, figures are the clock tree's",top_global_route.rst,"stage log, make log"
48,2026-12-23 01:46-01:51,working tree after e1c2c9e (landed in 41a71d5 and e91bf28),pme_top,"layout, floorplan to detailed route",89.2,0.0,4.8,0 / 0,0,82.81 % util. (stage log),pass,top_global_route.rst,"stage log, make log"
49,2026-12-23 01:55-02:12,working tree after e1c2c9e (layout of row 48),pme_top,"sign-off --only slack,electrical,clocks,routing",-3852.7,-30190,5.6,-,0 router,-,"FAIL: slack (8 shift-mode outputs from rst_n, worst hbm_swr_valid), electrical (2 slew pins, apb_pready port), clocks (TT slew 64.8 ps)",-,sign-off log
50,2026-12-23 01:57-02:03,working tree after e1c2c9e (tests landed in 3749340),pme_pod,sign-off --only mutants,-,-,-,-,-,-,"PARTIAL, pass: 27 of 30 and 18 of 20 control",-,sign-off log
51,2026-12-23 02:07-02:09,working tree after 41a71d5,pme_top,"sign-off --only lock,design,bench",-,-,-,-,-,-,"PARTIAL, 3 of 3 pass",-,sign-off log
52,2026-12-23 02:09-02:17,working tree after 41a71d5 (tests landed in 3749340),pme_top,"sign-off --only coverage,mutants",-,-,-,-,-,-,"PARTIAL, pass: 28 of 30 and 19 of 20 control",-,sign-off log
53,"2026-12-23, between 02:21 and 02:36","3749340 (layout of 41a71d5, row 45)",pme_pod,sign-off whole --record,68.7,-,8.0,-,"0 DRC, 0 router","53.69 % util., cell 3950.89 um2 (sign-off)","SIGNOFF PASS, 27 checks pass",-,"pme_pod_signoff.txt, signoff.csv"
54,"2026-12-23, between 02:34 and 03:00",e91bf28 (layout of row 48),pme_top,sign-off whole --record,85.2,-,5.6,-,"0 DRC, 0 router","cell 5028.86 um2, core 111187 um2 (sign-off)","SIGNOFF FAIL: structure (3 unread APB inputs), crossings (90 unlisted), electrical (2 slew pins, apb_pready port), ir (VDD 1.654 %, VSS 1.573 %, at most 1.5), clocks (TT slew 64.8 ps)",top_eco.rst,"pme_top_signoff.txt, signoff.csv"
55,"2026-12-23, between 02:42 and 03:01","after 3028a05, which listed the crossings (the record names 0c198bb); layout of row 48",pme_top,"sign-off --only structure,crossings",-,-,-,-,-,-,"PARTIAL, structure 7 of 7 and crossings 5 of 5 pass",-,pme_top_signoff.txt
56,2026-12-23 02:48,working tree after 3028a05 (ECO landed in c045263),pme_top,"ECO on the routed top, first try",89.2,0.0,-14.9,-,0,-,fail: hold -39.8 ps at SS and -14.9 ps at FF,top_eco.rst,stage log
57,2026-12-23 02:48,working tree after 3028a05 (ECO landed in c045263),pme_top,ECO on the routed top,89.2,0.0,0.4,-,0,-,pass,top_eco.rst,stage log
58,2026-12-23 02:49,working tree after 3028a05 (ECO landed in c045263),pme_top,ECO on the routed top (rerun),89.2,0.0,0.4,-,0,-,"pass, same figures as row 57",-,stage log
59,2026-12-23 02:49,working tree after 3028a05 (ECO landed in c045263),pme_top,ECO on the routed top (rerun),89.2,0.0,0.4,-,0,-,"pass, same figures as row 57",-,stage log
60,"2026-12-23, before 02:57",before 08a50e6,pme_top,"CI dry run, flow to global placement and early checks",-,-,-,-,-,-,"fail: floorplan check found no partition centres, view stage needed partition views",-,commit 08a50e6 message
61,2026-12-23 02:59-03:00,working tree after 0c198bb,pme_top,"sign-off --only lock,design",-,-,-,-,-,-,"PARTIAL, 2 of 2 pass",-,sign-off log
62,2026-12-23 03:09-03:14,working tree after 20d6064 (ECO landed in c045263),pme_top,"sign-off --only slack,electrical,clocks,routing on the ECO layout (no verdict)",-,-,-,-,-,-,"FAIL electrical 13 of 15 (the two pending rows had nothing left to fail), slack 42 of 42 and routing 6 of 6 pass, log ends before clocks",top_eco.rst,sign-off log
63,2026-12-23 03:36-03:56,590a711,pme_top,sign-off --only clocks on the ECO layout,-,-,-,-,-,-,OPEN: clock slew at TT 60.9 ps on 2 of 7549 pins (at most 60),top_eco.rst,sign-off log
64,2026-12-23 04:21-04:31,590a711,pme_top,sign-off --only ir on the first pass's ECO layout (partition power missing),-,-,-,-,-,-,"FAIL pending row: 1.03% with no partition power, the partition run was not on that GDS",top_ir_drop.rst,sign-off log
65,2026-12-23 04:25,working tree after 058639a,pme_pod,"layout to global route (margins 90/35/25, M3 0.3)",76.2,0.0,20.0,1 / 1,-,52.82 % util.,FAIL overflow 1 on M3 in the lookup channel,closure_layout.rst,stages.txt
66,2026-12-23 04:28,working tree after 058639a,pme_pod,layout to detailed route (M3 0.25),57.7,0.0,17.9,0 / 0,0,52.82 % util.,pass,closure_layout.rst,stages.txt
67,2026-12-23 04:36,working tree after 058639a,pme_top,layout to global route (margin 25),25.4,0.0,15.0,0 / 0,-,-,FAIL gate: 22.5 ps against the 25 ps margin,closure_layout.rst,stages.txt
68,2026-12-23 04:38-04:41,working tree after 058639a,pme_top,layout to ECO (repair 5 ps past the margin),71.5,0.0,11.8,0 / 0,0,-,pass; clock slew 46.6 ps any corner,clock_slew.rst,stages.txt
69,2026-12-23 04:45-04:47,working tree after 058639a,pme_top,"layout to global route (margins 135/95/60, HB1xp67 port buffers)",50.2,0.0,15.0,1 / 1,-,82.69 % util.,FAIL overflow 1 at the channel's north mouth; pclk left 2 pins on its port,closure_layout.rst,stages.txt
70,2026-12-23 04:53-04:54,working tree after 058639a,pme_top,layout to global route (hold cells barred),58.0,0.0,15.0,0 / 0,-,-,FAIL gate: two clock gate enables under the 60 ps margin,closure_layout.rst,stages.txt
71,2026-12-23 05:03-05:04,working tree after 058639a,pme_top,layout to global route (hold margin 10),45.3,0.0,10.0,0 / 0,-,-,FAIL gate: 44.7 ps against 60,closure_layout.rst,stages.txt
72,2026-12-23 05:09-05:12,"working tree after 058639a, landed in 0a57d5d",pme_top,"layout to ECO (area price 40, second repair pass)",80.6,0.0,7.7,0 / 0,0,-,pass; ECO found nothing to change,closure_layout.rst,stages.txt
73,2026-12-23 05:17-05:28,0a57d5d,pme_top,"sign-off --only ir, old grid, partition at 17.49 mW",-,-,-,-,-,-,"OPEN 1.65% VDD, 1.57% VSS (limit 1.5)",top_ir_drop.rst,sign-off log
74,2026-12-23 05:29-05:40,0a57d5d,pme_top,"sign-off --only ir, new grid, partition at 17.49 mW",-,-,-,-,-,-,"0.67% VDD, 0.66% VSS: passes its bar (the run failed only on the pending row, since removed)",top_ir_drop.rst,sign-off log
75,2026-12-23 05:17-05:53,0a57d5d (synthesis of an earlier commit's constraints),pme_pod,"sign-off, whole",+78.3,-,+18.9,-,0,4065 um2 cells,FAIL record only (figures moved); 28 passed,-,sign-off log
76,2026-12-23 05:40-05:51,working tree after 10063c8,both,layout with the joint wire RC table of a238f8b,+70.0 / +90.4,0.0,17.8 / 7.9,0 / 0,0,-,"pass (stale synthesis, see next row)",-,stages.txt
77,2026-12-23 05:56-06:00,10063c8,both,make signoff from a clean clone,"96.3 (top, global route)",0.0,10.0,1 / 1,-,82.96 % util.,"FAIL top global route: overflow 1 at the channel's north mouth, about 1,600 cells placed in the channel",closure_layout.rst,make log
78,2026-12-23 06:04-06:08,working tree after 10063c8,pme_top,layout with soft blockages over the channel,46.3,0.0,10.0,0 / 0,-,-,FAIL gate: u_lp_merge.u_output_gate ENA 46.3 ps against 60,rc_correlation.rst,stages.txt
79,2026-12-23 06:19-08:04,fd9bf9e,both,"make signoff from a clean clone (synthesis to GDS, both sign-offs, project checks)",+103.3 / +61.9,0.0,+17.3 / +8.7,0 / 0,0,54.3 % util. (partition),"partition SIGNOFF PASS (28 passed); top SIGNOFF FAIL, electrical port_buffers: presetn with no buffer (28 passed); every project check passed",closure_layout.rst,make log
80,2026-12-23 06:30-06:44,fd9bf9e,both,"wire RC and margin measurement on the closing layouts (rc-check, margins-check)",-,-,-,-,-,-,"FAIL bars: 58.3% and 41.8% of nets within 10%, 5 and 40 paths over 5%; margin check: 3 shifts past their margins, no endpoint missing sign-off",rc_correlation.rst,correlation log
81,2026-12-23 07:07-08:45,3209f1a,both,"make signoff from a clean clone (synthesis to GDS, both sign-offs, project checks)",+103.3 / +61.9,0.0,+17.3 / +8.7,0 / 0,0,54.3 % util. (partition),SIGNOFF PASS at both levels (28 and 29 passed); see the README for the project checks,closure_layout.rst,make log
82,2026-12-23 07:34-07:55,bd555d6,both,.ci/run on a clean clone with an empty HOME,-,-,-,-,-,-,"12 passed, 0 failed in 1,291 s",-,CI log
83,2026-12-23 08:03-08:18,3209f1a,both,wire RC and margin measurement on the closing layouts,-,-,-,-,-,-,as for fd9bf9e: the same figures,rc_correlation.rst,correlation log
84,2026-12-23 08:22-08:27,3209f1a,both,make handoff on the closing build,-,-,-,-,-,-,"complete, 23 files",-,runs/handoff.txt
85,2026-12-23 08:47-09:03,09c38b5,both,.ci/run on a clean clone with an empty HOME,-,-,-,-,-,-,"12 passed, 0 failed in 964 s",-,CI log
86,2026-12-23 08:24-08:45,7873903 (build of 3209f1a),both,signoff run --release on the closing build,+103.3 / +61.9,-,+17.3 / +8.7,-,0,-,SIGNOFF PASS at both levels (29 and 30 passed),-,runs/release.txt
87,2026-12-23 12:18-12:24,e36879d (build as copied),pme_top,wire RC check on the current top (before figures of the route plan),-,-,-,-,-,-,"FAIL both bars: 41.8% within 10%, 40 of 200 paths over 5% (worst 17.4%)",top_route_plan.rst,correlation log
88,2026-12-23 12:34-12:41,dd207a0,pme_top,layout to detailed route: swap bus crossings on M5-M6 (read) and M4-M5 (write),+85.3 (global route),0.0,+10.0,0 / 0,"123,474",-,FAIL detailed route: 61343 M6 shorts in the SRAM channels,top_route_plan.rst,stages log
89,2026-12-23 12:42-12:46,working tree after dd207a0,pme_top,layout to global route: crossings on M4-M6,+93.4,0.0,+10.1,1 / 1,-,-,FAIL overflow 1 (M5) at the north mouth of the channel between the pods,top_route_plan.rst,stages log
90,2026-12-23 12:46-12:52,212f524,pme_top,layout to detailed route: crossings on M4-M7,+65.2 (global route),0.0,+10.2,0 / 0,"126,037 (first pass)",-,"stopped: 70,466 M6 shorts in the band's rows beside the SRAM row",top_route_plan.rst,stages log
91,2026-12-23 13:00-13:04,c6ad3bf,pme_top,layout to global route: swap data registers at their pins,+65.2,0.0,+10.1,1 / 1,-,83.23 % util.,FAIL overflow 1 (M3) at the south mouth of the east half's first SRAM channel,top_route_plan.rst,stages log
92,2026-12-23 13:04-13:08,c6ad3bf (scratch route without the gate),pme_top,detailed route of row 91's global route,+82.4,0.0,+8.7,1 / 1,0,-,"FAIL both bars: 42.1% within 10%, 13 of 200 paths over 5% (worst 13.2%); no swap data path among the 200",top_route_plan.rst,scratch log
93,2026-12-23 12:47-12:55,7b6e7ac and 8ce669a (layouts of the build of 3209f1a),both,hand-off timing from the delivered files,+103.3 / +62.0,-,+17.3 / +8.7,-,-,-,"at 7b6e7ac 12,283 top endpoints untimed in shift (clock gate condition, fixed in 8ce669a); at 8ce669a every session clean but pod shift setup 11.9 ps under sign-off's at SS (reference pin picked without the gated registers, fixed in 6c1370e)",runs/handoff_timing.rst,build/handoff/timing.txt
94,2026-12-23 13:01-13:15,6c1370e and eee5e93 (layouts of the build of 3209f1a),both,hand-off timing from the delivered files,+103.3 / +62.0,-,+17.3 / +8.7,-,-,-,"every session clean, each figure within 0.7 ps of sign-off's",runs/handoff_timing.rst,build/handoff/timing.txt
95,2026-12-23 12:17-12:22,29a0857,both,"layout, floorplan to ECO, clock gate latency at placement, margins of e36879d",+73.0 / +72.4,0.0,+16.4 / +8.6,0 / 0 and 1 / 0,0,-,"pass, routed without violations",setup_margins.rst,stage log
96,2026-12-23 12:24-12:39,52ccffd (layout of row 95),both,margin measurement (extraction of the routed levels),-,-,-,-,-,-,"shifts kept as tech/margin_passes/latency-52ccffd.tsv; enables' median placement shift +49.1 / +73.8 ps, from +110.3 / +182.1",setup_margins.rst,correlation log
97,2026-12-23 12:42-12:48,d292029,both,"layout, floorplan to ECO, margins 125/65/60 and 140/45/30",+89.5 / +79.1,0.0,+18.5 / +8.2,0 / 0 and 0 / 0,0,-,"pass, routed without violations",setup_margins.rst,stage log
98,2026-12-23 12:49-13:00,d292029 (layout of row 97),both,margin measurement and check of the table of d292029 (extraction of the routed levels),-,-,-,-,-,-,"check FAIL: pme_top global route, in_data[19] +70.3 ps beyond 60 ps; every endpoint that met its margin met the extraction's slack; shifts kept as tech/margin_passes/margins-d292029.tsv",setup_margins.rst,correlation log
99,2026-12-23 13:00-13:05,a3ed0bf,both,"layout, floorplan to ECO, margins 125/65/80 and 140/45/30",+89.5 / +78.9,0.0,+18.5 / +8.2,0 / 0 and 0 / 0,0,-,"pass, routed without violations; top global route +75.0 ps (a clock gate enable), data +103.3 ps at the gate",setup_margins.rst,stage log
100,2026-12-23 13:06-13:17,a3ed0bf (layout of row 99),both,margin measurement and check of the table of a3ed0bf (extraction of the routed levels),-,-,-,-,-,-,"check FAIL: pme_top clock tree, req_tag[6] +65.3 ps beyond 65 ps; every endpoint that met its margin met the extraction's slack; shifts kept as tech/margin_passes/margins-a3ed0bf.tsv",setup_margins.rst,correlation log
101,2026-12-23 13:17-13:22,132dff2,both,"layout, floorplan to ECO, margins 125/75/80 and 140/45/30",+103.7 / +66.2,0.0,+18.6 / +9.1,0 / 0 and 0 / 0,0,-,"pass, routed without violations; top clock tree +67.0 ps and global route +37.4 ps (clock gate enables of the copy engine), data +110.4 ps at the gate",setup_margins.rst,stage log
102,2026-12-23 13:30-13:35,12a1319,both,"layout, floorplan to ECO, margins 125/75/85 and 135/45/35",+87.3 / +92.7,0.0,+18.9 / +7.4,0 / 0 and 0 / 0,0,-,"pass, routed without violations; not measured against extraction",setup_margins.rst,stage log
103,2026-12-23 13:35-14:41,0dc85c3,both,"make signoff from a clean clone (synthesis to GDS, both sign-offs, project checks)",+99.7 / +71.1,0.0,+15.3 / +7.5,0 / 0,0,54.3 % util. (partition),"SIGNOFF PASS at both levels (28 and 29 passed), every project check passed, 3,952 s",setup_margins.rst,make signoff log
104,2026-12-23 13:37-13:55,0dc85c3,both,.ci/run on a clean clone with an empty HOME,-,-,-,-,-,-,"12 passed, 0 failed in 1,085 s",-,CI log
105,2026-12-23 14:03-14:11,0dc85c3,both,wire RC and margin measurement on the closing layouts,-,-,-,-,-,-,"FAIL both capacitance bars (56.7% and 40.6%), top path bar (35 over 5%, worst 16.7%; partition 0, worst 2.5%); margin check: every endpoint meeting its margin met the extracted slack, 3 near-critical top shifts past their margins (+154.3 and +149.4 ps enables at placement, +85.2 ps data at global route)",setup_margins.rst,correlation log
106,2026-12-23 14:24-14:37,0dc85c3,both,make handoff on the closing build,+99.7 / +69.7,-,+14.9 / +7.5,-,-,-,"complete, 19 files; every level, mode and corner timed from the delivered files without an SDC warning or unconstrained endpoint, within 1.7 ps of sign-off",handoff_timing.rst,runs/handoff.txt
107,2026-12-23 15:14-15:20,da7655f (build of 0dc85c3),both,make handoff-test cases on the closing build,-,-,-,-,-,-,"bad SDC: 3 passed; bad build: pre-ECO case failed (the ECO changed nothing, so its stale DEF equalled the final one), passed 3 of 3 once the case moved one cell in its copy",handoff_timing.rst,runs/handoff.txt
108,2026-12-23 16:41-16:44,working tree after 8d15f50 (landed in c33e6b3),pme_top_eco,ECO stage: derivation by random patterns alone,-347.4,-7153.6,-24.3,-,0,-,"227 cells added, 0 start inputs rewired: the read data change was not found; no repair",eco_counters.rst,stage log
109,2026-12-23 16:46-16:49,working tree after 8d15f50 (landed in c33e6b3),pme_top_eco,"ECO stage: SAT proofs, repair at placement",-46.6,-245.0,+8.0,-,0,-,"544 cells added, 312 removed, 133 repair cells",eco_counters.rst,stage log
110,2026-12-23 16:50-16:53,working tree after 8d15f50 (landed in c33e6b3),pme_top_eco,ECO stage: repair at global route too,+9.9,0.0,+8.0,-,0,-,FAIL 4 start cells shifted by a site in hold repair,eco_counters.rst,stage log
111,2026-12-23 17:28-17:32,working tree after 8d15f50 (landed in c33e6b3),pme_top_eco,ECO stage: start cells put back after repair,+17.7,0.0,+8.0,-,0,-,"0 start cells moved, 770 cells added",eco_counters.rst,stage log
112,2026-12-23 17:35-17:40,working tree after 8d15f50 (landed in c33e6b3),pme_top_eco,"sign-off --only frozen,equiv,rtl,structure,crossings",-,-,-,-,-,-,"FAIL structure (96 undriven pins), equiv and rtl (32 registers differ), crossings (rst_n reaches hbm_request_left); frozen passed with 312 removed cells listed",eco_counters.rst,sign-off log
113,2026-12-23 17:56-18:05,working tree after 8d15f50 (landed in c33e6b3),pme_top_eco,"ECO stage: sweep counts new readers, handshake on the output register's valid",-,-,-,-,-,-,"FAIL detailed route left faults, extraction stopped (RCX-0577, 336 faults); 548 cells added, 216 removed",eco_counters.rst,stage log
114,2026-12-23 18:10-18:25,working tree after c33e6b3,pme_top_eco,ECO stage: a site of padding on new cells,-,-,-,-,about 1000,-,"FAIL detailed route did not converge, stopped",eco_counters.rst,stage log
115,2026-12-23 18:34-18:43,working tree after c33e6b3 (landed in db0a6a4),pme_top_eco,ECO stage: counters selected after the kept multiplexer,+15.4,0.0,+8.0,-,0,-,"354 cells added, 0 removed",eco_counters.rst,stage log
116,2026-12-23 18:45-19:11,db0a6a4,pme_top_eco,"sign-off --only logic and timing, project checks",+44.9,-,+7.5,-,-,-,"frozen, equiv, rtl, structure, crossings and timing passed; FAIL flat skew 106.92 ps (limit 100), floorplan gate scan enable net of 51 pins",eco_counters.rst,sign-off and check logs
117,2026-12-23 19:08-19:15,working tree after db0a6a4 (landed in 1e97def),pme_top_eco,ECO stage scratch: copied subtree's first buffer at the original's offset,+0.1,0.0,+8.0,-,0,-,"flat skew 77.19 ps, insertion 456.85 ps",eco_counters.rst,scratch log
118,2026-12-23 19:24-19:35,working tree after db0a6a4,pme_top_eco,ECO stage: counters adding in two halves,-,-,-,-,110,-,FAIL detailed route left 110 violations,eco_counters.rst,stage log
119,2026-12-23 19:36-20:35,working tree after db0a6a4,pme_top_eco,"ECO stage: rip-up of violating nets; padding 2, 3, 1 and 0 with the scan enable cap",-,-,-,-,100 to 1695,-,"FAIL every variant left violations, stopped",eco_counters.rst,stage and scratch logs
120,2026-12-23 20:39-21:06,1e97def,pme_top_eco,"ECO stage: single adder, clock fix, scan enable loads within 24 pins",-20.5,-22.8,+8.0,-,0,-,"354 + 75 + 6 cells added, 0 moved or removed; scratch run at 20:46 and the build's run at 21:06 equal",eco_counters.rst,stage log
121,2026-12-23 21:10-21:43,1e97def,pme_top_eco,whole sign-off --record and eco-checks,+10.6,-,+7.5,-,0,5353.3 um2 cell area,"SIGNOFF FAIL, levels only (the partition's GDS had been streamed again after its own sign-off); 29 passed; every project check passed",eco_counters.rst,runs/pme_top_eco_signoff.txt
122,2026-12-23 21:45-22:03,7d17c52,pme_pod,whole sign-off on the GDS the ECO top read,+99.7,-,+15.3,-,0,-,SIGNOFF PASS (29 passed),eco_counters.rst,sign-off log
123,2026-12-23 22:03,7d17c52,pme_top_eco,sign-off --only levels,-,-,-,-,-,-,levels: pme_pod passed; the pending row for it then failed as stale and was removed,eco_counters.rst,sign-off log
124,2026-12-23 22:38-23:57,8176b92,all three,"make signoff from a clean clone (synthesis to GDS of the partition, the frozen top and the ECO top, three sign-offs, project checks on both tops)",+99.7 / +71.1 / +10.6,0.0,+15.3 / +7.5 / +7.5,0 / 0,0,"435 cells added, 0 moved (ECO top)","SIGNOFF PASS for pme_pod (28 passed), pme_top (29) and pme_top_eco (30); every project check passed on both tops; 4,774 s",eco_counters.rst,"runs/pme_top_eco_signoff.txt, runs/project_checks.txt"
125,2026-12-23 23:57-00:05,8176b92 (build of row 124),pme_pod and pme_top_eco,make handoff on the closing build,+99.7 / +10.6,-,+14.9 / +7.4,-,-,-,"complete, 19 files; every level, mode and corner timed from the delivered files without an SDC warning or unconstrained endpoint; 458 s",eco_counters.rst,runs/handoff.txt
126,2026-12-24 00:05-00:07,8176b92 (build of row 124),pme_pod and pme_top_eco,make handoff-test cases on the closing build,-,-,-,-,-,-,"bad build: 3 passed (whole, no SPEF, pre-ECO layout); bad SDC: 3 passed",eco_counters.rst,runs/handoff.txt
127,2026-12-24 00:19-00:31,e575dfb,both,.ci/run on a clean clone with an empty HOME,-,-,-,-,-,-,"13 passed, 0 failed in 702 s",-,CI log
128,2026-12-24 01:16,working tree after cb57791 (landed in f4eea22),pme_pod_1ghz,synthesis at 1.000 ns,-54.4 (ideal clocks),"-3,521",-,-,-,"23,837 cells, 1.4% SLVT","synthesized; top 17,350 cells, 4.2% SLVT, +5.6 ps",speed_grade.rst,synthesis log
129,2026-12-24 01:17,working tree after cb57791 (landed in f4eea22),pme_pod_1ghz,"layout to global route, scan outputs at 800 ps outside",+45.2 (scan_out[3]),0.0,+20.0,0 / 0,-,-,gate failed: data under its 85 ps margin,speed_grade.rst,stage log
130,2026-12-24 01:20,working tree after cb57791 (landed in f4eea22),pme_pod_1ghz,"layout to GDS, scan outputs at 700 ps",+99.7,0.0,+12.9,0 / 0,0,54.4% util.,routed,speed_grade.rst,stage log
131,2026-12-24 01:22,working tree after cb57791 (landed in f4eea22),pme_top_1ghz,"layout to global route, no steps of its own",-13.1 (clock gate enable),-23.0,+10.1,0 / 0,-,-,"gate failed: enables -13.5 ps (35), data +52.5 ps (85)",speed_grade.rst,stage log
132,2026-12-24 01:23,working tree after cb57791 (landed in f4eea22),pme_top_1ghz,"clock gates in LVT, ready cones at the midpoint of port and loads",+35.0,0.0,+10.2,0 / 0,-,-,"gate failed: enables +34.6 ps, data +74.2 ps",speed_grade.rst,stage log
133,2026-12-24 01:27,working tree after cb57791,pme_top_1ghz,ready cones' far registers pulled halfway to the port,+32.8,0.0,+10.1,0 / 0,-,-,"gate failed: enables +31.4 ps, data +46.1 ps; not kept",speed_grade.rst,stage log
134,2026-12-24 02:03,working tree after cb57791,pme_top_1ghz,ready cone cells spaced by logic depth,+5.0,0.0,+10.0,0 / 0,-,-,"gate failed: enables +5.1 ps, data +42.5 ps; not kept",speed_grade.rst,stage log
135,2026-12-24 02:07,working tree after cb57791 (landed in f4eea22),pme_top_1ghz,"midpoint cones, their clock gates in SLVT, tree skew bound 40 ps",+48.1,0.0,+10.0,0 / 0,-,-,gate failed: data +56.3 ps; skew bound not kept (tree skew 34 and 39 ps),speed_grade.rst,stage log
136,2026-12-24 02:18,working tree after cb57791,pme_top_1ghz,useful skew on ready-cone registers before the global-route repair,+48.0,0.0,+10.0,0 / 0,-,-,gate failed: data +61.0 ps,speed_grade.rst,stage log
137,2026-12-24 02:25,working tree after cb57791,pme_top_1ghz,"useful skew after the first repair, one buffer",+48.6,0.0,+10.0,0 / 0,-,-,gate failed: data +84.8 ps,speed_grade.rst,stage log
138,2026-12-24 02:35,working tree after cb57791,pme_top_1ghz,useful skew with a second buffer,+50.4,0.0,+8.9,0 / 0,0,-,routed; flat skew 108.8 ps (project check failed),speed_grade.rst,"stage log, check log"
139,2026-12-24 02:53,working tree after cb57791,pme_pod_1ghz,output budgets by port group (700/600/500 ps),+69.9,0.0,+20.0,0 / 0,-,-,gate failed: cfg_threshold[3] input +75.1 ps; not kept,speed_grade.rst,stage log
140,2026-12-24 02:56,working tree after cb57791 (landed in f4eea22),pme_top_1ghz,"skew bound back at 70 ps, own paths to keep the margin plus 30 ps",+48.7,0.0,+10.0,0 / 0,-,-,gate failed: data +76.1 ps (hbm_srd_valid reset gating),speed_grade.rst,stage log
141,2026-12-24 03:09,working tree after cb57791 (landed in f4eea22),pme_top_1ghz,repair after the skew closes ends within reach,+52.9,0.0,+9.5,0 / 0,0,-,"routed; every project check passed, flat skew 97.1 ps",speed_grade.rst,"stage log, check log"
142,2026-12-24 03:10-03:30,f4eea22 and working tree,pme_pod_1ghz,"sign-off, whole",+105.8,-,+16.4,-,0,19.3 mW,"FAIL: bench, coverage, mutants, gate-level simulation (workload run stops on the bench's epoch pulse check), record; 24 passed",speed_grade.rst,sign-off log
143,2026-12-24 03:23-03:45,f4eea22 and working tree,pme_top_1ghz,"sign-off, stopped after clocks",-,-,-,-,0,-,"FAIL clocks: port_skew 54.6 ps on u_copy.u_lp_to_hbm.read_line[0] (at most 50); slack, power, IR, LVS and routing passed",speed_grade.rst,sign-off log
144,2026-12-24 03:40-03:57,ee805bf,all,CI (.ci/run) on a clean clone with an empty HOME,-,-,-,-,-,-,"16 passed, 0 failed",-,CI log
145,2026-12-24 03:47,db41a82,pme_top_1ghz,useful skew held within 15 ps after the mean arrival,+55.3,0.0,+9.1,0 / 0,0,-,"routed; sign-off clocks and slack passed (+47.3 / +9.0 ps), flat skew 80.6 ps",speed_grade.rst,"stage log, sign-off log"
146,2026-12-24 03:59-05:58,db41a82,all five,"make signoff from a clean clone (five levels to GDS, release 1.2 digest comparison, five sign-offs, project checks on three tops)",+99.7 / +71.1 / +10.6 / +105.8 / +47.3,0.0,+15.3 / +7.5 / +7.5 / +16.4 / +9.0,0 / 0,0,-,"digests 9 of 9 equal; SIGNOFF PASS pme_pod (28), pme_top (29), pme_top_eco (30); SIGNOFF OPEN pme_pod_1ghz (24 passed); SIGNOFF FAIL pme_top_1ghz on goals (23 passed, rest open); every project check passed on all three tops; 7,150 s",speed_grade.rst,"runs/*_signoff.txt, runs/project_checks.txt"
147,2026-12-24 05:39-05:58,5705e7e (build of row 146),pme_top_1ghz,"sign-off, whole, with the goals' pending row",+47.3,-,+9.0,-,0,131.0 mW,"SIGNOFF OPEN: 23 passed; open bench, coverage, mutants, gate-level simulation, goals, levels",speed_grade.rst,runs/pme_top_1ghz_signoff.txt
148,2026-12-24 05:58-06:21,db41a82 (build of row 146),all,make handoff,+99.7 / +10.6 / +106.5 / +47.4,-,+14.9 / +7.4 / +16.4 / +9.0,-,-,-,"complete: 19 files in build/handoff and 19 in build/handoff-1ghz; every level, mode and corner timed from the delivered files without an SDC warning or unconstrained endpoint",speed_grade.rst,runs/handoff.txt
149,2026-12-24 06:21-06:28,db41a82 (build of row 146),all,make handoff-test,-,-,-,-,-,-,"bad build 3 passed; bad SDC 3 and 3 passed; partition GDS 2 and 2 passed (each top holds its own partition, not the other grade's)",speed_grade.rst,runs/handoff.txt
150,2026-12-24 06:05,"5705e7e (working build, layouts equal to row 146's)",pme_pod_1ghz and pme_top_1ghz,wire RC and setup margin checks (grade-correlation),-,-,-,-,-,-,"FAIL: capacitance 57.1% / 41.4% within 10%, 15 / 6 paths over 5%; margins met, 6 top shifts past their margins",speed_grade.rst,signoff/pending
151,2026-12-24 06:29-06:44,da85020,all,CI (.ci/run) on a clean clone with an empty HOME,-,-,-,-,-,-,"16 passed, 0 failed in 859 s",-,CI log
152,2026-12-24 07:10-07:19,working tree after 9368b2f (sequence landed in 97adc13),pme_top_1ghz bench,"scratch: workload run of release 1.2's patched bench and of trial sequences, with a print of each pulse's cycle counts, at 1.000 and 1.111 ns",-,-,-,-,-,-,"release 1.2's sequence: 3 of 22 pulses at 240 cycles (fails) at 1.000 ns; L = 160 with a wait of 168: busy epochs past pod 0's swap at 1.000 ns, not kept; L = 136 with a wait of 128: every run passed at both speeds",epoch_pulse.rst,scratch log
153,2026-12-24 07:20-07:27,working tree after 9368b2f (landed in 97adc13),pme_pod_1ghz and pme_top_1ghz,"sign-off --only lock,design,bench,coverage,mutants",-,-,-,-,-,-,"PASS: bench, coverage; mutants 28 of 30 and 19 of 20 (partition), 28 of 30 and 20 of 20 (top)",mutants.rst,sign-off log
154,2026-12-24 07:21-07:26,working tree after 9368b2f (landed in 97adc13),pme_top_1ghz bench,tests/cases/epoch_pulse_late_stop.sh on the speed grade's copy,-,-,-,-,-,-,"PASS: the workload run with the late stop write fails, first on the epoch pulse check (41 errors)",epoch_pulse.rst,case log
155,2026-12-24 07:26-07:31,working tree after 9368b2f (patch as landed in 97adc13),release 1.2's patched RTL,side run: tb/run.sh at 1.111 ns on the speed grade's copy,-,-,-,-,-,-,"8 passed, 0 failed, 23.5 s",epoch_pulse.rst,bench log
156,2026-12-24 07:27-09:17,97adc13,all five,"make signoff from a clean clone (five levels to GDS, release 1.2 digest comparison, the late stop write case, five sign-offs, project checks on three tops)",+99.7 / +71.1 / +10.6 / +105.8 / +47.3,0.0,+15.3 / +7.5 / +7.5 / +16.4 / +9.0,0 / 0,0,-,"digests 9 of 9 equal; late stop case passed; SIGNOFF PASS pme_pod (28), pme_top (29), pme_top_eco (30), pme_pod_1ghz (28), pme_top_1ghz (29); every project check passed on all three tops; speed grade DEFs byte-identical to row 146's; 6,623 s",epoch_pulse.rst,"runs/*_signoff.txt, runs/project_checks.txt"
157,2026-12-24 09:17-09:35,97adc13 (build of row 156),all,make handoff,+99.7 / +10.6 / +106.5 / +47.4,-,+14.9 / +7.4 / +16.4 / +9.0,-,-,-,"complete: 19 files in build/handoff and 19 in build/handoff-1ghz; every level, mode and corner timed from the delivered files without an SDC warning or unconstrained endpoint",epoch_pulse.rst,runs/handoff.txt
158,2026-12-24 09:35-09:42,97adc13 (build of row 156),all,make handoff-test,-,-,-,-,-,-,"bad build 3 passed; bad SDC 3 and 3 passed; partition GDS 2 and 2 passed (each top holds its own partition, not the other grade's)",epoch_pulse.rst,runs/handoff.txt
159,2026-12-24 09:48-10:04,4b014e6,all,CI (.ci/run) on a clean clone with an empty HOME,-,-,-,-,-,-,"17 passed, 0 failed in 946 s (the speed grade top's bench 40 s, the late stop write case 172 s)",-,CI log
160,2026-12-24 10:54-10:56,working tree after 426025d,pme_pod_1ghz / pme_top_1ghz,"scripts/path_groups.tcl at 1.000 ns on the closing build of 97adc13 (row 156), SS and FF",+105.8 / +47.3,-,+16.4 / +9.0,-,-,-,"no group fails; the top takes at most 396.6 ps ahead of a partition input (req_line) and 563.5 ps after an output (xlt_tier; xlt_valid 559.2, sts_swap_active 526.3, against 500); the partition allows at least 730.9 and 686.3 ps",speed_grade_paths.rst,path_groups logs
161,2026-12-24 10:57-10:59,working tree after 426025d,pme_pod_1ghz / pme_top_1ghz,make -f flow/speed_grade.mk grade-gds with the partition's output delay at 600 ps,+90.1 / -,0.0,+17.9 / -,0 / 0,0 / -,-,"partition routed; top stopped at its global-route gate: data +63.1 ps (margin 85) on lp_srd_valid, after both levels' pins moved with the partition's new synthesis; not adopted",speed_grade_paths.rst,build log
162,2026-12-24 11:03-11:05,working tree after 426025d,pme_pod_1ghz / pme_top_1ghz,"as row 161, with the partition's pins from the closing layout (flow/pme_pod_1ghz_pins.tcl)",+88.1 / -,0.0,+19.0 / -,0 / 0,0 / -,-,"top pins identical to row 156's; top stopped at its global-route gate: data +67.2 ps on u_lp_merge.g_pod_queue[3].u_queue.read_pointer[2] from lp_req_ready; not adopted",speed_grade_paths.rst,build log
163,2026-12-24 11:08-11:10,working tree (committed as 9c189af),pme_pod_1ghz / pme_top_1ghz,"make -f flow/speed_grade.mk grade-gds with release 1.2's budgets and the kept pins",+99.7 / +55.3,0.0,+12.9 / +9.1,0 / 0,0 / 0,-,"synthesized netlists, partition views and final DEFs byte-identical to row 156's",speed_grade.rst,build log
164,2026-12-24 14:33-,9c189af,all five,"make signoff from a clean clone (as row 156, with the speed grade partition's kept pins and the missing pin case)",+99.7 / +71.1 / +10.6 / +105.8 / +47.3,0.0,+15.3 / +7.5 / +7.5 / +16.4 / +9.0,0 / 0,0,-,"digests 9 of 9 equal; late stop case and missing pin case passed; SIGNOFF PASS pme_pod (28), pme_top (29), pme_top_eco (30), pme_pod_1ghz (28), pme_top_1ghz (29), figures equal to row 156's but the bench's simulation times; speed grade netlists, views and final DEFs byte-identical to row 156's; project checks on the frozen and ECO tops passed, the speed grade top's still running at 16:30 when recorded",speed_grade.rst,signoff log
165,2026-12-24 17:10,4e03f82,pme_pod_t128 / pme_top_t128,first synthesis of the 128-counter derivative (make -f flow/t128.mk t128-synth),-,-,-,-,-,"3,743.1 um2 of standard cells and 5,617.9 um2 of SRAMs (partition)","26,434 cells, 5,068 registers (partition); 17,299 cells (top); plan 28,800 and 17,300",t128_first_pass.rst,synthesis log
166,2026-12-24 17:13-17:16,working tree after 4e03f82 (committed in 4e03f82),pme_pod_t128,make -f flow/t128.mk t128-pod: the first full pass of the partition with release 1.2's split,+87.1,0.0,+18.1,0 / 0,0,54.25 % util. (core 18820.4 um2),"tracker at global placement before repair -3.1 ps (pointer[15]), after placement +186.8 ps; routed clean",t128_first_pass.rst,build log
167,2026-12-24 17:17-17:20,working tree after 4e03f82,pme_top_t128,make -f flow/t128.mk t128-gds: the first full pass of the top,+90.4,0.0,+9.7,0 / 0,0,-,"global route +84.1 ps, no overflow; ECO stage changed nothing",t128_first_pass.rst,build log
168,2026-12-24 17:23-17:32,working tree after 4e03f82,pme_pod_t128,"sign-off --only every layout, timing and equivalence check (bench, coverage, mutants, gatesim, power, ir, goals left out)",+114.5,-,+17.0,-,0,cell area 4501.9 um2,"PARTIAL, 21 passed, none failed",t128_first_pass.rst,sign-off log
169,2026-12-24 17:33-18:00,working tree after 4e03f82,pme_top_t128,"sign-off --only as row 168, levels also left out",+94.9,-,+9.4,-,0,cell area 5484.8 um2,"PARTIAL, 21 passed, none failed",t128_first_pass.rst,sign-off log
170,2026-12-24 17:28-17:53,working tree after 8f0b942,pme_top_t128,make -f flow/t128_checks.mk t128-checks,+170.8 (flat),-,+29.9 (flat),-,-,-,"every project check passed but the floorplan gate's scan enable tree on the placed partition (0 of 5,309 enables reached through a CKINVDC cell); the gate fixed in d6ac0e1 passed on all three runs",t128_first_pass.rst,check logs
171,2026-12-24 18:11-18:34,working tree after d6ac0e1,pme_pod_t128 / pme_top_t128,make -f flow/t128_checks.mk t128-correlation,-,-,-,-,-,-,"missed: 56.5 % and 45.9 % of long nets within 10 %, 0 and 14 of 200 paths over 5 %, 6 near-critical margin shifts",t128_first_pass.rst,check logs
172,2026-12-24 18:56-18:58,working tree after 08a17cf,pme_top_t128,make -f scripts/budgets.mk budgets-pme_top_t128 on the sign-off parasitics of rows 168 and 169,-,-,-,-,-,-,"7 outputs over the 555 ps budget (sts_swap_active 687.6 ps); least room in all 157.4 ps (sts_init_done)",t128_first_pass.rst,budget log
173,2026-12-24 20:27-20:35,working tree after 08a17cf (committed in 427aa61),pme_top_t128 / pme_pod_t128,"signoff run --only lock,design,bench on the derivative's patch with the workload's margin note",-,-,-,-,-,-,"9 of 9 bench runs passed on each level (12 and 11 items); pod 0's last region lookup accepted 1,675 cycles before its swap ended (cycle 17,185 against 18,860); 1,000 requests and 64,000 bytes per 1,000 cycles, 7 cycles",tracker_counters_128.rst,sign-off log
174,2026-12-24 20:39-21:00,working tree after 08a17cf (committed in 427aa61),pme_top_t128 / pme_pod_t128,"signoff run --only lock,design,bench,coverage,mutants",-,-,-,-,-,-,"PARTIAL, 5 passed on each; coverage 99.4 % / 99.0 % (top) and 100 % / 99.5 % (partition); mutants 27 of 30 and 18 of 20 (top), 26 of 30 and 19 of 20 (partition)",mutants.rst,sign-off log
175,2026-12-24 20:45,working tree after 08a17cf (committed in 427aa61),pme_top_t128,tests/cases/tracker_groups_epoch_16.sh on the derivative's copy,-,-,-,-,-,-,"the copy with 16-cycle epochs failed (BENCH FAIL, 2 errors), first on the skip count check of the second epoch, as required",tracker_counters_128.rst,case log
176,2026-12-24 21:41-22:24,working tree after c206c06 (committed in 98fd98f without its last tracker step),pme_top_t128,"signoff run --only lock,design,bench,coverage,mutants with the tracker steps for the first draw's survivors",-,-,-,-,-,-,"PARTIAL, 5 passed; 12 of 12 bench items; coverage 99.4 % / 99.0 %; mutants 28 of 30 and 19 of 20 (borrow[6] of counter 120 and group 13's reset term caught)",mutants.rst,sign-off log
177,2026-12-24 21:41-22:14,working tree after c206c06 (as row 176),pme_pod_t128,"as row 176",-,-,-,-,-,-,"PARTIAL, 5 passed; 11 of 11 bench items; coverage 100 % / 99.5 %; mutants 27 of 30 and 19 of 20 (group 15's quad count bit caught, candidate_before[15] still survives)",mutants.rst,sign-off log
178,2026-12-24 20:54-00:45,427aa61,all seven,"make signoff THREADS=8 in a clean clone of 427aa61 (the clone had been built at 08a17cf, whose layout inputs are the same, with make eco, grade and t128 from 20:05; checked out at 427aa61 with a clean status, make rebuilt what changed), ended by the session during the project checks that follow the sign-off runs",+114.5 / +94.9 / +99.7 / +71.1 / +10.6 / +105.8 / +47.3,0.0,+17.0 / +9.4 / +15.3 / +7.5 / +7.5 / +16.4 / +9.0,0 / 0,0,"cell area 4,501.9 um2 (pme_pod_t128), 5,484.8 um2 (pme_top_t128)","SIGNOFF PASS pme_pod_t128 (26), pme_top_t128 (28), pme_pod (27), pme_top (28), pme_top_eco (29), pme_pod_1ghz (27), pme_top_1ghz (28), the lock comparison not applicable in the clone; digests 15 of 15 equal; digest, late stop, missing pin and 16-cycle epoch cases passed; earlier levels' recorded figures unchanged; project checks not reached but the derivative's first (run apart as row 179)",t128_first_pass.rst,signoff log
179,2026-12-24 22:27-23:06,427aa61,pme_top_t128,"make -k -f flow/t128_checks.mk t128-checks in the clean clone of row 178, on its build",+170.8 (flat),-,+29.9 (flat),-,-,-,"every project check passed with row 170's figures: insertion 451.0 ps flat, skew 66.3 ps, partitions 278.7 to 279.4 ps and 39.0 ps, utilization 54.25 %, channels 10.78 um, aspect 1.50, SLVT 1.16 / 1.91 / 1.34 %, scan shift 24 chains 27,879 flops, four-state, gates and the self-test",t128_first_pass.rst,check log
180,2026-12-24 23:06-23:07,427aa61,pme_top_t128,"make -f flow/t128_checks.mk t128-budgets in the clean clone of row 178, on its sign-off parasitics",-,-,-,-,-,-,"failed as row 172, with its figures: 7 outputs over the 555 ps budget (sts_swap_active 687.6 ps), inputs at most 370.3 ps of 667, least room in all 157.4 ps (sts_init_done)",t128_first_pass.rst,budget log
181,2026-12-24 21:11-21:44,427aa61,CI,".ci/run on a clean clone with an empty HOME and the environment cleared (THREADS=6, beside row 178)",-,-,-,-,-,-,"failed: 8 passed, 11 failed; every layout step stopped because flow/layout.mk took the kit's folder from FLOW_HOME, which the cleared environment did not set (fixed in 6484941)",-,CI log
182,2026-12-24 22:26-23:19,98fd98f,CI,".ci/run on a clean clone with an empty HOME and the environment cleared (THREADS=6, beside rows 178 and 179 and the mutant runs)",-,-,-,-,-,-,"passed: 19 of 19 steps in 3,193 s on a loaded machine (t128-function 524 s, t128-epoch-16 671 s)",-,CI log
183,2026-12-24 23:20-23:32,98fd98f,pme_pod_t128,"signoff run --only lock,design,bench,coverage,mutants on the working tree at 98fd98f",-,-,-,-,-,-,"PARTIAL, 5 passed; 11 of 11 bench items; coverage 100 % / 99.5 %; mutants 28 of 30 and 19 of 20 (candidate_before[15] caught)",mutants.rst,sign-off log
184,2026-12-24 23:32-23:51,98fd98f,pme_top_t128,"as row 183",-,-,-,-,-,-,"PARTIAL, 5 passed; 12 of 12 bench items; coverage 99.4 % / 99.0 %; mutants 28 of 30 and 19 of 20 (survivors inverted_same_word, lp_requests[31] and the APB reset synchronizer's scan mode bypass)",mutants.rst,sign-off log
