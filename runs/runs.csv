run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
trial-gp-routability,2026-12-21,c8d10c5,global_place,-1352.2,-852710.6,,,,5844.6,46607,trial netlist with the real ports and macros; routability-driven placement took 13.8 min; slack set by a wrong scan_mode bound
trial-gp-timing,2026-12-21,c8d10c5,global_place,-1349.2,-822497.4,,,,5838.1,46500,same trial netlist with timing-driven placement only; 5.0 min; routability left off
trial-fp-m7-blockage,2026-12-21,c8d10c5,floorplan,,,,,,4891.7,38485,trial netlist; pdngen stopped with PDN-0179 while the reserved M7 tracks were blocked before the grid; tracks now blocked after it
place-cm3-01,2026-12-21,cd858a8,detail_place,54.9,0.0,-4.6,,,11352.2,77509,first placement of the full RTL (working tree); 80124 cells at synthesis against 50000 planned; func at SS with ideal clocks; global placement 938 s
ir-cm3-01,2026-12-21,cd858a8,detail_place,,,,,,11352.2,77509,estimate of static IR drop on place-cm3-01 before the clock tree; M7 strap pitch 10.752 um kept
size-cm2,2026-12-21,cd858a8,synth,,,,,,9750.7,74369,COMPLEX_MULTIPLIERS 2 at the first synthesis; 5755 cells fewer than 3 but 3266 cycles a window at W = 4 against the 2700 limit; 3 kept
place-cm3-02,2026-12-21,6d195e4,detail_place,30.3,0.0,-5.3,,,11390.9,77884,full RTL at 6d195e4; 80471 cells at synthesis; func at SS with ideal clocks; global placement 965 s; worst path snap_valid to u_capture.drop_length
trial-gp-one-round,2026-12-21,cd858a8,global_place,37.3,0.0,,,,11318.1,77114,floorplan of place-cm3-01; one timing-driven round at 30% overflow; 1019 s while another flow shared the machine
trial-gp-untimed,2026-12-21,cd858a8,global_place,-484.7,-18405.2,,,,11528.8,80572,floorplan of place-cm3-01; no timing weights and no repair; 101 s; PLACE_TIMING_DRIVEN = 0 offered for CI
place-cm3-03,2026-12-21,9abd531,detail_place,30.3,0.0,-5.3,,,11390.9,77884,repeat of place-cm3-02 with the final scripts and the same netlist; identical figures; global placement 1112 s beside another synthesis
place-cm3-04,2026-12-21,70a1b80,detail_place,29.2,0.0,-7.5,,,,78090,16 scan chains stitched by placement before repair_design (14 x 875 and 1 x 876 core_clk flops; 324 ring_clk flops on chain 15); own scan_en buffer tree; shift WNS 161.9 ps; flush simulation passes all 16 chains
trial-cts-macro-direct,2026-12-21,83e0438,cts,,,,,,,,placed database of place-cm3-03; macro clock pins joined straight onto register tree nets; engine registers went from 210 to 640 ps at FF and a0 ran 369 ps behind its registers; stopped before repair; each macro now gets its own buffer
trial-cts-macro-gate,2026-12-21,83e0438,cts,-100.5,-367.0,-39.2,,,11924.7,83105,placed database of place-cm3-03; macro buffers tapped up to the clock gate outputs; the ICGx1 of engine_clk slowed its 5355 registers by 170 ps; a0 to a3 8 ps late at FF; taps now stop at the root buffer
trial-cts-root-tap,2026-12-21,e995dc6,cts,2.3,0.0,8.2,,,11726.3,80408,placed database of place-cm3-03; taps up to the root buffer; 1726 hold buffers; 8 banks 33 to 41 ps ahead at FF against 45; global route trial on it with 0 overflow and setup 12.0 hold 1.1
cts-cm3-01,2026-12-21,e995dc6,cts,-35.9,-3049.8,7.5,,,11951.3,82750,placed database of place-cm3-04 with scan chains; taps up to the root buffer; 3855 hold buffers; 8 banks 33 to 40 ps ahead at FF against 45; setup misses all on scan enable pins; make stopped on a script edit after writing 4_cts.odb
cts-cm3-02,2026-12-21,e995dc6,cts,-43.1,-3924.2,7.5,,,11995.8,83360,make cts on place-cm3-04; 178 BUFx2 delay the P and R registers of 10 banks; every macro 51.9 ps or more ahead at FF and 84.5 at SS; func setup 4.0 hold 7.5; shift setup 161.9 hold 0.6; 122 scan enable pins miss in the flow SDC only; 788 s
grt-cm3-01,2026-12-21,e995dc6,global_route,-4.1,-4.1,1.0,0,,11995.8,83360,make global-route on cts-cm3-02; reserved M7 tracks blocked; adjustments M2 0.35 M3 0.30 M4-M7 0.20; no overflow after 3 extra iterations; M3 43% used; func setup miss at the u_gate_peak enable; shift hold -0.8 at scan_in[1]; 599 s with two reroutes for the mode reports
cts-cm3-03,2026-12-21,1e69873,cts,19.1,0.0,7.5,,,11999.4,83402,make cts on place-cm3-04 with a 15 ps setup margin and scan port hold budgets 25 ps harder in the flow; 4322 hold buffers; macros 51.9 ps or more ahead at FF; shift hold 10.1
grt-cm3-02,2026-12-21,1e69873,global_route,24.7,0.0,3.6,0,,12015.3,83619,make global-route on cts-cm3-03 with repair on global-route parasitics; 216 hold buffers and 1 split; shift setup 199.4 hold 9.3; 925 s with the mode reports
route-cm3-01,2026-12-21,2cd9ccb,final,40.1,0.0,2.7,0,0,12015.3,83619,make gds on grt-cm3-02; 7 router passes to 0 violations in 3172 s on 8 threads; 590263 um of wire; shift setup 234.2 hold 8.8; OpenRCX with the kit's one rule set
signoff-01,2026-12-21,2cd9ccb,signoff,40.1,0.0,2.7,0,0,12015.3,83619,signoff run on route-cm3-01 in both modes at SS TT FF; 23 checks pass; fails structure (5 constant command bits) electrical (14 unbuffered ports and 2 slews) clocks (485 pins over 60 ps at TT) sdc (scan ports in func) record; mutants open; IR 0.64%; 43 min
eco-cm3-01,2026-12-21,a805ccf,eco,40.2,0.0,2.6,0,0,,,third ECO attempt on route-cm3-01: 14 port buffers (BUFx6f among the loads) 2 drivers sized up 46 clock delay buffers made BUFx4; 555 then 0 router violations in 1645 s; shift setup 220.9 hold 8.8; attempts 1 (extraction broke the wires) and 2 (-14.7 ps on snap_valid) in the record
signoff-02,2026-12-21,a805ccf,signoff,40.2,0.0,2.6,0,0,12018.7,83633,make signoff on a clean checkout with the ECO database of eco-cm3-01 then signoff-only --record; 22 checks pass incl. electrical clocks sdc slack drc lvs routing ir gatesim; structure equiv rtl fail on port nets merged by the ECO; scan flush and reset sim fail for the same cause; views check fails on SPEF net names; 33 min
signoff-03,2026-12-22,a78ce17,signoff,36.9,0.0,2.7,0,0,12019,83633,make signoff on a clean checkout with the ECO rerun on adfc85c (ports keep their own nets); 24 checks pass and structure equiv rtl pass their items (stale pending rows removed); mutants open 25 of 30; project checks 5 passed 1 open (cell count); scan flush 16 of 16; 65 min
mutants-02,2026-12-22,2d13a42,mutants,,,,,,,,mutant check on the RTL with lane time-outs and absolute seeds with patience = 4: 25 of 30 caught in the draw over all modules and 17 of 20 in control logic; the same five survivors (clock gate enables and B2 read registers) and no proof of equivalence finished with four times the time; the setting was taken out again; 9 min on 4 jobs
place-cm3-04,2026-12-22,f6a19fc,detail_place,27.6,0.0,,,,11659.1,79341,changed RTL (lane enable time-outs absolute seed) in the frozen die 166.536 x 249.750; 81865 cells at synthesis and 50.46% at the floorplan; 16 chains of 891 or 892 and 324 flops
cts-cm3-04,2026-12-22,f6a19fc,cts,15.0,0.0,6.9,,,12191.1,84478,macro clock offset at FF 52.2 ps after two rounds; repair to +11.1 setup +10.0 hold
grt-cm3-03,2026-12-22,f6a19fc,global_route,-3.5,-20.2,3.3,0,,12205.1,84671,functional mode at SS -3.5 ps on the core reset tree (9 endpoints) while the flow constraints showed +15.4; 193 hold buffers; no overflow; 715371 um; led to the ECO sizing step of 497bd7a
route-cm3-02,2026-12-22,f6a19fc,detail_route,,,,0,0,,,make detail-route on grt-cm3-03; 20647 then 2233 1264 42 0 violations in 2811 s on 8 threads
eco-cm3-02,2026-12-22,7613d56,eco,25.8,0.0,3.0,0,0,,,two ECO attempts on route-cm3-02: 12 port buffers 1 driver 51 clock delay buffers; attempt 1 left func hold -8.0 ps at FF on 6 scan-in pins; attempt 2 added a hold repair (342 buffers) and routed to 0 violations; shift setup 149.8 hold 10.2
signoff-04,2026-12-22,7613d56,signoff,26.1,0.0,2.8,0,0,12233,85025,sign-off of the changed RTL on eco-cm3-02 from a clean checkout; SIGNOFF OPEN with 27 checks passed and mutants open (25 of 30); project checks 5 passed 1 open (cell count); views pass; 40 min on 8 jobs
bank-eco-cm3-02,2026-12-22,7613d56,bank_paths,,,,,,,,bank path table on the final database of eco-cm3-02: 5 stages at every work and twiddle bank; farthest bank B0 at +338.7 ps setup at SS; worst macro input hold +26.4 ps at FF
mutants-03,2026-12-22,563ec8c,mutants,,,,,,,,mutant check on the RTL with port registers on the free clock and owed handoffs and the bench with the review cases: 25 of 30 caught in the draw over all modules and 17 of 20 in control logic; the same five survivors as mutants-02 (clock gate enables and B2 read registers); 826 s on 3 jobs
closing-01,2026-12-22,0b092b5,signoff,-22.0,-0.02,9.0,0,0,,,clean clone into an empty build; ECO stopped on DRT-1231 and ran again from 79d0b4b; SIGNOFF FAIL on one functional setup path (shift hold buffer on snap_valid) and record; mutants 25 of 30; check-layout passes
closing-02,2026-12-22,8485cff,signoff,-22.8,-0.02,8.4,0,0,12281,,clean clone into an empty build; ECO in one attempt; SIGNOFF FAIL: setup -22.8 ps from snap_last behind two ECO hold buffers on its edge net and clock slew 62.8 ps at TT on a register 110 um from its leaf; mutants 25 of 30; project checks 7 passed 1 open
closing-03,2026-12-22,65d89cd,signoff,16.9,0,-0.88,0,0,,,ECO onward from the closing-02 build; edge nets kept free of hold buffers and far registers given own clock buffers; setup and clock slew pass; SIGNOFF FAIL on hold -0.88 ps at in_data[89]/SI behind its new clock buffer; liberty-check fails (max-only output arcs)
survivors-02,2026-12-22,402f21e,proofs,,,,,,,,engine gate survivor: closed-gate check failed at 3970 cycles on multiply_tag bin fields (replayed); with them allowed to differ it was proved in 2387 s; the two-copy proof stays undecided at 1500 s and with scorr -F 8
closing-04,2026-12-22,19cb6d9,signoff,16.9,0,7.9,0,0,12281,85702,ECO onward from the closing-02 build; far registers moved to a nearer leaf; every slack and clock item passes; first verdict FAIL only on the stale pending row; rerun from 6f48b07 with the row removed
closing-05,2026-12-22,c6c3842,signoff,18.5,0,7.5,0,0,,85691,first make signoff from an empty build on one commit (stopped once in detailed routing and started again on the same folder); SIGNOFF OPEN with mutants alone (25 of 30); project checks 8 passed 2 open (liberty-check on latest-only models and survivor-proofs)
survivors-03,2026-12-23,f537452,proofs,,,,,,,,engine gate survivor proved at its unit in two parts (closed-gate check from 2947 stored lemmas by one induction step in 31 s; two-copy model with 128 agreement conditions by one induction step in 423 s); all six proofs pass and the three bad mutations fail
closing-06,2026-12-23,f537452,signoff,18.8,0,8.6,0,0,12281,85693,release run: ba2efa7 from an empty build through the views; f537452 (engine gate proof and pending list) ran make signoff on that build; SIGNOFF OPEN with mutants alone under a tool: reason; project checks 10 passed; --release SIGNOFF FAIL on mutants alone
closing-07,2026-12-23,4ff05e6,signoff,,,,,,,,make signoff from an empty build stopped in synthesis when the machine's working time ended; no result
closing-08,2026-12-23,4ff05e6,signoff,29.8,0,4.2,0,0,12280,85689,release run: make signoff from an empty build on a clean clone of 4ff05e6; SIGNOFF OPEN with mutants alone under a tool: reason; project checks 10 passed; --release SIGNOFF FAIL on mutants alone (record 21 of 21)
repeat-cts-01,2026-12-23,4ff05e6,cts,8.7,0,7.6,,,12207.9,84730,probe: the clock tree stage twice from closing-08's placement with bank registers taken in name order (not committed); 8 differing DEF lines (two cells mirrored differently) against 1441 between closing-06 and closing-08
repeat-cts-02,2026-12-23,82983a5,global_route,9.5,0,10.0,0,,12238.2,85145,two clones: registers in name order and no optimize_mirroring in placement and the tree; placement, tree and global route databases byte-equal; first global route wire 1.9% longer than with mirroring
margins-01,2026-12-23,4ff05e6,signoff,29.8,0,4.2,,,,,closing-08's final timing in the flow against sign-off: equal in func; the ECO's own route cost up to 9 ps of hold that its repair could not see; shift timing with test enables at 1 left gated registers untimed; peak unit end buffer of 14 leaves gave 34 ps of skew
repeat-route-01,2026-12-23,f790b0b,gds,15.9,0,-5.1,0,0,,,two clones from repeat-cts-02's identical global route: detailed route ODB byte-equal; final DEF and netlist byte-equal; SPEF differs in its date line and GDS in its 159 date records only; single-pass ECO left one func hold miss at FF in both
repeat-route-01-eco2,2026-12-23,df1b772,final,26.6,0,9.5,0,0,,,two-pass ECO of margins-01 on repeat-route-01's first routed block; sign-off slack check 42 of 42; hold at FF +9.5 ps func and shift
closing-09,2026-12-23,c0504cf,signoff,24.0,0,9.8,0,0,,,release 1.1 candidate: make signoff from an empty build; byte-equal with closing-10 through detailed route; final DEF netlist LEF Liberty equal and GDS equal but for dates; SIGNOFF FAIL 25 passed, clocks failed on port skew 59.8 ps at SS, mutants open; project checks partly run when recorded
closing-10,2026-12-23,c0504cf,signoff,24.0,0,9.8,0,,,,second clone of the release 1.1 candidate side by side with closing-09; same figures
port-clock-01,2026-12-23,55fc0d2,global_route,5.8,0,,,,12489.3,86909,tree stage taps the late port registers (scan chain ends in the engine) higher on their branch on closing-10 placement: worst port register offset at SS +96.6 to +19.3 ps at the tree stage and +17.2 ps at global route; func setup at global route +13.0 to +5.8 ps; shift hold before the ECO -5.8 to -18.8 ps
closing-11,2026-12-23,55fc0d2,signoff,3.0,0,-0.3,0,0,,87307,release 1.1 flow with the tree stage's port register taps: make signoff from an empty build; byte-equal with closing-12 through detailed route and in the final DEF and netlist; GDS equal but for dates; SIGNOFF FAIL 24 passed: slack failed on one hold endpoint at FF (-0.3 ps) and clocks on port skew 57.2 ps at SS with 148 over; taps reverted in 9302f38
closing-12,2026-12-23,55fc0d2,signoff,3.0,0,-0.3,0,0,,87307,second clone side by side with closing-11; same figures
closing-13,2026-12-23,8cce197,signoff,-9.0,-9.0,10.0,0,,,86573,scan chain ends on functional port registers: make signoff from an empty build; sign-off clocks passed (port skew fixed) and slack failed on snap_valid to u_capture.drop_length[13] at -9.0 ps (flow -7.2); stopped before mutants finished
closing-14,2026-12-23,8cce197,views,-7.2,-7.2,10.0,0,,,86573,second clone side by side with closing-13 from an empty build; byte-equal through detailed route and in the final DEF and netlist; GDS equal but for dates; stopped in the views
closing-15,2026-12-24,71fd5e2,signoff,35.2,0,10.0,0,0,,86573,closing-13's build carried on at the release commit: ECO onward rebuilt with the SLVT swap (8 cells); SIGNOFF OPEN with only mutants (tool:) open; port skew 45.5 ps at SS
closing-16,2026-12-24,71fd5e2,signoff,35.2,0,10.0,0,0,,86573,release 1.1 run: closing-14's build carried on at the release commit; final DEF netlist views equal to closing-15 and GDS equal but for dates; SIGNOFF OPEN with only mutants (tool:) open; release bars run on this build
closing-17,2026-12-24,cc40a5f,signoff,23.6,0,10.0,0,,,86584,synthesized buffers removed at the floorplan (utilization 49.67%): make signoff from an empty build; ECO stopped once by the out-of-memory handler and run again from the kept route; sign-off electrical failed on net6142 (350 ps slew); stopped in sign-off
closing-18,2026-12-24,cc40a5f,signoff,23.6,0,10.0,0,0,12469.5,86584,second clone side by side with closing-17 from an empty build; byte-equal through detailed route and in the final DEF and netlist; GDS equal but for dates; SIGNOFF FAIL on slew (net6142) and port register skew 54.7 ps
closing-19,2026-12-24,a4893b5,signoff,23.2,0,10.0,0,0,12471.8,86616,closing-17's build carried on at the release commit: ECO onward rebuilt with the net split and the port register clock delay; SIGNOFF OPEN with only mutants (tool:) open; port skew 32.8 ps at SS
closing-20,2026-12-24,a4893b5,signoff,23.2,0,10.0,0,0,12471.8,86616,release 1.1 run: closing-18's build carried on at the release commit; final DEF netlist views equal to closing-19 and GDS equal but for dates; SIGNOFF OPEN with only mutants (tool:) open; release bars run on this build
closing-21,2026-12-24,82983a5,views,17.9,0,8.5,0,,,,release 1.0's commit rebuilt from an empty build to its views for the Liberty comparison; flow figures only; no sign-off; LEF hash equal to release 1.1's
closing-22,2026-12-24,04605e4,gds,23.2,0,10.0,0,0,,86616,release 1.1 rebuilt from an empty build on a new machine; flow figures equal closing-20's; leakage at SS 2.840 mW (cells 0.648)
closing-23,2026-12-24,c647bf1,signoff,21.9,0,9.98,0,0,12623.2,87591,release 1.2 flow with two fixes: 433 ports buffered at placement, 63 spare clusters, RVT swap after the ECO; SIGNOFF OPEN with only mutants (tool:); hold 0.03 ps under release 1.1; 11 of 11 project checks
metal-trial-01,2026-12-24,cbc8e35,metal-trial,21.9,0,9.8,,0,,,spare inverter pair spliced into a handoff net of closing-23 with four nets rerouted; frozen and equiv pass
closing-24,2026-12-24,7741727,signoff,22.3,0,10.04,0,0,,87557,RVT swap ahead of the ECO; SIGNOFF OPEN with only mutants (tool:); 11 of 11 project checks; cells' leakage at SS 0.472 mW (release 1.1 0.648)
trial-vt-floor,2026-12-24,06149a3,final,23.0,0,10.1,,0,,,RVT swap with a 5 ps hold floor for flops on closing-24's detailed route; ECO and final kept setup and hold margins in both modes; cells' leakage at SS 0.296 mW (release 1.1 0.648); not signed off
closing-25,2026-12-24,06149a3,signoff,23.0,0,10.2,0,0,12608.8,87393,release 1.2 run from an empty build beside closing-26; SIGNOFF OPEN with only mutants (tool:); lock passes; 11 of 11 project checks; cells' leakage at SS 0.296 mW (release 1.1 0.648)
closing-26,2026-12-24,06149a3,signoff,23.0,0,10.2,0,0,12608.8,87393,release 1.2 run from an empty build beside closing-25; final DEF netlist views equal to closing-25 and GDS equal but for dates; release bars FAIL on mutants alone with 28 passing
metal-trial-02,2026-12-24,06149a3,metal-trial,23.0,0,10.1,,0,,,spare inverter pair spliced into a handoff net of closing-25 (release 1.2) with four nets rerouted; frozen and equiv pass
base-12,2026-12-24,06149a3,final,23.0,0,10.1,,0,,,release 1.2's final block rebuilt from its commit under build/base in 1 h 46 min; hashes of final DEF netlist and GDS in flow/base_hashes.txt; LEF abstract hash 657b677b10c6 as closing-25
metal-13-01,2026-12-24,9357534,metal,-301.8,-47769.0,10.1,,0,,,release 1.3 metal-only change from 10 spares with the enable unrepeated; 261 setup endpoints miss
metal-13-02,2026-12-24,9357534,metal,-147.4,-13898.8,10.1,,0,,,enable repeated by 4 spare BUFx4 (14 spares); patch 0 wrong in a state with no lane owed; signoff-13-01 fails equiv gatesim rtl slack
metal-13-03,2026-12-25,78f151e,metal,-146.0,-13682.0,10.1,,0,,,patch found on states of mixed density; 14 spares; 28 nets routed; setup misses because the enable arrives about 150 ps late
cm-13,2026-12-25,9357534,coverage-mutants,,,,,,,,release 1.3 RTL and bench; coverage passes; mutants 25 of 30 (the same five mutations renumbered) and 17 of 20 in control
signoff-13-01,2026-12-25,78f151e,signoff,-147.4,,10.2,,0,12608.8,87393,metal-13-02's block; SIGNOFF FAIL on gatesim equiv rtl power ir slack record; frozen passes; patch 0 wrong with no lane owed
signoff-13-02,2026-12-25,78f151e,signoff,-146.0,-13680,10.2,,0,12608.8,87393,metal-13-03's block; SIGNOFF FAIL on slack and record alone with mutants open (tool:); frozen equiv rtl gatesim pass; project checks pass on the changed block
base-12-02,2026-12-25,06149a3,gds,23.0,0.0,10.1,,0,,,base rebuilt on a new machine in 1 h 43 min; hashes of flow/base_hashes.txt match
metal-13-04,2026-12-25,5feded5,metal,-89.7,-5783.8,-15.1,,0,,,enable cloned by a spare flop; patch 2's NOR2 and inverter on the take miss; the clone's SI link clocked 52 ps early
metal-13-05,2026-12-25,5feded5,metal,9.4,0.0,10.1,,0,,,patches 1 and 2 folded into spare NAND2 cells; clone on a chain link of its own leaf; 18 spares; 37 nets routed
metal-13-06,2026-12-25,5feded5,metal,9.4,0.0,10.1,,0,,,the same stage again: DEF netlist and chain list byte-equal with metal-13-05
mutants-13b,2026-12-25,56c96b1,mutants,,,,,,,,the tool: row tried again: 25 of 30 with the same five survivors; control 17 of 20
signoff-13-03,2026-12-25,5feded5,signoff,9.4,,10.2,,0,12608.8,87393,metal-13-06's block; SIGNOFF OPEN with mutants alone (tool:); figures recorded in runs/signoff.csv
capture-12,2026-12-25,a0c4d09,capture-timing,-42.3,-7373.8,10.1,,,,,release 1.2's final block in the new capture mode: scan_en into the ring node's SE pins through RVT buffers
flow-14-01,2026-12-25,23f6f50,gds,15.9,0.0,10.0,,0,12607.9,87498,release 1.4's RTL (a48c8fd) from synthesis; capture mode +15.9 ps; swap keeps 682 scan enable buffers
signoff-14-01,2026-12-25,23f6f50,signoff,15.9,,10.0,,0,,87498,SIGNOFF FAIL on clocks (slew 61.5 ps at TT; scan_en port skew 72.7 ps in capture) and crossings (an entry matching nothing; passes without it); mutants open (tool:)
survivors-04,2026-12-25,de15c07,proofs,,,,,,,,capture gate survivor proved again on release 1.4's RTL in 34 s (was undecided at 596 s): the lane marks bank_stale and loader_lane_lost leave the helper register comparison; all six proofs pass in 290 s at 3 jobs and the three bad mutations fail
flow-14-02,2026-12-25,78a1572,gds,15.9,0.0,10.0,,0,12619.2,87488,from an empty build; port clock delay buffers of at most eight registers; databases to the RVT swap byte-equal with flow-14-01
signoff-14-02,2026-12-25,887a9ba,signoff,15.9,,10.0,,0,12619.2,87488,make signoff on flow-14-02's block: SIGNOFF OPEN with mutants alone (tool:); clock pin slew 52.6 ps at TT; capture port register skew 34.7 ps; project checks 11 of 11; release bars FAIL on mutants alone
signoff-14-03,2026-12-25,0dae46f,signoff,15.9,,10.0,,0,12619.2,87488,make signoff after the capture mode's ring_clk crossing bound was taken out (it matched no path before stitching): final stage byte-equal; SIGNOFF OPEN with mutants alone (tool:); scan_en +131.4 ps at SS; release bars FAIL on mutants alone
