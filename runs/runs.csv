run,date,tree,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,result
place-1,2026-12-22,db77310 + uncommitted RTL,global placement,-1375 (placer estimate),,,0.194,,33488 (placer),placement and floorplan checks passed
place-2,2026-12-22,e2da1f5,detailed placement (stopped),-365 (before repair),-173152 (before repair),,0.194,,,fenced detailed placement ran 19 min without finishing; fences removed
place-3,2026-12-22,e2da1f5 + uncommitted lane and cfg edits,placement and setup repair,-0.2,-0.2,-6.1 (ideal clocks),0.193 (timing-repair trigger; final not read),,12439 (cells),superseded by place-4
place-4,2026-12-22,1650f2d,placement and setup repair,-0.2,-0.2,-5.9 (ideal clocks),0.099 (0.195 was the timing-repair trigger),,12504 (cells),setup at SS within 5% of 909 ps
place-5,2026-12-22,3b1d058 with inclusive regions,detailed placement (stopped),,,,0.192,,,detailed placement ran 10 min without finishing; regions not kept
place-6,2026-12-23,fdf85f6 with lane regions (flow/regions.tcl),placement and setup repair,-104.1 (best of three set-ups),-4894,,0.098,,,regions legalise in 102-117 s; setup misses the 5% limit; regions not in the flow
route-1,2026-12-23,9ffb05c (final stage a3c0869),GDS and full sign-off,-139.4 (sign-off SS),-21990 (sign-off SS),-59.3 (sign-off FF),0 (global route),0 (router); drc pass,14863 (cells),SIGNOFF FAIL: slack clocks electrical; 25 checks pass
route-1 ECO,2026-12-23,a3c0869 and ad1c236 flow/eco.tcl,ECO repair and detailed route (stopped twice),-25.9 (flow extraction),,,,,,detailed route stopped on DRT-1231 both times; no GDS
cts-2,2026-12-23,28cc912,clock tree with balancing and repair,-3.25 (placement parasitics),-7.05,-23.5,,,13662 (cells),insertion 316.3 ps skew 65.9 ps hold buffers 4.52%
place-7,2026-12-23,9af7efa and 9dcd509 (A: LANE_REGIONS=0; B: regions),placement and setup repair,A -0.3; B -24.5,A -0.3; B -241.2,A -3.8; B +0.1 (ideal clocks),,,A 12322 (cells); B 12780 (cells),regions meet the 5% limit after the RTL register changes; failure loop +0.7 and merge loop -2.2 ps with regions
route-2,2026-12-23,9dcd509,clock tree (stopped in global route),-106.1 (after the tree stage),-2250.1,-144.4 (RSZ-0064),,,,insertion 546.2 ps skew 262.6 ps after balancing; tree buffers moved off SRAM columns to the band; stopped
cts-3,2026-12-23,9dcd509 + trials E1 to E6 (E5 = d240efc),clock tree trials without repair,,,,,,,E5 insertion 339.4 ps skew 66.6 ps; no regions 322.8 and 68.2 ps; E5 worst clock pin slew at TT 57.2 ps
route-3,2026-12-23,d240efc,global route repair (stopped),-65.6 (global route parasitics after setup repair),-13580.7,-103.0 (FF; TNS -14.9 ns when stopped),0 (29.35% usage),,12774 (cells after placement),tree balanced to 345.9 ps and 68.8 ps at the tree stage; global-route parasitics gave -521 ps setup and -119 ps hold before repair; stopped
clock-grt,2026-12-23,d240efc (route-3 4_cts.odb) trials X1 X2 F1,clock tree against global routes (no repair),-985.4 (X1 global routes),,-137.2 (X1 global routes; TNS -76.8 ns),0,,,latest sink 497.9 ps with global routes against 345.9 ps at the tree stage; F1 with the platform clock RC balances to 514.5 ps
place-8,2026-12-23,ef68b35 (6 lanes by parameter) and 1084540 + flow of 5d52de1,detailed placement (runs A B C),+19.4 (C; fitted RC; trial global route -23.9),0.0 (C; trial global route -123.6),2.3 (C),0 (trial global route 22.13% usage),,10905 (C cells),6 lanes; sorter region; signal RC fitted to a trial global route: -88.3 ps routed before the fit and -23.9 ps after
cts-4,2026-12-23,5d52de1 (RTL 1084540),clock tree balanced on global-route parasitics,-2.19 (after repair; placement estimate),-9.7,7.9 (SS with 10 ps margin),,,,balance 281.7 to 345.9 ps skew 64.2 ps on global routes; clock report on a trial route after repair 361.4 ps and 80.0 ps
route-4,2026-12-23,5d52de1 (RTL 1084540),detailed route (stopped),+0.13 (global route after repair; -82.0 before),,10.0 (global route after repair),0 (23.44% usage),274 after 16 passes and 570 after 17 (Rect Only on M4 and M5),,stopped; double-width trunk rule on M4 and M5 breaks RECTONLY; no GDS or sign-off
cts-5,2026-12-23,88e0494 and 40b1757 (RTL 1084540),clock tree with a fresh-route round (two trees),-47.0 (second tree after repair; placement estimate),-137.0,10.0 (global route after repair),0 (23.54% usage),,,first tree 370.0 ps and 119.0 ps on a fresh route; second tree 339.1 ps and 73.0 ps on a fresh route; routed 333.7 ps and 82.1 ps
route-5,2026-12-24,40b1757 (RTL 1084540),sign-off of the base layout,-10.7 (sign-off SS; 13 endpoints),-75.1,0.85 (FF),0 (23.54% usage),0 router; M6.W.3 and M7.W.3 2 markers each,11249 (cells),SIGNOFF FAIL: rtl drc slack electrical record failed; clocks open
route-5-eco,2026-12-24,5f9c645 ECO on route-5 (tree 3774b5d),sign-off of the ECO layout (recorded),-0.29 (sign-off SS; 1 endpoint),-0.29,1.99 (FF),0,0 router; M6.W.3 4 markers,11251 (cells),SIGNOFF FAIL: drc (M6.W.3) and electrical (empty pending row) failed; rtl slack clocks open; own clock report passes 334.1 ps 72.2 ps
route-6-trial,2026-12-24,cec6ee3,global route (stopped at detailed route),-2.51 (global route after repair),,5.81 (global route after repair),0,,,tree 265.4 to 338.9 ps and 73.5 ps on a fresh route; stopped: synthesis still kept 36 constant flops
route-6,2026-12-24,e459406 (clean clone; make signoff NUM_CORES=8),sign-off of the base layout (not recorded),-6.66 (sign-off SS; 15 endpoints),-68.9,-0.56 (FF; 1 endpoint),0 (23.50% usage),0 router; DRC pass,11241 (cells),SIGNOFF FAIL: slack electrical (1 slew pin) and clocks (stale pending rows) failed; clock pin slew 44.7 ps; port skew 34.8 ps; own clock report 316.4 ps 68.9 ps
route-6-eco,2026-12-24,e459406 with the ECO of 2f4af0c (clean clone; make signoff NUM_CORES=8),sign-off of the ECO layout (recorded),+3.87 (sign-off SS),0,1.11 (FF),0,0 router; DRC pass,11243 (cells),SIGNOFF PASS: 27 checks passed; clock pin slew 44.9 ps; port skew 35.3 ps; own clock report 316.2 ps 70.4 ps
route-7,2026-12-24,e0e334e (clean clone; make signoff NUM_CORES=8 SIGNOFF_RECORD=--record; nothing run by hand),sign-off of the ECO layout (recorded),+3.87 (sign-off SS),0,1.11 (FF),0 (23.50% usage),0 router; DRC pass,11243 (cells),SIGNOFF PASS: 28 checks passed (rebuilt 6 of 6); every stage metric and the ECO netlist equal route-6's; own clock report 316.2 ps 70.4 ps; hand-off check FAIL on 98 to 108 clock-to-output arc edges a corner (listed)
route-8,2026-12-24,392c39f (clone with route-7's build folder copied in; make signoff NUM_CORES=8 SIGNOFF_RECORD=--record; every stage's inputs unchanged),hand-off views and sign-off of route-7's ECO layout (recorded),+3.87 (sign-off SS),0,1.11 (FF),0,0 router; DRC pass,11243 (cells),SIGNOFF PASS: 28 checks passed (rebuilt 9 of 9); runs/signoff.csv equal to route-7's; hand-off check PASS (clock-to-output within 0.24 ps); signoff --release PASS 29 checks (record 18 of 18)
route-9,2026-12-25,906e3ae (clean clone; make signoff NUM_CORES=8 SIGNOFF_RECORD=--record; nothing run by hand),sign-off of the ECO layout (recorded),+3.87 (sign-off SS),0,1.11 (FF),0 (23.50% usage),0 router; DRC pass,11243 (cells),SIGNOFF PASS: 28 checks passed (rebuilt 9 of 9); every stage metric and all netlists equal route-7's; views equal the committed ones; runs/signoff.csv unchanged; scan flush, reset X check, clock report and hand-off check pass; make ended 02:49:59 with no error
route-10,2026-12-25,f9e79ef (clean clone; make signoff NUM_CORES=8 RUN_NAME=route-10; ECO round 1 judged by a sign-off run stopped by hand); bc032c0 and d9f7db9 (make eco2; make signoff SIGNOFF_RECORD=--record),sign-off of ECO round 1 (eco) and ECO round 2 (eco2),-35.9 (eco; sign-off SS) / +6.7 (eco2; 43 nets without parasitics),,4.5 (FF),0 (23.71% usage),0 router (eco); 43 open nets (eco2); DRC pass,11255 (cells; eco2),SIGNOFF FAIL (eco2): routing lvs parasitics on 43 nets whose wires the Vt round took off; eco: setup -35.9 ps at SS on 5 endpoints; flow/eco.tcl mended to route those nets again (not run to the end)
route-11,2026-12-25,d85ff79 ECO on route-10's base layout (route-10's clone pulled; stages to final unchanged); 9a6827c (make signoff NUM_CORES=8 SIGNOFF_RECORD=--record),sign-off of ECO round 2 (eco2; round 1 full repair and routing; round 2 Vt only with every wire kept),+5.3 (sign-off SS),0,4.9 (FF),0 (23.71% usage; route-10),0 router; drc 1 V1.S.2 marker,11255 (cells),SIGNOFF FAIL: 26 passed; clocks (port register skew at FF 45.547 ps against 45.45 ps) and drc (1 V1.S.2 marker at an ICGx8DC CLK pin via); rebuilt 9 of 9; scan flush; reset X check and clock report pass
route-11 patch,2026-12-25,415482f patch stage on route-11 (seven leaf buffers to LVT; one via moved; every wire kept); 9de2c8e (make signoff NUM_CORES=8 SIGNOFF_RECORD=--record),sign-off of variant patch (recorded),+5.3 (sign-off SS),0,4.9 (FF),0 (23.71% usage; route-10),0 router; DRC pass (107 of 532 windows),11255 (cells),SIGNOFF PASS: 28 checks; port register skew 44.5 ps at FF; clock report 316.5 ps and 74.5 ps; scan flush; reset X check and views check pass; make ended with status 0. The first patch (2450051) passed sign-off but failed the own clock report (skew 99.1 ps)
