run,date,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area
r01,2026-12-24,pdn (stopped: 4 unconnected supply pins),,,,,,
r02,2026-12-24,place (stopped: timing-driven placement abort),,,,,,
r03,2026-12-24,place,-9.88,-740.20,-7.14,not routed,not routed,729293 um2 cells (51.3%)
r04,2026-12-24,place,-1.34,-169.62,-6.72,not routed,not routed,729454 um2 cells (51.4%)
r05,2026-12-24,place,-0.79 (clk -0.37),-6.36,-0.57 (ideal clocks),not routed,not routed,734244 um2 cells (51.3%)
r06,2026-12-24,place,-1.05 (clk -0.32),-8.01,-0.57 (ideal clocks),not routed,not routed,734346 um2 cells (51.3%)
r07,2026-12-24,place,-0.97 (clk +0.04),-6.83,-0.57 (ideal clocks),not routed,not routed,734288 um2 cells (51.3%)
r07-route,2026-12-24,finish (routed; flow constraints at both corners),-1.70,-14.22,-3.26,0,0 router markers; 0 antenna,1464981 um2 design (53%)
r07-signoff,2026-12-24,sign-off (drc and lvs unfinished),-0.88 (func slow),see record,-0.67 (shift slow),0,0 router markers,781912 um2 cells (53.0%)
r08,2026-12-24,ECO round 1 (sign-off timing only; GDS not streamed),-0.447 (func slow),-1.95,+0.057 (func fast),0,not run,not measured
r08-eco2,2026-12-24,ECO round 2 by hand (sign-off timing only),-0.050 (func slow),not recorded,met,0,not run,not measured
r09-place,2026-12-24,place (frozen RTL and core width),-1.23 (ideal clocks),-8.55,-0.56 (ideal clocks),not routed,not routed,735971 um2 cells (51.3%)
r09-route,2026-12-24,route (global route after repair),-0.17 (flow),-0.47,+0.07 (flow),0,0 router markers; 0 antenna,1478959 um2 design at finish
r09-eco2,2026-12-24,ECO round 2 (sign-off timing; layout; logic; gatesim),+0.008 (func slow),0,+0.055 (capture fast),0,0 router markers,796640 um2 cells (53.5%)
r09,2026-12-24,sign-off (full run after ECO round 3; only routing top_layer open),+0.006 (func slow),0,+0.055 (capture fast),0,0 (DRC clean; LVS clean),796826 um2 cells (53.5%)
r10,2026-12-24,"sign-off layout, timing and record groups (empty build, r09 scripts); clocks, electrical and record fail",+0.003 (func slow),0,+0.035 (capture fast),0,not run (0 router markers),797320 um2 cells (53.6%)
r11,2026-12-24,"sign-off (full run; capture setup and one capacitance pin fail, routing top_layer open)",+0.142 (func slow); -0.128 (capture slow),-0.128,+0.060 (capture fast),0,0 (DRC clean; LVS clean),793036 um2 cells (53.4%)
r12-trial,2026-12-25,"ECO rounds 3 and 4 with the new scripts on r11's 12_eco (sign-off slack and electrical only)",+0.098 (func slow),0,+0.045 (fast),0,not run (0 router markers),not measured
r12-eco4,2026-12-25,"eco_4 with sizing only (sign-off stopped after slack)",-0.149 (func slow),-0.149,+0.06 (flow; fast),0,not run (0 router markers),not measured
r12,2026-12-25,"sign-off (full run from a fresh clone; only routing top_layer open)",+0.192 (func slow),0,+0.063 (fast),0,0 (DRC clean; LVS clean),793439 um2 cells (53.4%)
r12-release,2026-12-25,"release bars on r12 (routing top_layer fails, since nothing may be open)",+0.192 (func slow),0,+0.063 (fast),0,0 (DRC clean; LVS clean),793439 um2 cells (53.4%)
r13,2026-12-25,"sign-off (r12's stages by key, antenna round eco_6 added; only routing top_layer open; stricter antenna deck clean)",+0.191 (func slow),0,+0.063 (fast),0,0 (DRC clean; LVS clean),793455 um2 cells (53.4%)
r13-release,2026-12-25,"release bars on r13 (routing top_layer fails, since nothing may be open; record 20 of 20)",+0.191 (func slow),0,+0.063 (fast),0,0 (DRC clean; LVS clean),793455 um2 cells (53.4%)
e13,2026-12-25,"sign-off of a rebuild from an empty build/ at 2fbe7bc (only routing top_layer open; stricter antenna deck fails on 2 gates, 237.3 and 225.9)",+0.216 (func slow),0,+0.048 (fast),0,0 (DRC clean; LVS clean),793060 um2 cells (53.4%)
e14a,2026-12-25,"eco_5 of a rebuild from an empty build/ at f956c01, antenna repair at a tightened ratio (sign-off stopped: router check and stricter deck both find fanout6750/A at 254)",,,,0,0 routing violations,
e14,2026-12-25,"sign-off of the rebuild, eco_5 again and eco_6 at 40af220 (only routing top_layer open; stricter antenna deck clean)",+0.148 (func slow),0,+0.060 (fast),0,0 (DRC clean; LVS clean),801070 um2 cells (53.7%)
e15,2026-12-25,"sign-off of one make call from an empty build/ at 2506546 (failed: slack, hold -0.012 at fast on u_buffer2_bank1 A_ADDR[0] after the slew round; routing top_layer open; stricter antenna deck clean)",+0.116 (func slow),0,-0.012 (fast),0,0 (DRC clean; LVS clean),801867 um2 cells (53.7%)
e15b,2026-12-26,"sign-off after eco_6 again with the hold repair at 6b24e44, on e15's build (only routing top_layer open; stricter antenna deck clean)",+0.116 (func slow),0,+0.064 (fast),0,0 (DRC clean; LVS clean),801883 um2 cells (53.7%)
e16,2026-12-26,"sign-off of one make call from an empty build/ at 6b24e44 (only routing top_layer open; stricter antenna deck clean; every stage's DEF equal to e15 and e15b)",+0.116 (func slow),0,+0.064 (fast),0,0 (DRC clean; LVS clean),801883 um2 cells (53.7%)
e17,2026-12-26,"cts (stopped: a fresh clone at 6099e46 wrote e16's 7_place.def; stage replays on e16's inputs found the tree stage ordering registers by memory address, fixed in 17e25c0)",,,,,,
e18a,2026-12-26,"one make signoff call from an empty build/ at 859564e: release 1.1 rebuilt, SIGNOFF OPEN on the routing tool row alone; release 1.2's ECO stage clean, its sign-off killed out of memory and its xcheck holding ID to 0xC05A",+0.129 (func slow),0,+0.070 (fast),0,0 (DRC clean; LVS clean),800760 um2 cells (53.7%)
e18b,2026-12-26,"a second call beside e18a at 859564e, stopped after the ECO's final DEF: every stage's DEF equal to e18a's",,,,0,,
e18c,2026-12-26,"sign-off of release 1.2 on e18a's build at 810ce15 (only routing top_layer open; frozen 17 added, 0 moved, 0 removed; own checks pass)",+0.129 (func slow),0,+0.070 (fast),0,0 (DRC clean; LVS clean),800974 um2 cells (53.7%)
e18d,2026-12-26,"release bars on release 1.2 (e18a's ECO layout) at 810ce15: SIGNOFF FAIL on the routing tool row alone, record 20 of 20",+0.129 (func slow),0,+0.070 (fast),0,0 (DRC clean; LVS clean),800974 um2 cells (53.7%)
e19,2026-12-26,"one make signoff call from an empty build/ at 02e3557: release 1.1 and release 1.2 both SIGNOFF OPEN on the routing tool row alone; every stage DEF equal to e18a and e18b; every own check passes on both layouts; views of both written",+0.129 (func slow),0,+0.070 (fast),0,0 (DRC clean; LVS clean),800974 um2 cells (53.7%)
e19r,2026-12-26,"release bars on e19's layouts at 4cb7560: release 1.1 and release 1.2 each SIGNOFF FAIL on the routing tool row alone, record 20 of 20 each",+0.129 (func slow),0,+0.070 (fast),0,0 (DRC clean; LVS clean),800974 um2 cells (53.7%)
s01,2026-12-26,"cts (stopped: spare check at the tree stage, three clusters 0.8 um inside the strip of the trunk buffers; an earlier placement stopped on clusters spread by legalization), development build of the spare stage",-1.62 (place slow; ideal clocks),-12.07,,,,736401 um2 cells (51.4% with spares at placement)
e20a,2026-12-26,"release 2.0: one make signoff call from an empty build/ at 9e3345c, SIGNOFF OPEN on the routing tool row alone; own check scan-sim failed on the 32 spare flops (fixed in 703cbb6, then all eight own checks pass on its layout); views written",+0.103 (func slow),0,+0.042 (fast),0,0 (DRC clean; LVS clean),805568 um2 cells (53.86% with spares; 53.64% without)
e20b,2026-12-26,"a second call beside e20a at 9e3345c, stopped after its GDS: every stage's DEF and the final netlist equal to e20a's",,,,0,,
e20r,2026-12-26,"release bars on e20a's files at 260118a with the renewed signoff.csv: SIGNOFF FAIL on the routing tool row alone, record 20 of 20, lock 3 of 3",+0.103 (func slow),0,+0.042 (fast),0,0 (DRC clean; LVS clean),805568 um2 cells (53.86%)
rt21,2026-12-27,"the routing check alone on e20a's layout (signoff 1.6d): top_layer still counts the 53 bonded signal ports, tool row stays",,,,,,
e20c,2026-12-27,"release 2.0's release call: one make signoff call from an empty build/ at d0890bb, SIGNOFF OPEN on the routing tool row alone; every own check passes in the call; views and digest written; layout byte-equal to e20a's",+0.103 (func slow),0,+0.042 (fast),0,0 (DRC clean; LVS clean),805568 um2 cells (53.86% with spares; 53.64% without)
e20d,2026-12-27,"a second call beside e20c at d0890bb, to make digest: every stage's DEF and the final netlist equal to e20c's and e20a's",,,,0,,
e20cr,2026-12-27,"release bars on e20c's files at d0890bb with the committed signoff.csv: SIGNOFF FAIL on the routing tool row alone, record 20 of 20, lock 3 of 3",+0.103 (func slow),0,+0.042 (fast),0,0 (DRC clean; LVS clean),805568 um2 cells (53.86%)
pa21,2026-12-27,"probe on e20c's final database, not saved: pin_access finds an access point for each of the 1312 spare signal pins, the 384 open outputs given nets",,,,,,
x21,2026-12-27,"release 2.1 fix, first routes on e20c's release 2.0 database: every touched net routed again stalled at 5 router violations (two spare outputs under held Metal2 wires, one pin next to a held via); with branches 0 violations and the GDS comparison passed, but the sign-off stopped on parasitics (two branches ended on a router patch and were open in extraction)",,,,0,5 (router; first attempt),
x21b,2026-12-27,"release 2.1: make -j4 signoff THREADS=7 SIGNOFF_ARGS=--record in the working build with release 2.0 from e20c (start sums equal): fix in 6 min, SIGNOFF OPEN on the routing tool row alone, frozen 13 of 13, cells changed 0, nets_rerouted 53 of 53, every own check passes with the GDS comparison (10 layers differ, all metal and via 1 to 4) and the spare check with 21 used gates",+0.098 (func slow),0,+0.043 (fast),0,0 (DRC clean; LVS clean),805568 um2 cells (53.86%)
x21c,2026-12-27,"the fix's three steps again in another folder at 7 threads on the same start: patched DEF, final DEF and final netlist equal to x21b's",,,,0,0 (router),
ci23,2026-12-27,"CI dry run of a fresh clone at 1c84bea with an empty HOME: make test passed in 22 min, the release 2.1 bench and planted flag fault included",,,,,,
x21br,2026-12-27,"release bars on x21b's files with the renewed signoff.csv: SIGNOFF FAIL on the routing tool row alone, record 20 of 20, lock 2 of 2, DRC 3 of 3, LVS 25 of 25, 4,018 s",+0.098 (func slow),0,+0.043 (fast),0,0 (DRC clean; LVS clean),805568 um2 cells (53.86%)
ci24,2026-12-27,"CI dry run of a fresh clone at f16717c with an empty HOME: make test passed in 30 min on a loaded host",,,,,,
ci25,2026-12-27,"CI dry run of a fresh clone at c3104f1 with an empty HOME: make test passed in 29 min",,,,,,
rel21a,2026-12-27,"release call of release 2.1: make -j4 signoff THREADS=7 SIGNOFF_ARGS=--record in a fresh clone at 4098309 with an empty build/: release 2.0's stages in 15,159 s with DEFs equal to eco/release-2.0.md5, fix in 5 min, SIGNOFF OPEN on the routing tool row alone (29 passed; lock and record not applicable), signoff.csv unchanged, every own check passes with the GDS comparison, 25 views, digest equal to e20c's and x21b's, 19,084 s",+0.098 (func slow),0,+0.043 (fast),0,0 (DRC clean; LVS clean),805568 um2 cells (53.86%)
rel21b,2026-12-27,"second call beside rel21a: make -j4 digest THREADS=7 in a fresh clone at 4098309 with an empty build/: every stage DEF of release 2.0 and of the fix, and both final netlists, equal to rel21a's, 15,233 s",,,,,,
ci26,2026-12-27,"CI dry run of a fresh clone at 4098309 with an empty HOME: make test passed in 17 min",,,,,,
rel21ar,2026-12-27,"release bars on rel21a's files (signoff run --release in a clone at 4098309 with the lock beside it): SIGNOFF FAIL on the routing tool row alone, lock 2 of 2, record 20 of 20, DRC 3 of 3, LVS 25 of 25, 2,044 s",+0.098 (func slow),0,+0.043 (fast),0,0 (DRC clean; LVS clean),805568 um2 cells (53.86%)
t22,2026-12-28,"trials of the release 2.2 netlist change on copies of release 2.0's placed database with release 2.1's table: equiv against the patched RTL's synthesis undecided on four peak-unit bit-34 registers with the counter written as an enable (and with three other writings), 6 of 6 with the counter written as an add",,,,,,
tr22,2026-12-28,"trial of the whole release 2.2 fix on release 2.0's routed database (9_route) with release 2.1's table: router stopped at 1 Metal2 spacing violation at pin A2 of _79605_, 0 after routing its neighbour _35270_ again; every path through the fix positive",,,,,,
ci27,2026-12-28,"CI dry run of a fresh clone at 4327278 with an empty HOME: make test passed in 1,541 s beside two layout builds",,,,,,
x22,2026-12-28,"make -j4 signoff THREADS=7 SIGNOFF_ARGS=--record in the working build from an empty build/: release 2.0's stages in 13,741 s with DEFs equal to eco/release-2.0.md5 on an Intel host with AVX-512, release 2.1's fix equal to eco/2.2/release-2.1.md5, release 2.2's fix routed with 0 violations; sign-off stopped after electrical failed on fanout6897/X, 9 loads against 8, in every mode at every corner",,,,,,
x22b,2026-12-28,"x22 after the fanout fix (net6901, two spare inverter gates against a Metal4 antenna ratio of 221.8): stopped in the fix's path report on spare_1_4_inv_1/A, which drives no net",,,,,,
rel22a,2026-12-28,"make -j4 signoff THREADS=7 in a fresh clone at 4327278 with an empty build/, fast-forwarded twice to 9d38b28 during release 2.0's routing: release 2.0's stages in 14,919 s with every stage DEF and the netlist equal to eco/release-2.0.md5, release 2.1's fix equal to eco/2.2/release-2.1.md5; stopped at the start of its release 2.2 fix, whose table predates the fanout fix",,,,,,
x22c,2026-12-28,"x22 after the path report's fix: release 2.1's fix again equal to eco/2.2/release-2.1.md5, release 2.2's fix in 4 min 28 s (equiv 6 of 6 before routing, 0 routing violations, 0 antenna faults), SIGNOFF OPEN coswig_eco22 on the routing tool row alone (30 passed), GDS comparison with release 2.0 PASS (run by hand on x22c's GDS), every own check passes, 25 views, 5,080 s",+0.098 (func slow),0,+0.043 (fast),0,0 (DRC clean; LVS clean),805568 um2 cells (53.86%)
