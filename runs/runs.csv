run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
lane-synth-01,2026-12-25,1c2d6de,adare_lane,synthesis,-13,,,,,1472.1
lane-synth-01-r3,2026-12-25,1c2d6de,adare_lane,synthesis,-12,,,,,1127.4
lane-place-01-compute,2026-12-25,1c2d6de,adare_lane,detailed placement,17.9,0.0,-9.3,0.100,,1652.4
lane-place-01-capture,2026-12-25,1c2d6de,adare_lane,detailed placement,103.3,0.0,-9.3,0.100,,1652.4
lane-place-01-shift,2026-12-25,1c2d6de,adare_lane,detailed placement,2750.5,0.0,-9.3,0.100,,1652.4
top-synth-01,2026-12-25,1c2d6de,adare_wpc,synthesis,0,,,,,4983.2
lane-place-02-compute,2026-12-25,17da99f,adare_lane,detailed placement,17.9,0.0,-9.3,0.100,,1652.4
top-place-01-compute,2026-12-25,e5eecc0,adare_wpc,detailed placement,-116.3,-783.7,-10.9,0.099,,1815.4
top-place-01-capture,2026-12-25,e5eecc0,adare_wpc,detailed placement,-116.3,-783.7,-10.9,0.099,,1815.4
top-place-01-shift,2026-12-25,e5eecc0,adare_wpc,detailed placement,-3267.8,-16201.3,-10.9,0.099,,1815.4
top-place-02-compute,2026-12-25,e9f6944,adare_wpc,detailed placement,-111.5,-1164.6,-10.7,0.091,,1886.9
top-place-02-capture,2026-12-25,e9f6944,adare_wpc,detailed placement,-111.5,-1107.2,-10.7,0.091,,1886.9
top-place-02-shift,2026-12-25,e9f6944,adare_wpc,detailed placement,-3165.2,-15651.9,-10.7,0.091,,1886.9
lane-route-01-cts,2026-12-25,c12f9dc,adare_lane,clock tree,18.9,0.0,8.0,,,1706.2
lane-route-01-global-route,2026-12-25,c12f9dc,adare_lane,global route,20.4,0.0,8.0,0,,1715.1
lane-route-01-final,2026-12-25,c12f9dc,adare_lane,detailed route,26.6,0.0,7.5,0,0,1715.1
lane-route-01-signoff,2026-12-25,c12f9dc,adare_lane,sign-off,31.7,0.0,7.5,0,0,1715.1
lane-route-02-cts,2026-12-25,22b8738,adare_lane,clock tree,21.6,0.0,7.8,,,1709.0
lane-route-02-global-route,2026-12-25,22b8738,adare_lane,global route,22.6,0.0,8.0,0,,1720.3
lane-route-02-final,2026-12-25,22b8738,adare_lane,detailed route,28.2,0.0,7.9,0,0,1720.3
lane-route-02-signoff,2026-12-25,22b8738,adare_lane,sign-off,34.0,0.0,7.6,0,0,1720.3
own-checks-01-compute,2026-12-25,91562c7,adare_wpc flat,flat timing of the final layouts,-72.5,,0.6,,,
own-checks-01-capture,2026-12-25,91562c7,adare_wpc flat,flat timing of the final layouts,-62.3,,0.6,,,
own-checks-01-shift,2026-12-25,91562c7,adare_wpc flat,flat timing of the final layouts,85.5,,3.4,,,
top-place-03-a0,2026-12-25,482d6e8,adare_wpc,detailed placement,15.8,0.0,-10.9,23,0,1887.0
top-place-03-a1,2026-12-25,482d6e8,adare_wpc,detailed placement,64.2,0.0,-11.0,39,0,1925.7
top-place-03-a2,2026-12-25,482d6e8,adare_wpc,detailed placement,40.1,0.0,-10.9,5,0,1874.0
top-place-03-a3,2026-12-25,482d6e8,adare_wpc,detailed placement,-7.2,-7.2,-10.7,21,0,1827.0
top-place-03-a4,2026-12-25,482d6e8,adare_wpc,detailed placement,-57.6,-14538.6,-10.9,15,0,1839.7
top-place-03-a5,2026-12-25,482d6e8,adare_wpc,detailed placement,51.3,0.0,-11.0,16,0,1797.2
top-route-01-cts,2026-12-25,a5cb927,adare_wpc,clock tree,6.7,0.0,5.9,,,2284.3
top-route-01-global-route,2026-12-25,a5cb927,adare_wpc,global route,16.1,0.0,5.1,42,,2376.7
top-route-01-final,2026-12-25,a5cb927,adare_wpc,detailed route,14.4,0.0,8.4,42,0,2401.9
top-signoff-01-run1,2026-12-25,482d6e8,adare_wpc,sign-off,22.6,,-0.8,,0,2358.6
top-signoff-01-run3,2026-12-25,a5cb927,adare_wpc,sign-off,16.7,0.0,7.7,,0,2401.8
own-checks-02-compute,2026-12-25,5263f03,adare_wpc flat,flat timing of the final layouts,-64.7,,7.9,,,
own-checks-02-capture,2026-12-25,5263f03,adare_wpc flat,flat timing of the final layouts,-47.7,,7.9,,,
own-checks-02-shift,2026-12-25,5263f03,adare_wpc flat,flat timing of the final layouts,31.2,,5.0,,,
top-signoff-02,2026-12-25,9ab81e2,adare_wpc,sign-off,16.7,0.0,7.7,0,0,2401.8
top-route-02-cts,2026-12-25,fe9995a,adare_wpc,clock tree,9.7,0.0,5.3,,,
top-route-02-grt,2026-12-25,fe9995a,adare_wpc,global route,65.5,0.0,8.2,29,,
top-route-02,2026-12-25,fe9995a,adare_wpc,detailed route,70.9,0.0,8.6,0,0,2253.6
own-checks-03-compute,2026-12-25,159b2ea,adare_wpc flat,flat timing of the final layouts,29.0,,7.9,,,
own-checks-03-capture,2026-12-25,159b2ea,adare_wpc flat,flat timing of the final layouts,86.2,,7.9,,,
own-checks-03-shift,2026-12-25,159b2ea,adare_wpc flat,flat timing of the final layouts,105.5,,7.9,,,
top-signoff-03,2026-12-25,159b2ea,adare_wpc,sign-off,71.6,0.0,8.1,0,0,2253.6
release-1.0-lane,2026-12-26,dff4d34,adare_lane,sign-off,34.0,0.0,7.6,0,0,1720.3
release-1.0-top,2026-12-26,dff4d34,adare_wpc,sign-off,71.6,0.0,8.1,0,0,2253.6
release-1.0-flat,2026-12-26,dff4d34,adare_wpc flat,flat timing of the final layouts,29.0,,7.9,,,
area-recovery-01-c,2026-12-26,uncommitted,adare_wpc,detailed route,27.6,0.0,8.2,,,
area-recovery-01-d,2026-12-26,uncommitted,adare_wpc,detailed route,32.3,0.0,3.2,,,
area-recovery-01-e,2026-12-26,uncommitted,adare_wpc,detailed route,75.7,0.0,3.2,,,
area-recovery-01-f,2026-12-26,uncommitted,adare_wpc,detailed route,19.9,0.0,3.1,,,
area-recovery-01-f-lane,2026-12-26,uncommitted,adare_lane,sign-off,48.0,0.0,6.8,0,0,1697.5
area-recovery-01-g,2026-12-26,uncommitted,adare_wpc,detailed route,18.8,0.0,3.0,,,
area-recovery-01-h,2026-12-26,uncommitted,adare_wpc,detailed route,21.3,0.0,3.1,,,
area-recovery-01-i,2026-12-26,d1250a1,adare_wpc,detailed route,91.4,0.0,3.1,,,
area-recovery-01-i-signoff,2026-12-26,d1250a1,adare_wpc,sign-off,96.0,0.0,0.6,0,0,1700.8
area-recovery-01-j,2026-12-26,5312088,adare_wpc,detailed route,58.8,0.0,5.2,,,
area-recovery-01-j-signoff,2026-12-26,5312088,adare_wpc,sign-off,67.8,0.0,-3.0,0,0,1668.4
area-recovery-01-k,2026-12-26,e4075cb,adare_wpc,detailed route,58.8,0.0,10.1,,,
release-1.1-lane,2026-12-26,68d0a4c,adare_lane,sign-off,48.0,0.0,6.8,0,0,1697.5
release-1.1-top,2026-12-26,68d0a4c,adare_wpc,sign-off,67.8,0.0,1.4,0,0,1681.7
release-1.1-flat,2026-12-26,68d0a4c,adare_wpc flat,flat timing of the final layouts,42.3,,0.2,,,
correlation-01-new,2026-12-26,uncommitted,adare_wpc,sign-off (timing),67.8,0.0,3.1,,,
spare-cells-01-c,2026-12-26,58384f4,adare_wpc,sign-off (timing),86.2,0.0,2.4,,,
spare-cells-01-r,2026-12-26,uncommitted,adare_wpc,sign-off (timing),88.5,0.0,2.4,,,
release-1.2-lane,2026-12-26,70c6c86,adare_lane,sign-off,44.9,0.0,6.9,0,0,1716.2
release-1.2-top,2026-12-26,70c6c86,adare_wpc,sign-off,88.4,0.0,4.9,0,0,1707.8
release-1.2-flat,2026-12-26,70c6c86,adare_wpc flat,flat timing of the final layouts,39.1,,6.9,,,
eco-rehearsal-01,2026-12-26,ad9b86b,adare_wpc,ECO sign-off,88.4,0.0,4.9,0,0,1707.8
base-rebuild-01,2026-12-26,ca6fb1d,adare_wpc and adare_lane,rebuild of the base from base/ with rtl/ changed,,,,,,
base-rebuild-01-eco,2026-12-26,a02484e,adare_wpc flat,flat timing of the rehearsal ECO on the rebuilt base,39.1,,6.9,,,
bench-02,2026-12-26,524d363,adare_wpc,bench of release 1.3's RTL,,,,,,
eco-route-01,2026-12-26,4a3612d,adare_wpc,ECO rehearsal with partial rerouting,,,,,0,
eco-switched-01,2026-12-26,8545ede,adare_wpc,release 1.3's ECO sign-off,40.9,0.0,4.9,0,0,1707.8
eco-switched-01-flat,2026-12-26,8545ede,adare_wpc flat,flat timing of release 1.3's ECO,13.6,,6.9,,,
release-1.3-lane,2026-12-26,229437b,adare_lane,sign-off,44.9,0.0,6.9,0,0,1716.2
release-1.3-top,2026-12-26,229437b,adare_wpc,sign-off of the ECO's top,40.9,0.0,4.9,0,0,1707.8
release-1.3-flat,2026-12-26,229437b,adare_wpc flat,flat timing of the final layouts,13.6,,6.9,,,
sram-clocks-01-rtl,2026-12-26,4511a26,adare_wpc,SRAM clock check of the RTL in the workload,,,,,,
sram-clocks-01-final,2026-12-26,4511a26,adare_wpc,SRAM clock check of the final netlists of unsigned layouts,,,,,,
sram-clocks-01-synth,2026-12-26,4511a26,adare_wpc,SRAM clock check of the synthesized netlists,,,,,,
sram-clocks-01-bad,2026-12-26,4511a26,adare_wpc,SRAM clock check of the RTL with u_acc_ram3's read gate always enabled,,,,,,
power-02-top,2026-12-26,d3abf3a,adare_wpc,power breakdown of release 1.3's sign-off,,,,,,
power-02-lane,2026-12-26,d3abf3a,adare_lane,power breakdown of release 1.3's sign-off,,,,,,
flat-timing-02-before,2026-12-26,8915c44,adare_wpc flat,flat timing of release 1.3's layouts on the router's extraction,13.6,,6.9,,,
flat-timing-02,2026-12-26,64c56a0,adare_wpc flat,flat timing of release 1.3's layouts on sign-off's extraction,40.9,,6.9,,,
flat-timing-02-flow,2026-12-26,5bd7439,adare_wpc,final timing of release 1.3's ECO with one corner a session,40.9,0.0,7.1,,,
eco-revision-01,2026-12-26,677af48,adare_wpc,revision rehearsal ECO with frozen equiv and drc sign-off,12.9,0.0,8.0,,0,
lane-power-01-base,2026-12-26,8915c44,adare_lane,sign-off (power and timing),44.9,0.0,6.9,,,1716.2
lane-power-01-base-s2,2026-12-26,dc2a50a,adare_lane,sign-off (power),,,,,,1717.0
lane-power-01-a,2026-12-26,caa70e1,adare_lane,sign-off (power and timing),32.7,0.0,6.1,,,1695.0
lane-power-01-a-s2,2026-12-26,caa70e1,adare_lane,sign-off (power),,,,,,1705.5
lane-power-01-ab,2026-12-26,uncommitted,adare_lane,sign-off (power and timing),31.8,0.0,7.3,,,1692.8
lane-power-01-ab-s2,2026-12-26,uncommitted,adare_lane,sign-off (power),,,,,,1712.2
lane-power-01-ac,2026-12-26,uncommitted,adare_lane,sign-off (power and timing),35.1,0.0,7.1,,,1696.5
lane-power-01-ac-s2,2026-12-26,uncommitted,adare_lane,sign-off (power),,,,,,1694.2
lane-power-01-a-signoff,2026-12-26,caa70e1,adare_lane,sign-off (record failed),32.7,0.0,6.1,0,0,1695.0
release-2.0-lane,2026-12-26,b77ee88,adare_lane,sign-off,32.7,0.0,6.1,0,0,1695.0
release-2.0-top,2026-12-26,b77ee88,adare_wpc,sign-off,28.4,0.0,5.9,0,0,1738.3
release-2.0-flat,2026-12-26,b77ee88,adare_wpc flat,flat timing of the final layouts,28.4,,6.0,,,
release-2.0-revision,2026-12-26,b77ee88,adare_wpc,revision 3 rehearsal on the release's top,,,,,,
sram-clocks-02-rtl,2026-12-27,7e53394,adare_wpc,SRAM clock check of the RTL in the compute workload and the capture test,,,,,,
sram-clocks-02-final,2026-12-27,7e53394,adare_wpc,SRAM clock check of release 2.0's final netlists in the compute workload and the capture test,,,,,,
sram-clocks-02-bad,2026-12-27,7e53394,adare_wpc,SRAM clock check of the RTL with u_acc_ram3's read gate always enabled,,,,,,
sram-clocks-02-capture-bad,2026-12-27,7e53394,adare_wpc,SRAM clock check of the RTL with u_acc_ram5's write gate also enabled by its bank's overflow flag,,,,,,
sram-clocks-02-write-on,2026-12-27,7e53394,adare_wpc,SRAM clock check of the RTL with u_acc_ram5's write gate always enabled,,,,,,
correlation-02-signoff,2026-12-27,5594fce,adare_wpc,sign-off slack and clock groups on release 2.0's top,28.4,0.0,5.9,,,
correlation-02-flow,2026-12-27,5594fce,adare_wpc,final timing of release 2.0's top by hand at SS and FF and in TT sessions,28.4,0.0,8.0,,,
correlation-02-openroad,2026-12-27,5594fce,adare_wpc,OpenROAD on sign-off's inputs of release 2.0's top at SS and TT and FF,28.4,,5.9,,,
correlation-02-941,2026-12-27,5594fce,adare_wpc,capture-mode final timing at SS with ch_clk and eng_clk at 941 ps in a scratch SDC (OpenROAD -49.5 ps),-41.8,-194.3,13.6,,,
grade-benches-01-switch,2026-12-27,628d429,adare_wpc flat,switch simulation of the final layouts at 941 and 930 ps,,,,,,
grade-benches-01-latency,2026-12-27,628d429,adare_wpc,NRZ latency of the RTL and the final netlist at 941 and 930 ps,,,,,,
grade-benches-01-bench,2026-12-27,628d429,adare_wpc,top bench of the RTL at 1176 and 941 and 930 ps,,,,,,
grade-benches-01-netlist,2026-12-27,628d429,adare_wpc,top bench workload on the final netlists at 941 and 930 ps,,,,,,
grade-benches-01-crossings,2026-12-27,628d429,adare_wpc,directed crossing checks of the RTL at 1176 and 941 and 930 ps,,,,,,
speed-grade-01-base,2026-12-27,0d47564,adare_wpc,sign-off timing of release 2.0's routed top against the 941 ps constraints,-49.5,-232.7,5.9,,,
speed-grade-01-branch-e,2026-12-27,c94ba96,adare_wpc,sign-off timing; NRZ flops on an own branch (trunk at 140 um steps and an HB2 delay cell and one pair),-2.2,-5.0,6.2,,,
speed-grade-01-branch-f,2026-12-27,c94ba96,adare_wpc,sign-off timing; own branch with an HB1 delay cell and one pair,-3.4,-7.8,5.2,,,
speed-grade-01-branch-g,2026-12-27,c94ba96,adare_wpc,sign-off timing; own branch of one pair; port skew 58.4 ps over the 47.05 ps limit,11.8,0.0,6.2,,,
speed-grade-01-branch-x1,2026-12-27,2fb7d05,adare_wpc,sign-off timing; own branch at 70 um steps with an HB3 delay cell and one pair,-0.2,-0.2,-16.1,,,
speed-grade-01-branch-x2,2026-12-27,2fb7d05,adare_wpc,sign-off timing; own branch at 140 um steps with an HB2 delay cell and one pair,-6.6,-18.3,-2.1,,,
speed-grade-01-branch-x3,2026-12-27,2fb7d05,adare_wpc,sign-off timing; own branch at 70 um steps with an HB2 delay cell and one pair,-20.5,-85.7,-4.6,,,
speed-grade-01-spine-35,2026-12-27,2fb7d05,adare_wpc,sign-off timing; NRZ flops on the spine at 35 to 43 um,-0.8,-1.6,4.8,,,
speed-grade-01-spine-55,2026-12-27,2fb7d05,adare_wpc,sign-off timing; NRZ flops on the spine at 55 to 63 um,4.7,0.0,5.2,,,
speed-grade-01-spine-80,2026-12-27,2fb7d05,adare_wpc,sign-off timing; NRZ flops on the spine at 80 to 88 um,14.7,0.0,5.3,,,
speed-grade-01-spine-105,2026-12-27,2fb7d05,adare_wpc,sign-off timing; NRZ flops on the spine at 105 to 113 um (the read-modify-write binds),18.7,0.0,2.4,,,
speed-grade-01-spine-130,2026-12-27,2fb7d05,adare_wpc,sign-off timing; NRZ flops on the spine at 130 to 138 um,14.0,0.0,5.9,,,
release-3.0-lane,2026-12-27,6835570,adare_lane,sign-off,32.7,0.0,6.1,0,0,1695.0
release-3.0-top,2026-12-27,6835570,adare_wpc,sign-off,18.7,0.0,2.4,0,0,1761.6
release-3.0-flat,2026-12-27,6835570,adare_wpc flat,flat timing of the final layouts,17.6,,6.0,,,
release-3.0-revision,2026-12-27,6835570,adare_wpc,revision 3 rehearsal on the release's top,,,,,,
switch-checks-02,2026-12-27,1cc04dd,adare_wpc flat,switch timing classes of release 3.0's switch runs with the static crossing limited to spans on sys_clk,,,,,,
power-03-capture-top,2026-12-27,1539833,adare_wpc,sign-off power check alone on the capture test at ch_clk 941 ps (85.313 mW),,,,,,
power-03-breakdown-top,2026-12-27,1539833,adare_wpc,power breakdown of release 3.0's sign-off,,,,,,
power-03-breakdown-lane,2026-12-27,1539833,adare_lane,power breakdown of release 3.0's sign-off,,,,,,
power-03-breakdown-capture-top,2026-12-27,1539833,adare_wpc,power breakdown of the capture test's power run,,,,,,
power-03-trace-top,2026-12-27,1539833,adare_wpc,repair trace of release 3.0's stage databases (2527 cells),,,,,,
power-03-trace-lane,2026-12-27,1539833,adare_lane,repair trace of release 3.0's stage databases (1225 cells),,,,,,
switch-checks-03,2026-12-27,c4cdbd5,adare_wpc_sq and adare_wpc flat,switch timing classes with violations on D of the mux's cleared flops allowed from 0.08 to 0.4 ns after its clear,,,,,,
eco-revision-01-sq,2026-12-27,b6f5445,adare_wpc_sq,revision 3 rehearsal with frozen equiv drc and slack sign-off,25.2,0.0,0.4,,0,
eco-revision-01-rerun,2026-12-27,b6f5445,adare_wpc,revision 3 rehearsal with frozen equiv drc and slack sign-off in the same build as eco-revision-01-sq,18.7,0.0,2.4,,0,
derivative-floorplan-01-south,2026-12-27,ebc1f3f,adare_wpc_sq,global route of the trial with the ninth slot in the south row,-0.5,,2.2,4,,
derivative-floorplan-01-middle,2026-12-27,ebc1f3f,adare_wpc_sq,global route of the trial with the ninth slot in the middle row (kept),7.7,,2.7,0,,
derivative-01-signoff,2026-12-27,df6240e,adare_wpc_sq,sign-off with --record of the routed trial build,25.8,,4.1,,0,
derivative-01-classes,2026-12-27,df6240e,adare_wpc_sq,worst slack by path class in every mode (setup SS; hold FF),16.5,,7.2,,,
derivative-01-own-checks,2026-12-27,df6240e,adare_wpc_sq,own checks on the routed derivative: flat timing and clock trees (eng_clk skew 93.4 ps at SS),16.5,,6.0,,,
derivative-01-power,2026-12-27,df6240e,adare_wpc_sq,power breakdown of sign-off (84.898 mW) and of the capture test at 941 ps (85.300 mW),,,,,,
derivative-01-trace,2026-12-27,df6240e,adare_wpc_sq,repair trace of the stage databases (2591 cells),,,,,,
derivative-01-drop,2026-12-27,df6240e,adare_wpc_sq,drop estimate of the routed top (0.90% VDD and 0.96% VSS),,,,,,
release-4.0-lane,2026-12-27,9240139,adare_lane,make signoff from a clean checkout: sign-off and --release,32.7,,6.1,,0,
release-4.0-top,2026-12-27,9240139,adare_wpc,make signoff from a clean checkout: sign-off and --release (release 3.0's layout rebuilt),18.7,,2.4,,0,
release-4.0-sq,2026-12-27,9240139,adare_wpc_sq,make signoff from a clean checkout: sign-off and --release,25.8,,4.1,,0,
release-4.0-own,2026-12-27,9240139,adare_wpc and adare_wpc_sq,own scripts on both tops (10 of 10 each) with the floorplan and spare check and the drop estimate,16.5,,6.0,,,
release-4.0-handoff,2026-12-27,9240139,all levels,make handoff (55 files),,,,,,
clock-gates-01-wpc,2026-12-27,2104161,adare_wpc,own clock check on layout builds 1 to 9 of the mux change (Clock gates 01); build 7 kept,,,,,,
clock-gates-01-sq,2026-12-27,2104161,adare_wpc_sq,own clock check on layout builds 1 to 6 of the mux change (Clock gates 01); build 6 kept,,,,,,
trial-4.1-top,2026-12-27,2104161,adare_wpc,make signoff-top --record on the working build (the release build's DEF),10.1,,5.3,,0,
trial-4.1-sq,2026-12-27,2104161,adare_wpc_sq,make signoff-top --record on the working build (the release build's DEF),12.1,,0.9,,0,
switch-checks-04,2026-12-28,ae5bb47,adare_wpc and adare_wpc_sq,check-switch-return at SS TT FF on the working builds and its bad cases (Switch checks 04),,,,,,
rtl-benches-4.1,2026-12-27,f88bde8,adare_wpc,signoff lock design bench coverage mutants with the status and forced-switch benches,,,,,,
top-mutants-04,2026-12-28,832f579,adare_wpc,the default draw's three survivors (Top mutants 04),,,,,,
release-4.1-lane,2026-12-28,1e3e1c9,adare_lane,make signoff from a clean checkout: sign-off and --release,32.7,,6.1,,0,
release-4.1-top,2026-12-28,1e3e1c9,adare_wpc,make signoff from a clean checkout: sign-off and --release,10.1,,5.3,,0,
release-4.1-sq,2026-12-28,1e3e1c9,adare_wpc_sq,make signoff from a clean checkout: sign-off and --release,12.1,,0.9,,0,
release-4.1-own,2026-12-28,1e3e1c9,adare_wpc and adare_wpc_sq,own scripts on both tops (10 of 10 each) with the floorplan and spare check and the drop estimate,16.1,,6.0,,,
release-4.1-handoff,2026-12-28,1e3e1c9,all levels,make handoff (55 files),,,,,,
kit-rules-01-repro,2026-12-28,1e3e1c9,adare_wpc_sq,signoff --only drc --seed 8 on release 4.1's GDS: V5.M5.EN.1 at (189.85 89.46) (Kit rules 01),,,,,1,
kit-rules-01-gaps-4.1,2026-12-28,1e3e1c9,adare_wpc and adare_wpc_sq,short-gap script on release 4.1's GDS: M3.S.2 619 and 456 gaps of 21.0 nm (Kit rules 01),,,,,,
release-4.2-lane,2026-12-28,bc47f9e,adare_lane,make signoff from a clean checkout: sign-off and --release,32.7,,6.1,,0,
release-4.2-top,2026-12-28,bc47f9e,adare_wpc,make signoff from a clean checkout: sign-off and --release,9.2,,5.7,,0,
release-4.2-sq,2026-12-28,bc47f9e,adare_wpc_sq,make signoff from a clean checkout: sign-off and --release,14.1,,3.6,,0,
release-4.2-own,2026-12-28,bc47f9e,adare_wpc and adare_wpc_sq,own scripts on both tops (12 of 12 each) with the floorplan and spare check and the drop estimate,11.9,,5.3,,,
release-4.2-handoff,2026-12-28,bc47f9e,all levels,make handoff (55 files),,,,,,
kit-rules-01-seeds,2026-12-28,bc47f9e,adare_wpc and adare_wpc_sq,signoff --only drc with seeds 8 1 2 3 on release 4.2's GDS: each passed (Kit rules 01),,,,,0,
