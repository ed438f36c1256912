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
