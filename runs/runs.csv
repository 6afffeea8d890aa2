run,date,commit,level,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cell area um2,utilization pct,flow port reference,sign-off port reference SS / FF
001A,2026-12-22,45afea7,aex_checker,clock tree (stock wire estimate and buffers),,,,,,,,,
001B,2026-12-22,45afea7,aex_checker,clock tree (memories hung on leaves),,,,,,,,,
001C,2026-12-22,45afea7,aex_checker,clock tree (memories as tree sinks),,,,,,,,,
003A,2026-12-22,45afea7,aex_agent,clock tree,-20.2,-20.2,10.0,,,5217.6,53.3,,
003B,2026-12-23,9713cea,aex_agent,final,18.1,0.0,11.9,,0,5269.3,53.8,,
004A,2026-12-22,45afea7,aex_checker,detailed route (no routed repair),-6.2,-61.1,5.7,6,0,8515.5,53.5,,
004B,2026-12-23,9713cea,aex_checker,final,-3.6,-103.6,10.8,6,0,8587.0,53.8,,
004C,2026-12-23,9713cea,aex_checker,final (ordered stream pins),-7.3,-321.0,8.5,,0,8715.6,54.4,,
004D,2026-12-23,d4463d5,aex_checker,final,5.2,0.0,7.0,32,0,8731.9,54.5,,
005A,2026-12-23,9713cea,aex_top,global route failed (stock reserve),,,,53788,,,,,
005B,2026-12-23,9713cea,aex_top,global route failed (reserve 0.1),,,,10730,,,,,
005C,2026-12-23,9713cea,aex_top,global route failed (M4 and M6 free),,,,2421,,,,,
005D,2026-12-23,9713cea,aex_top,global route failed (hub regions),,,,109846,,,,,
005E,2026-12-23,9713cea,aex_top,global route failed (link pins aligned),,,,1112,,,,,
005F,2026-12-23,9713cea,aex_top,global route failed (aligned and hub regions),,,,96361,,,,,
005G,2026-12-23,9713cea,aex_top,global route failed (density 0.25),,,,3685,,,,,
005H,2026-12-23,9713cea,aex_top,global route failed (stream pins ordered),,,,860,,,,,
005I,2026-12-23,9713cea,aex_top,global route failed (bridge and trace regions and channel blockages),,,,6750,,,,,
005J,2026-12-23,9713cea,aex_top,global route failed (bridge at the south-west corner),,,,12590,,,,,
005K,2026-12-23,9713cea,aex_top,global route failed (M2 free too),,,,201,,,,,
005L,2026-12-23,9713cea,aex_top,global route failed (density 0.32),,,,2551,,,,,
005M,2026-12-23,9713cea,aex_top,global route failed (vertical reserve 0.15),,,,165,,,,,
005N,2026-12-23,9713cea,aex_top,global route failed (channel blockages),,,,960,,,,,
005O,2026-12-23,9713cea,aex_top,global route failed (register master region),,,,15251,,,,,
005P,2026-12-23,9713cea,aex_top,global route failed (trace output region),,,,447,,,,,
005Q,2026-12-23,9713cea,aex_top,global route failed (vertical reserve 0.1 and M7 0.05),,,,153,,,,,
005R,2026-12-23,d4463d5,aex_top,global route (agents' trace events on the south edge),,,,0,,,,,
006A,2026-12-23,ba078f8,aex_agent,final,12.6,0.0,11.9,1,0,5266.4,53.7,,
006B,2026-12-23,d4463d5,aex_top,final,-12.3,-42.7,8.3,12,0,2867.6,84.7,,
006C,2026-12-23,d4463d5,aex_top,final (scan outputs at the shift time),2.1,0.0,9.7,1,0,2874.9,84.7,,
006D,2026-12-23,d4463d5,aex_top,final (port buffers and reset pin hold),4.2,0.0,3.7,1,0,2895.0,84.7,,
006E,2026-12-23,ba078f8,aex_top,final,17.5,0.0,3.6,1,0,2897.2,84.7,,
006F,2026-12-23,807c223,aex_top,final (mesh credit and valid ports buffered),34.8,0.0,6.1,3,0,2814.3,84.6,,
008A,2026-12-23,3142347,aex_agent,sign-off (SIGNOFF PASS),11.7,0.0,11.5,0,0,5266.4,53.7,,
008B,2026-12-23,3142347,aex_checker,sign-off (SIGNOFF PASS),2.1,0.0,9.6,0,0,8731.9,54.5,,
008C,2026-12-23,3142347,aex_top,sign-off (SIGNOFF FAIL: ir drc levels),31.9,0.0,10.0,0,5205,2814.3,84.6,,
009X,2026-12-23,b76c0c9,aex_checker,final failed (uncommitted trial core of 230.58 um: 1240 router faults at the memory pins),,,,,1240,,,,
009A,2026-12-23,8bbbf16,aex_checker,final (core 233.28 um),0.1,0.0,10.4,22,0,8648.0,51.6,,
009B,2026-12-23,8bbbf16,aex_agent,final (rebuilt for the outline file),12.6,0.0,11.9,6,0,5266.4,53.7,,
009Y,2026-12-23,c60b0ff,aex_top,final (two make calls may have overlapped; not used),5.7,0.0,10.2,2,0,,84.7,,
009C,2026-12-23,4cadb10,aex_top,final (M6 straps in the bands; trace region; checker clock pin delay),31.6,0.0,10.2,1,0,2951.5,84.8,,
009D,2026-12-23,4cadb10,aex_top,final (uncommitted grid trial: full M6 to M7 arrays; M8 and M9 at 10.8 um; drop 1.82% VDD),3.5,0.0,-9.4,1,0,2919.5,84.8,,
009E,2026-12-23,4cadb10,aex_top,final (uncommitted grid trial: M8 2.0 um at 5.4 um; drop 1.21% VDD),12.5,0.0,,3,42,,,,
009F,2026-12-23,4cadb10,aex_top,final (uncommitted grid trial: M7 and M8 at 5.4 um; drop 1.04% VDD),0.8,0.0,,3,42,,,,
009G,2026-12-23,4cadb10,aex_top,final (uncommitted grid trial: M8 1.6 um at 5.4 um; drop 1.29% VDD),10.6,0.0,10.3,1,0,,,,
009H,2026-12-23,4cadb10,aex_top,final (uncommitted grid trial: M8 and M9 1.6 um at 5.4 um; drop 1.07% VDD),10.7,0.0,10.3,1,0,,,,
012A,2026-12-23,4cadb10,aex_top,sign-off of run 009C (SIGNOFF FAIL: ir at the checker's pins; stale pending rows),39.2,0.0,10.1,,0,2951.5,84.8,,
012B,2026-12-23,79540af,aex_agent,sign-off (SIGNOFF PASS),14.5,0.0,10.9,,0,5250.6,53.6,,
012C,2026-12-23,79540af,aex_checker,sign-off (SIGNOFF PASS),4.2,0.0,10.3,,0,8648.0,51.6,,
012D,2026-12-23,d20250b,aex_agent,release sign-off from a clean checkout (SIGNOFF PASS),14.5,0.0,10.9,,0,5250.6,53.6,,
012E,2026-12-23,d20250b,aex_checker,release sign-off from a clean checkout (SIGNOFF PASS),4.2,0.0,10.3,,0,8648.0,51.6,,
012F,2026-12-23,d20250b,aex_top,release sign-off from a clean checkout (SIGNOFF PASS),20.2,0.0,10.0,,0,2842.2,84.7,,
013A,2026-12-23,fb74f24,aex_agent,release sign-off from a clean checkout after the INIT fix (SIGNOFF PASS),8.0,0.0,9.9,1,0,5218.1,53.3,,
013B,2026-12-23,fb74f24,aex_checker,release sign-off from a clean checkout after the INIT fix (SIGNOFF PASS),4.2,0.0,10.3,22,0,8648.0,51.6,,
013C,2026-12-23,fb74f24,aex_top,release sign-off from a clean checkout after the INIT fix (SIGNOFF PASS),35.8,0.0,9.9,1,0,2926.0,84.8,,
014A,2026-12-23,39c245a,aex_top,routed trial: tree at 35 ps with the derived checker delay (flat derated skew 91.6 ps at SS),11.9,0.0,,1,0,,,,
014B,2026-12-23,39c245a,aex_top,routed trial: tree at 15 ps with the derived checker delay (flat derated skew 81.7 ps at SS; sign-off timing and electrical PASS),68.0,0.0,9.9,1,0,,,,
015A,2026-12-23,0b2eeec,aex_top_eco,ECO on the routed base top: 73 trace pins to the south edge and their nets rerouted; no cell changed,14.0,0.0,10.1,,0,2960.8,84.8,,
016A,2026-12-23,0b2eeec,aex_agent,release 1.0 sign-off from a clean checkout (SIGNOFF PASS),8.0,0.0,9.9,,0,5218.1,53.3,,
016B,2026-12-23,0b2eeec,aex_checker,release 1.0 sign-off from a clean checkout (SIGNOFF PASS),4.2,0.0,10.3,,0,8648.0,51.6,,
016C,2026-12-23,0b2eeec,aex_top,release 1.0 sign-off from a clean checkout (SIGNOFF PASS),68.0,0.0,9.9,1,0,2960.8,84.8,,
016D,2026-12-23,0b2eeec,aex_top_eco,release 1.0 sign-off from a clean checkout (SIGNOFF PASS),17.2,0.0,9.9,,0,2960.8,84.8,,
017A,2026-12-23,12d4654,aex_checker,routed with the checker's clock gates; power on the workload 52.45 mW (59.16 at release 1.0),1.7,0.0,10.4,,,8722.7,51.9,,
017A,2026-12-23,12d4654,aex_agent,routed with the agent's clock gates; power on the workload 8.93 mW (14.78 at release 1.0),20.7,0.0,10.9,,,5275.6,53.8,,
017B,2026-12-23,12d4654,aex_top,routed with the top's own clock gates; the top's own power 5.05 mW (7.9); register bus to agent 3 misses setup,-37.1,-139.9,8.8,,,3226.7,85.1,,
017C,2026-12-23,12d4654,aex_top,gates moved up the tree by up to three buffers after the tree (script not committed); detailed route left 2597 violations,,,,,2597,,,,
017D,2026-12-23,12d4654,aex_top,gates moved up by one buffer at most; detailed route left 3118 violations,,,,,3118,,,,
017E,2026-12-23,12d4654,aex_top,gates moved up by up to three buffers with the joined nets' non-default rule removed; detailed route left 2369 violations,,,,,2369,,,,
017F,2026-12-23,b16d769,aex_top_eco,top without its own gates on the gated partitions; ECO sign-off slack only,55.5,0.0,10.3,,,,,,
018A,2026-12-23,c118252,aex_agent,release 1.1 sign-off from a clean checkout (SIGNOFF PASS); power 8.93 mW,20.7,0.0,10.9,,0,5275.6,53.8,,
018B,2026-12-23,c118252,aex_checker,release 1.1 sign-off from a clean checkout (SIGNOFF PASS); power 52.45 mW,1.7,0.0,10.4,,0,8722.7,51.9,,
018C,2026-12-23,c118252,aex_top,release 1.1 sign-off from a clean checkout (SIGNOFF FAIL: hold at FF on one mesh input); hierarchy power 96.16 mW,42.9,0.0,-0.9,,0,3231.3,85.1,,
018D,2026-12-23,c118252,aex_top_eco,release 1.1 sign-off from a clean checkout (SIGNOFF FAIL: frozen netlist and placement after the ECO's repair),55.5,0.0,10.3,,0,3229.6,85.1,,
019A,2026-12-23,bf291e8,aex_top,development build of release 1.1's layout; sign-off slack and clocks (hold at FF on mesh0_rsp_data[54]),42.9,0.0,-0.9,,,,,,
019B,2026-12-23,01f1c7b,aex_top,routed repair against the routed port reference and mesh ports at 473 ps in the flow; sign-off slack and clocks,53.9,0.0,9.7,,,,,,
019C,2026-12-23,01f1c7b,aex_top_eco,ECO script on 019B with no cell changed; sign-off slack clocks and frozen,53.9,0.0,9.7,,,,,,
020A,2026-12-24,bc4adb7,aex_agent,release 1.1 sign-off from a clean checkout (SIGNOFF PASS); power 8.93 mW,20.7,0.0,10.9,,0,5275.6,53.8,,
020B,2026-12-24,bc4adb7,aex_checker,release 1.1 sign-off from a clean checkout (SIGNOFF PASS); power 52.45 mW,1.7,0.0,10.4,,0,8722.7,51.9,,
020C,2026-12-24,bc4adb7,aex_top,release 1.1 sign-off from a clean checkout (SIGNOFF PASS); hierarchy power 96.15 mW,53.9,0.0,9.7,,0,2996.1,84.9,,
020D,2026-12-24,bc4adb7,aex_top_eco,release 1.1 sign-off from a clean checkout (SIGNOFF PASS); no cell changed by the ECO,53.9,0.0,9.7,,0,2996.1,84.9,,
021A,2026-12-24,efd7891,aex_agent,development build with spares and chains ordered by clock leaf; sign-off without decks passed 24 checks; power 9.05 mW,19.5,0.0,9.4,,,5240.7,53.5,,
021B,2026-12-24,efd7891,aex_checker,development build with spares; sign-off without decks failed hold in shift mode on the far stream inputs (-31.5 ps); passed after commit 015cf3f,,,,,,8162.1,49.5,,
021C,2026-12-24,efd7891,aex_checker_eco,metal fix of TRACE_LOST on six spares; frozen base layers passed; fix paths +102.7 ps setup and +38.9 ps hold,,,,,,8162.1,49.5,,
021D,2026-12-24,efd7891,aex_top,development build with spares and the constraints read again before the repair after global routing; sign-off without decks passed 24 checks,7.2,0.0,10.5,,,3081.7,85.0,,
021E,2026-12-24,efd7891,aex_top_eco,ECO on the development top with the fixed checker's views; no cell changed; sign-off without decks passed 25 checks,,,,,,3081.7,85.0,,
022A,2026-12-24,4ec9a0a,aex_agent,release 1.2 run from a clean checkout (SIGNOFF PASS); power 9.05 mW,19.5,0.0,12.0,,0,5240.7,53.5,,
022B,2026-12-24,4ec9a0a,aex_checker,release 1.2 run from a clean checkout (SIGNOFF PASS); power 52.44 mW,16.7,0.0,12.1,,0,8162.1,49.5,,
022C,2026-12-24,4ec9a0a,aex_checker_eco,release 1.2 run (SIGNOFF PASS); TRACE_LOST metal fix on six spares,16.7,0.0,12.1,,0,8162.1,49.5,,
022D,2026-12-24,4ec9a0a,aex_top,release 1.2 run (SIGNOFF PASS); hierarchy power 96.49 mW; two ECO own checks did not start (make rule),7.2,0.0,10.5,,0,3081.7,85.0,,
022E,2026-12-24,4ec9a0a,aex_top_eco,release 1.2 run (SIGNOFF PASS); no cell changed,7.2,0.0,10.5,,0,3081.7,85.0,,
023A,2026-12-24,d5a6d7e,aex_agent,release 1.2 signed off from a clean checkout (SIGNOFF PASS); power 9.05 mW,19.5,0.0,12.0,9,0,5240.7,53.5,,
023B,2026-12-24,d5a6d7e,aex_checker,release 1.2 signed off from a clean checkout (SIGNOFF PASS); power 52.44 mW,16.7,0.0,12.1,128,0,8162.1,49.5,,
023C,2026-12-24,d5a6d7e,aex_checker_eco,release 1.2 signed off (SIGNOFF PASS); TRACE_LOST metal fix on six spares; no cell changed,16.7,0.0,12.1,128,0,8162.1,49.5,,
023D,2026-12-24,d5a6d7e,aex_top,release 1.2 signed off (SIGNOFF PASS); hierarchy power 96.49 mW; every own check passed,7.2,0.0,10.5,1,0,3081.7,85.0,global route u_trace_filter.event_data_q[144]; routed pick not logged before release 1.3,u_link1.req_data_port_q[145] / u_link2.req_data_port_q[36]
023E,2026-12-24,d5a6d7e,aex_top_eco,release 1.2 signed off (SIGNOFF PASS); no cell changed; 73 trace pins moved,7.2,0.0,10.5,1,0,3081.7,85.0,global route u_trace_filter.event_data_q[144]; routed pick not logged before release 1.3,u_link1.req_data_port_q[145] / u_link2.req_data_port_q[36]
024A,2026-12-24,d2aa1b8,aex_agent,release 1.3 from a clean checkout (SIGNOFF PASS); power 8.98 mW; release 1.3 budgets; no HB cell,12.4,0.0,12.2,0,0,5265.0,53.7,,
024B,2026-12-24,d2aa1b8,aex_checker,release 1.3 from a clean checkout (SIGNOFF PASS); power 52.43 mW; budgets derived twice; no HB cell,21.5,0.0,12.2,1210,0,8438.4,50.7,,
024C,2026-12-24,d2aa1b8,aex_checker_eco,release 1.3 (SIGNOFF PASS); TRACE_LOST metal fix on six spares; 0 of 48919 cells changed,19.7,0.0,12.2,1210,0,8438.4,50.7,,
024D,2026-12-24,d2aa1b8,aex_top,release 1.3 with the request stage (SIGNOFF PASS); hierarchy power 97.48 mW; every own check passed,31.6,0.0,10.8,0,0,3307.2,85.2,global route u_register_master.readback_limit_q[3]; routed u_trace_filter.event_data_q[112],u_trace_filter.lost_count_q[7] / u_link2.req_data_port_q[127]
024E,2026-12-24,d2aa1b8,aex_top_eco,release 1.3 (SIGNOFF PASS); 0 of 32138 cells changed; 73 trace pins moved; mesh at 473 ps,17.0,0.0,10.8,0,0,3307.2,85.2,ECO script u_register_master.rb_rdata_q[46],u_trace_filter.lost_count_q[7] / u_link2.req_data_port_q[127]
025A,2026-12-24,uncommitted after 6a65bb4,aex_top,"hub trial: whole hub in 140 um, port and event regions, bridge in west column; global route stopped, not converging",,,,69849,,,,,
025B,2026-12-24,uncommitted after 6a65bb4,aex_top,"hub trial: registers alone at half density, bridge with handshake in west column; global route failed",,,,835,,,,,
025C,2026-12-24,uncommitted after 6a65bb4,aex_top,"hub trial: every hub register in 49 um over the checker, budget views of release 1.3 figures; global route stopped",,,,30870,,,,,
025D,2026-12-24,uncommitted after 6a65bb4,aex_top,"hub trial: shared registers over checker pins, bridge at north end of west column, budget views; global route failed",,,,300,,,,,
025E,2026-12-24,uncommitted after 6a65bb4,aex_top,hub trial: as 025D with real views; global route failed,,,,1323,,,,,
025F,2026-12-24,uncommitted after 6a65bb4,aex_top,hub trial: bridge over checker west of the hub; global route failed,,,,727,,,,,
025G,2026-12-24,uncommitted after 6a65bb4,aex_top,hub trial: registers at a fifth of their area; global route failed,,,,1166,,,,,
025H,2026-12-24,uncommitted after 6a65bb4,aex_top,"hub trial: regions with the logic feeding their registers, event registers in south band; global route failed",,,,163,,,,,
025I,2026-12-24,uncommitted after 6a65bb4,aex_top,hub trial: as 025H without event region; detailed route failed with 4619 faults,,,,2,,,,,
025J,2026-12-24,uncommitted after 6a65bb4,aex_top,hub trial: as 025I at three tenths density; global route failed,,,,96,,,,,
025K,2026-12-24,uncommitted after 6a65bb4,aex_top,hub trial: shared registers east of checker pins at half density; detailed route failed with 2164 faults,,,,54,,,,,
025L,2026-12-24,uncommitted after 6a65bb4,aex_top,hub trial: as 025K at three tenths density; detailed route failed with 4056 faults,,,,1,,,,,
025M,2026-12-24,uncommitted after 6a65bb4,aex_top,hub trial: agents port regions alone; global route failed,,,,217,,,,,
025N,2026-12-24,a0d78dd,aex_top,no hub region; budget views of release 1.3 figures with streams budgeted; routed clean; global route repair -39.9 ps on a stream,,,,1,,,,,
025O,2026-12-24,411c588,aex_top,no hub region; budget views of release 1.3 figures; layout the release 1.4 budgets came from (make port-budgets),,,,0,,,,,
026A,2026-12-25,a2e2cdc,aex_agent,release 1.4 from a clean checkout (SIGNOFF PASS); power 9.48 mW; release 1.4 budgets,27.4,0.0,10.7,0,0,5269.5,53.8,,
026B,2026-12-25,a2e2cdc,aex_checker,release 1.4 from a clean checkout (SIGNOFF PASS); power 51.96 mW; scan leaves nearest first,16.5,0.0,12.1,52,0,8151.6,49.4,,
026C,2026-12-25,a2e2cdc,aex_checker_eco,release 1.4 (SIGNOFF PASS); TRACE_LOST metal fix on six spares,16.5,0.0,12.1,52,0,8151.6,49.4,,
026D,2026-12-25,a2e2cdc,aex_top,release 1.4 with budget views in the layout (SIGNOFF PASS); hierarchy power 99.01 mW,16.9,0.0,10.4,0,0,3575.8,85.5,routed u_trace_filter.trace_data_q[10],u_register_master.drain_limit_q[10] / u_run_controller.run_phase_q[12]
026E,2026-12-25,a2e2cdc,aex_top_eco,release 1.4 (SIGNOFF PASS); mesh at 473 ps,16.9,0.0,10.4,0,0,3575.8,85.5,ECO script u_register_master.rb_rdata_q[21],u_link0.req_operands_stage_q[133] / u_link0.req_data_port_q[81]
027A,2026-12-25,c0bf542,aex_agent,release 1.5 from a clean checkout (SIGNOFF PASS); layout as 026A; sign-off draw 30 and 20 caught,27.4,0.0,10.7,0,0,5269.5,53.8,,
027B,2026-12-25,c0bf542,aex_checker,release 1.5 from a clean checkout (SIGNOFF PASS); layout as 026B; sign-off draw 30 and 18 caught,16.5,0.0,12.1,52,0,8151.6,49.4,,
027C,2026-12-25,c0bf542,aex_checker_eco,release 1.5 (SIGNOFF PASS); TRACE_LOST metal fix on six spares as 026C,16.5,0.0,12.1,52,0,8151.6,49.4,,
027D,2026-12-25,c0bf542,aex_top,release 1.5 (SIGNOFF PASS); layout as 026D; hierarchy power 99.01 mW; own checks on sign-off's extraction,16.9,0.0,10.4,0,0,3575.8,85.5,routed u_trace_filter.trace_data_q[10],u_register_master.drain_limit_q[10] / u_run_controller.run_phase_q[12]
027E,2026-12-25,c0bf542,aex_top_eco,release 1.5 (SIGNOFF PASS); mesh at 473 ps,16.9,0.0,10.4,0,0,3575.8,85.5,ECO script u_register_master.rb_rdata_q[21],u_link0.req_operands_stage_q[133] / u_link0.req_data_port_q[81]
028A,2026-12-25,4cbdad6,aex_agent,release 1.6 from a clean checkout (SIGNOFF PASS); layout as 027A; sign-off draw 30 and 20 caught,27.4,0.0,10.7,0,0,5269.5,53.8,,
028B,2026-12-25,4cbdad6,aex_checker,release 1.6 from a clean checkout (SIGNOFF PASS); layout as 027B; sign-off draw 30 and 18 caught,16.5,0.0,12.1,52,0,8151.6,49.4,,
028C,2026-12-25,4cbdad6,aex_checker_eco,release 1.6 (SIGNOFF PASS); TRACE_LOST metal fix on six spares as 027C,16.5,0.0,12.1,52,0,8151.6,49.4,,
028D,2026-12-25,4cbdad6,aex_top,release 1.6 (SIGNOFF PASS); new layout for the INIT and RUN time-out; hierarchy power 99.20 mW; sign-off draw 29 and 20 caught,24.2,0.0,11.1,0,0,3754.4,85.7,routed u_register_master.rb_ack_q[1],u_trace_filter.trace_data_q[67] / u_trace_filter.trace_data_q[51]
028E,2026-12-25,4cbdad6,aex_top_eco,release 1.6 (SIGNOFF PASS); ECO script on the new base; mesh at 473 ps,24.2,0.0,11.1,0,0,3754.4,85.7,ECO script u_link2.req_data_port_q[75],u_trace_filter.event_data_q[78] / u_trace_filter.trace_data_q[56]
029A,2026-12-26,7f12a80,aex_agent,release 1.7 from a clean checkout (SIGNOFF PASS); layout as 028A; sign-off draw 30 and 20 caught,27.4,0.0,10.7,0,0,5269.5,53.8,,
029B,2026-12-26,7f12a80,aex_checker,release 1.7 from a clean checkout (SIGNOFF PASS); layout as 028B; sign-off draw 30 and 18 caught,16.5,0.0,12.1,52,0,8151.6,49.4,,
029C,2026-12-26,7f12a80,aex_checker_eco,release 1.7 (SIGNOFF PASS); TRACE_LOST metal fix on six spares as 028C,16.5,0.0,12.1,52,0,8151.6,49.4,,
029D,2026-12-26,7f12a80,aex_top,release 1.7 (SIGNOFF PASS); as 028D through global routing; route budget views add 542 hold buffers on the near streams; hierarchy power 99.25 mW; sign-off draw 29 and 20 caught,24.2,0.0,11.1,0,0,3796.2,85.8,routed u_register_master.rb_ack_q[1],u_trace_filter.trace_data_q[67] / u_trace_filter.trace_data_q[66]
029E,2026-12-26,7f12a80,aex_top_eco,release 1.7 (SIGNOFF PASS); ECO script on the new base; mesh at 473 ps,24.2,0.0,11.1,0,0,3796.2,85.8,ECO script u_link2.req_data_port_q[80],u_trace_filter.event_data_q[163] / u_trace_filter.trace_data_q[56]
030A,2026-12-26,14bacc1,aex_agent,release 1.7.1 on 8 cores and 23 GB (SIGNOFF PASS); layout as 029A,27.4,0.0,10.7,0,0,5269.5,53.8,,
030B,2026-12-26,14bacc1,aex_checker,release 1.7.1 on 8 cores and 23 GB (SIGNOFF PASS); layout as 029B,16.5,0.0,12.1,52,0,8151.6,49.4,,
030C,2026-12-26,14bacc1,aex_checker_eco,release 1.7.1 (SIGNOFF PASS); TRACE_LOST metal fix as 029C,16.5,0.0,12.1,52,0,8151.6,49.4,,
030D,2026-12-27,14bacc1,aex_top,release 1.7.1 on 8 cores and 23 GB (SIGNOFF PASS); layout as 029D; hierarchy power 99.25 mW,24.2,0.0,11.1,0,0,3796.2,85.8,routed u_register_master.rb_ack_q[1],u_trace_filter.trace_data_q[67] / u_trace_filter.trace_data_q[66]
030E,2026-12-27,14bacc1,aex_top_eco,release 1.7.1 (SIGNOFF PASS); ECO script as 029E; mesh at 473 ps,24.2,0.0,11.1,0,0,3796.2,85.8,ECO script u_link2.req_data_port_q[80],u_trace_filter.event_data_q[163] / u_trace_filter.trace_data_q[56]
031A,2026-12-27,c110897,aex_agent,release 1.7.1 repeated on a second machine in 8 cores and 23 GB (SIGNOFF PASS); figures and pictures as 030A,27.4,0.0,10.7,0,0,5269.5,53.8,,
031B,2026-12-27,c110897,aex_checker,release 1.7.1 repeated on a second machine in 8 cores and 23 GB (SIGNOFF PASS); figures and pictures as 030B,16.5,0.0,12.1,52,0,8151.6,49.4,,
031C,2026-12-27,c110897,aex_checker_eco,release 1.7.1 repeated on a second machine in 8 cores and 23 GB (SIGNOFF PASS); figures and pictures as 030C,16.5,0.0,12.1,52,0,8151.6,49.4,,
031D,2026-12-27,c110897,aex_top,release 1.7.1 repeated on a second machine in 8 cores and 23 GB (SIGNOFF PASS); figures and pictures as 030D,24.2,0.0,11.1,0,0,3796.2,85.8,routed u_register_master.rb_ack_q[1],u_trace_filter.trace_data_q[67] / u_trace_filter.trace_data_q[66]
031E,2026-12-27,c110897,aex_top_eco,release 1.7.1 repeated on a second machine in 8 cores and 23 GB (SIGNOFF PASS); figures and pictures as 030E,24.2,0.0,11.1,0,0,3796.2,85.8,ECO script u_link2.req_data_port_q[80],u_trace_filter.event_data_q[163] / u_trace_filter.trace_data_q[56]
