run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
001,2026-12-23,lane,synthesis,36.5,0,,,,9522,"20,971 cells, 8,825 registers, SESSION_WAYS 4"
001,2026-12-23,route,synthesis,-145.2,,,,,10684,"11,140 cells; estimate before placement, met after it"
001,2026-12-23,paddlefish,synthesis,39.3,0,,,,2879,"17,563 cells of its own, partitions as blocks"
002,2026-12-23,lane,placement,,,,,,,"97 um outline placed at 64%; widened to 115.3 um"
003,2026-12-24,lane,detailed placement,49.6,0,,,,10559,"54.1% utilization"
003,2026-12-24,route,detailed placement,62.6,0,,,,11352,"51.0% utilization"
003,2026-12-24,paddlefish,detailed placement,68.7,0,,,,107905,"partitions as placed views"
004,2026-12-24,route,clock tree,12.7,0,-182.6,,,,"memory clocks on the nearest leaf net; hold repair stopped at 3,096 buffers"
004,2026-12-24,route,clock tree,29.2,0,10.0,,,,"own buffer for each memory clock; 813 hold buffers"
004,2026-12-24,lane,clock tree,33.4,0,10.0,,,,"own buffer for each memory clock; tree 333 to 349 ps, the shared target"
005,2026-12-24,route,detailed route,,,,0,9,,"abutted memories and a pin outside the die"
005,2026-12-24,lane,detailed route,,,,0,3,,"abutted session ways"
005,2026-12-24,route,detailed route,42.2,0,8.8,0,0,2281,"memories 0.288 um apart, ports spread"
005,2026-12-24,lane,detailed route,77.2,0,2.6,0,0,5151,"memories 0.288 um apart, ports spread"
006,2026-12-24,route,sign-off,43.0,0,8.7,0,0,2281,"netlist unreadable: scan_en_tree buffers named as their nets"
007,2026-12-24,paddlefish,detailed route,-106.9,-13502,-92.4,,0,5575,"partitions as sinks; registers at 558 ps, hold buffers 21.5%"
007,2026-12-24,paddlefish,detailed route,-233.2,-47404,-59.3,,0,5666,"partition pins held and hung 330 ps ahead; registers at 620 ps"
007,2026-12-24,paddlefish,detailed route,-169.8,-22753,-60.8,,0,5631,"top skew bound 60 ps; registers at 576 ps, hold buffers 21.8%"
008,2026-12-24,route,sign-off,43.0,0,8.7,0,0,2281,"FAIL: bench does not build (no fakeram_256x128 model); all layout and timing checks pass"
007,2026-12-24,paddlefish,detailed route,-157.8,-21482,-68.5,,0,5715,"strong clock cells only; registers at 554 ps (latest 573), hold buffers 22.7%"
007,2026-12-24,paddlefish,detailed route,-147.6,-22418,-65.5,,0,5777,"fourth pass again on the final lane views; registers at 562 ps (latest 604), hold buffers 22.7%"
009,2026-12-24,lane,sign-off,85.9,0,2.0,0,0,5152,"first run FAIL electrical: scan_out[1] unbuffered; fixed in pre_cts.tcl"
009,2026-12-24,lane,sign-off,85.9,0,2.0,0,0,5152,"FAIL mutants 56.7% and gatesim (route.sv:306 assertion); every layout and timing check passes"
010,2026-12-24,all,own checks,-67.6,,-114.6,,,,"flat timing on routed partitions and the run-007 top; insertion 613.9 ps, skew 130.8 ps"
011,2026-12-24,paddlefish,sign-off,-80.1,,-64.7,,,5777,"FAIL slack, electrical (partition clock feed slew), grid, ir, crossings, structure"
012,2026-12-24,route,sign-off,63.6,0,5.8,,0,2315,"FAIL on stale pending rows; bench, coverage, gatesim, power pass; drop 1.56% at the VRF table; mutants 70%"
012,2026-12-24,lane,sign-off,84.4,0,4.0,,0,5219,"120.5 um lane: 25 pass incl. drop 0.36% and utilization 53.96%; mutants open at 80%; gatesim row stale"
012,2026-12-24,route,sign-off,73.9,0,10.5,,0,2348,"M5 over memories at 1.08 um: drop 0.90%"
012,2026-12-24,route,detailed route,33.5,0,10.6,,0,2303,"M6 pins at 2.7 um: drop 0.59%; memory taps 93 ps early to 88 ps late"
012,2026-12-24,route,detailed route,49.5,0,12.3,,0,2261,"wide M5 over the VRF table, memory taps near the memory: memories -40 to -24 ps"
012,2026-12-24,lane,detailed route,85.8,0,5.1,,0,5213,"memory taps near the memory: memories -29 to -20 ps, registers 296 to 340 ps"
013,2026-12-24,paddlefish,detailed route,-167.7,-341662,-67.0,1578,0,5757,"trunk per partition pin at 50 um; scan_en and arbiter paths; hold repair at its cap"
013,2026-12-24,paddlefish,detailed route,-162.5,-266680,-9.5,1578,0,5375,"trunks at 90 um, control decode under the route"
013,2026-12-24,paddlefish,detailed route,10.6,0,7.4,25,0,5497,"south strip 64 rows, north strip 44 rows, HB cells for hold, partitions 25 ps behind"
013,2026-12-24,paddlefish,detailed route,-8.4,-48,-11.0,,0,5464,"a buffer on every input port; sign-off: 1,268 loops from delay-cell port buffers"
013,2026-12-24,paddlefish,detailed route,-22.8,-2404,6.6,,0,5490,"port buffers plain, second hold pass at 30%; sign-off slack +22.4 / +2.4 ps"
014,2026-12-24,lane,sign-off,88.4,0,4.4,,0,5213,"SIGNOFF PASS, 27 checks"
014,2026-12-24,route,sign-off,49.1,0,11.9,,0,2261,"SIGNOFF PASS, 27 checks; drop 0.45%"
014,2026-12-24,paddlefish,sign-off,22.4,0,2.4,,248,5490,"FAIL drc (M4.W.3 over the route's VRF table) and an exception matching no path; 26 pass"
015,2026-12-24,all,own checks,-19.5,,-0.6,,,,"flat timing on one port path; skew 110.7 ps at SS, 36.5 at FF; insertion 589.1 ps; budgets pass"
017,2026-12-24,paddlefish,drc class,,,,,0,,"VRF straps 0.12 um at 0.54 um pitch; route drop 0.456%; 248 M4.W.3 markers before (run 014), 0 in run 018"
017,2026-12-24,paddlefish,constraints class,,,,,,,"flow-only false path moved to paddlefish_flow.sdc; exception check passes (run 018)"
017,2026-12-24,paddlefish,flow-signoff class,16.8,,-18.3,,,,"flow final report within 7 ps of sign-off after via resistance and mode files (pass a: flow +12.0/-16.2)"
017,2026-12-24,all,clock class,,,,,,,"skew SS 110.7 -> 88.4 ps, FF 47.1 -> 57.7 ps over every flop and SRAM pin; root buffer, two-corner aim"
017,2026-12-24,paddlefish,hold class,,,,,,5012,"top hold buffers 22.7% -> 12.9% of its cell area: no hold repair at global routing, routed hold ECO"
017,2026-12-24,all,flat class,8.1,,-9.7,,,,"pass d flat: out_ready windows; margins 670/-12 (d), 660/-28 (e: -19.3 setup), 665/-20 (f: -24.3 setup)"
018,2026-12-24,lane,sign-off,88.4,0,4.4,,0,5213,"SIGNOFF PASS, make signoff on 93fed9d"
018,2026-12-24,route,sign-off,44.8,0,3.3,,0,2263,"SIGNOFF PASS; drop 0.46%"
018,2026-12-24,paddlefish,sign-off,17.8,0,1.3,,0,5012,"SIGNOFF PASS; drop 0.50%; 286 of 1,428 DRC windows"
019,2026-12-24,lane,release,88.4,0,4.4,,0,5213,"SIGNOFF PASS under the release bars, fresh clone of 35f7adc, empty build; layout equal to run 018"
019,2026-12-24,route,release,44.8,0,3.3,,0,2263,"SIGNOFF PASS under the release bars; drop 0.456%"
019,2026-12-24,paddlefish,release,17.8,0,1.3,,0,5012,"SIGNOFF PASS under the release bars; drop 0.505%; flat FF hold -9.7 ps stays open"
020,2026-12-24,all,mutant proofs,,,,,,,"9 survivors proved under the top's rules, functional mode, RTL: memory miters by k-induction (route 7 8, lane 100, top 99), partition miters by abc pdr (lane 4, route 99 101, top 92), bridge miter by abc pdr (top 16)"
021,2026-12-25,paddlefish,clock tree,7.2,0,1.4,,,4872,"top register tree of the partitions' RVT sizes, 100 um stages; trunk aim corrected for trunk length; flat on the flow's extraction: out_ready hold at FF +11.5 ps (was -9.7)"
022,2026-12-25,paddlefish,sign-off,7.2,0,2.3,,0,4872,"SIGNOFF PASS, recorded; flat both modes PASS, hold at FF +2.3 ps; skew 97.8 ps at SS; hold buffers 7.12%"
023,2026-12-25,lane,release,88.4,0,4.4,,0,5213,"SIGNOFF PASS under the release bars, lock check passing; fresh clone of 402a3e2 beside the locked limits, empty build; layout equal to release 1.0's"
023,2026-12-25,route,release,44.8,0,3.3,,0,2263,"SIGNOFF PASS under the release bars, lock check passing; drop 0.456%"
023,2026-12-25,paddlefish,release,7.2,0,2.3,,0,4872,"SIGNOFF PASS under the release bars, lock check passing; layout F of run 022; flat both modes PASS, FF hold +2.3 ps; every own check PASS"
024,2026-12-25,lane_ipv6,eco,74.0,0,4.4,,0,5220,"SIGNOFF PASS; release 1.2's ECO on release 1.1's lane: 53 cells added, 0 moved, removed or resized, 187 nets routed again; equiv and rtl proved"
024,2026-12-25,paddlefish_ipv6,eco,7.2,0,2.3,,0,4872,"SIGNOFF FAIL on frozen and goals alone, which stop on a top layout equal to its start (tool: pending rows); every own check PASS, flat FF hold +2.3 ps, SS skew 97.9 ps"
025,2026-12-25,lane,release,88.4,0,4.4,,0,5213,"SIGNOFF PASS under the release bars, lock check passing; release 1.2's release run, fresh clone of 1658e71 beside the locked limits, empty build; layout equal to release 1.1's"
025,2026-12-25,route,release,44.8,0,3.3,,0,2263,"SIGNOFF PASS under the release bars, lock check passing; layout equal to release 1.1's"
025,2026-12-25,paddlefish,release,7.2,0,2.3,,0,4872,"SIGNOFF PASS under the release bars, lock check passing; release 1.1's top; every own check PASS"
025,2026-12-25,lane_ipv6,release,74.0,0,4.4,,0,5220,"SIGNOFF PASS under the release bars, lock check passing; ECO equal to run 024's: 53 cells added, 0 moved, removed or resized, 187 nets routed again; equiv and rtl proved"
025,2026-12-25,paddlefish_ipv6,release,7.2,0,2.3,,0,4872,"SIGNOFF FAIL under the release bars on frozen and goals alone (tool: pending rows, open items count as failures); every own check and ECO check PASS, flat FF hold +2.3 ps, SS skew 97.9 ps"
026,2026-12-26,paddlefish_balance,clock trim,9.9,0,4.5,,0,4874,"release 1.3: release 1.2's top with its clock trimmed on sign-off's extraction: 24 cells swapped in place, 7 trunk buffers and 8 hold cells added, 96 nets routed again; SS skew 85.8 ps (was 97.9), FF 46.1 ps (63.2); every group within 7.5 ps of the flat mean (15.6); flat SS setup +9.2 ps, FF hold +4.4 ps; every sign-off check passed but record, which had no row yet"
026,2026-12-26,paddlefish_balance,sign-off,9.9,0,4.5,,0,4874,"SIGNOFF PASS with --record on the same layout (72 min), figures written to runs/signoff.csv; frozen 6 of 6 and goals 8 of 8 (15 cells added, 24 resized, 0 moved or removed, 96 nets routed again); equiv and rtl proved"
027,2026-12-26,lane_ipv6,release,74.0,0,4.4,,0,5220,"SIGNOFF PASS under the release bars, lock check passing; release 1.3's release run, fresh clone of 6fc3375 beside the locked limits, empty build; ECO equal to run 024's"
027,2026-12-26,route,release,44.8,0,3.3,,0,2263,"SIGNOFF PASS under the release bars, lock check passing; layout equal to release 1.1's"
027,2026-12-26,paddlefish_balance,release,9.9,0,4.5,,0,4874,"SIGNOFF PASS under the release bars, lock check passing; trim equal to run 026's (15 cells added, 24 resized, 96 nets routed again); every own check PASS, flat SS setup +9.2 ps, FF hold +4.4 ps, SS skew 85.8 ps, FF 46.1 ps"
