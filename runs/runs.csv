run,date,commit,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,cells,area um2,note
001_stub_floorplan,2026-12-25,35186d6,placement,,,,,,3182,1377278,stub top with every pad and macro and a small datapath; constraints and stage scripts tried before the RTL existed; timing not meaningful
002_first_synthesis,2026-12-25,35186d6,synthesis,,,,,,56488,884939,whole RTL: 61830 cells of which 5342 ABC buffers; about twice the planned 27700
003_first_placement,2026-12-25,35186d6,placement,-5.57,-1535.0,-0.63,,,63682,2408502,func at the slow corner with ideal clocks; trigger unit 36 levels; scan mux in front of cap_data[7:0] pads; cap_data[0] -2.02
004_placement_chains,2026-12-25,7613ee1,placement,-6.05,-1441.2,-0.64,,,61048,2354531,func; shift WNS +1.51; chains end on the cap_data output registers; 53527 synthesized cells; trigger unit and its clear fan-out fail by up to 6 ns
005_early_signoff,2026-12-25,7613ee1,placement,,,,,,61048,2354531,signoff --early on run 004: sdc and constrained failed until the pad views were named per corner and every pin had a budget in shift; then PARTIAL with lock sdc constrained exceptions passing
006_check_bad_input,2026-12-25,7613ee1,placement,,,,,,61048,2354531,floorplan check on a copy of run 004 with ring 1 turned to S and cap_data[3] and [4] swapped: 5 passed 3 failed as it should
007_route_estimate,2026-12-25,7613ee1,global route,,,,79,,61048,2354531,global route of run 004 on Metal2 to Metal5 with adjustments 0.65 0.5 0.15 0.15: 22% usage and 79 overflow at macro edges; 17 minutes on 2 threads
008_repair_timing,2026-12-25,6e1f2b8,placement,0.03,0.00,-0.63,,,61846,2360192,func at slow with ideal clocks after repair_timing and rebuffer chain removal; shift WNS +1.82; 54329 synthesized cells; hold misses only at SRAM data inputs
009_key_width_28,2026-12-25,f64c892,placement,-0.12,-0.47,-0.64,,,60948,2347725,RTL default K = 28 (the flow had forced 32); 53435 synthesized cells; shift WNS +2.00; worst trigger_unit/fifo_mode to ring RAM 3 write enable 19 levels
010_scan_lockups,2026-12-25,44caa01,scan,,,,,,60965,1052951,chains grouped by test clock branch need 9 lockup latches (156 when ordered by place alone); scan check fails on two swapped chain heads as it should
011_clock_tree,2026-12-25,44caa01,clock tree,-0.10,,0.05,,,71505,1275333,func slow setup and fast hold one corner a session with placement parasitics; worst rst_n to spi_miso; 3125 tree buffers; 2711 long-wire buffers; 2703 func and 1234 shift hold buffers; shift WNS +4.82 hold +0.05
012_global_route,2026-12-25,0d1eee2,global route,-2.36,-65.37,-2.99,0,,71505,1275333,adjustments 0.3 0.3 0.1 0.1: no overflow in 1.3 min (0.65 0.5 0.15 0.15: 3445 after 34 min); slack with both corners in one session is the capture port's corner mixing
013_detailed_route,2026-12-25,474b0f3,detailed route,,,,0,1258,71641,1276073,four router passes (44175 23358 22894 1258 markers) in 36 min; mostly Metal2 shorts and spacing; an uncapped run gained little in its third pass and was stopped
014_eco_gds,2026-12-25,474b0f3,GDS,,,,,646,72217,1285472,ECO: 32 buffers 28 hold buffers 10 resized; 6042 nets rerouted; four passes to 646 markers; 22 min; GDS with seal ring and fill in 75 s
015_first_signoff,2026-12-25,d178d72,sign-off,-5.445,-908.2,-0.210,,604,72217,1285472,first sign-off of the routed database (func slow setup; hold worst of shift fast; DRC count is the router's markers since the KLayout decks had not ended); power 44.0 mW; IR 0.30%; placement grid equiv power ir pass
016_route_converges,2026-12-25,d93698e,detailed route,-0.26,-0.86,0.04,0,0,,2603671,clean build to detailed route; router markers 44842 23980 22654 1525 122 20 10 9 9 3 3 0 in 44.6 min; slack from the tree stage one corner a session with placement parasitics after the spi_miso bond pad bound
017_whole_signoff,2026-12-25,bdac119,sign-off,-3.118,-296.5,-0.092,0,518,80408,1362279,frozen RTL; pad straps; new clock tree; ECO on extracted wires; 18 checks pass; 1 routing short; DRC only fill spacing; power 75.5 mW (45.1 core); IR 0.18%
018_short_reroute,2026-12-25,f75e2cf,ECO (failed),,,,,1,,,the one net shorted to VSS rerouted from a new global route: 18 markers to 1 in two passes then stuck at 1 under a TopMetal1 VSS stripe; stopped after 8 min; run 017 views stand
019_eco_hold_guard,2026-12-25,0a523a9,ECO trial (failed),-3.78,-518.7,0.01,,2,,,func-guarded shift hold repair and three setup rounds on a copy of run 017: guard keeps hold cells off the worst path but repeated legalization on stale parasitics worsens setup; not committed
020_fill_drc,2026-12-25,0a523a9,DRC,,,,,0,80408,1362279,GDS of run 017 with the fixed fill; signoff --only drc: every rule passes (was AFil.b 380 and M2Fil.b 138)
021_bist_final,2026-12-25,2786b0e,BIST simulation,,,,,,80408,1362279,final netlist of run 017 in Icarus with the kit's cell pad and SRAM models; March C- over SPI: 9 of 9 macros pass in 5124 cycles; planted stuck cell ring3 0x0a5 bit 17 fails u_ring_ram[3] at 0x0a5; port B of the capture macros not covered
022_ir_hot_spots,2026-12-25,46515ac,power grid estimate,,,,,,80408,1362279,"hot spots of run 017 named per rail (worst VDD 2.15 mV at clock buffers above u_ring_ram_3, VSS 1.74 mV at rail ends by its halo); 10 um TopMetal2 stripes and 48 stripe ends carried to the ring: estimate on run 017 placement and currents VDD 1.53 mV, VSS 1.18 mV"
023_layout_diagnosis,2026-12-25,7147ca1,diagnosis,,,,,,80408,1362279,"run 017 routing short from 14-cut rail stacks trapping a pin (two-cut stacks proposed and taken); electrical misses sorted by cause (routes round ring RAMs, ECO hold cells on long guides, SRAM input ramps); CAN receiver 1 split by configuration nets (fix in placement costs 480 mm of wire, not taken)"
024_clock_tree_trials,2026-12-25,d08c293,clock tree trials,0.02,,-0.02,,,,,"trials on run 017 scan database: buffers every 300 um, leaves of clk balanced on global routes (867 buffers), SRAM clock taps ahead of the registers; gated and other registers 2.50-3.21 ns on global routes against 2.92-4.26 for run 017; func hold cells after the tree 105 against 2335; -balance_levels and -obstruction_aware changed nothing"
025_timing_correlation,2026-12-25,d08c293,timing correlation,-3.118,,,,,80408,1362279,"five worst func setup endpoints of run 017 at slow: flow extraction read unscaled 0.65-0.68 ns optimistic (7.7% of the cycle); with sign-off capacitance scale (1.12 slow) equal to sign-off to 1 ps"
026_dev_flow,2026-12-25,d08c293,ECO (failed),-4.12,-118.8,-0.02,0,0,77387,,"development run on the old RTL: balanced tree, 450 func and 466 shift hold cells after the tree, 0 router markers; routed setup -4.12 ns from a net round ring RAM 4; ECO shift step stopped on RSZ-3006 (fixed in 5e768e1)"
028_eco_round3,2026-12-26,40f32fa,ECO round 3 + partial sign-off,-0.949,-13.5,0.048,0,0,,,"third ECO round on run 027 final database: weak drivers strengthened in place, nets renamed away from instance names; func setup -2.89 to -0.95 ns, parasitics pass; drc lvs power not run on it"
027_release_run,2026-12-26,030725f..b9d3f80,sign-off (FAIL),-2.895,-22.42,0.045,0,1364,79503,1359011,"clean checkout moved to 0886f26 before route and 5e768e1 before ECO, second ECO round at b9d3f80; 15 checks pass; setup round ring RAM 4; name clash stopped netlist checks; TopVia2 DRC at stripe ends; LVS clean; 0 router markers"
029_eco_round4_density,2026-12-26,46e3e14..9d6b61d,ECO round 4 + placement and tree trials,-1.30,-4.93,0.05,0,,,,"fourth ECO round on run 028: -0.95 to -1.30 ns, a new detour; ECO legalization moved cells up to 214 um in bins 0.9-1.0 full; target density 0.62 to 0.48 (fullest bin after the tree 0.99 to 0.89); clock gates moved beside their roots (3 gates drove 0.19 pF round a ring RAM); grid TopVia2 cuts measured 0/0 (run 027 grid 390/974)"
030_density_run,2026-12-26,ad64947,sign-off (FAIL),0.036,0,0.047,0,1,81593,1402239,"placement density 0.48: ECO rounds -0.29, -0.11, +0.04 ns; setup and electrical pass; clocks port skew 1.75 ns in shift from a clock gate across a ring RAM from its root; DRC M2.j 34.44% (TopVia2 fixed); LVS clean; own checks clock-slew and layout-figures fail"
031_release_run,2026-12-26,9d6b61d..7dbed75,sign-off (OPEN),0.106,0,0.050,0,0,80897,,"clean clone of 9d6b61d to the third ECO round (-0.078 ns at one endpoint, ring RAM 4 clock pins 0.93 ns), moved to 7dbed75 for the final ECO stage (sizing) and Metal2 fill; SIGNOFF OPEN: 29 pass, routing top_layer tool row open; own check layout-figures fails (clk skew 1.09 ns func, 1.47 ns shift)"
032_clock_tap_trials,2026-12-26,cd0a63d..7e731a3,tree stage + ECO round 1 + final ECO trials on run 031's databases,,,,,,,,"run 031's clk skew: ring controller 4's waiting-word gate tree 2 stages deeper (3.83 ns) and falling-edge elements 0.6-0.9 ns late from the clk pad's rise/fall difference (0.63 ns); late gates on earlier taps (tree stage leaves 3.10-3.77 to 2.98-3.59 ns; routed 2.85-3.93 to 3.06-3.43 ns); falling-edge taps in the final ECO (func skew 0.81 ns, flow extraction); a second whole-tree balancing in the final ECO made it 1.10 ns and was dropped; hold repaired on estimated clock nets missed by -0.11 to -0.49 ns once routed, hence a hold stage"
033_clock_skew_run,2026-12-26,cd0a63d..7e731a3,sign-off (FAIL),0.056,0,0.043,0,0,81487,1407080,"clean clone of cd0a63d to the third ECO round (rounds -0.20, +0.02, +0.05 ns), moved to 7e731a3 for the two-stage final ECO (falling-edge taps, then hold); first final stage stopped on a Tcl error at 482f463; SIGNOFF FAIL: 28 pass, clocks fails on lockup_latch_2/GATE_N 180.7 ps at typical, routing top_layer tool row open; DRC 0, LVS clean, power 81.6 mW, IR 0.25%"
034_clock_pin_trials,2026-12-26,1837a55..6d6144b,final ECO and tree stage trials on run 033's databases,0.056,0,0.043,,0,,,"lockup_latch_2 straight on a tap 400 um away (180.7 ps typical), a 1.7 mm clock detour round ring RAM 4 (0.76 ns), RMII/SPI lockup latches and RMII plain registers setting shift skew; final ECO with buffered far taps, a repeater and taps below the test muxes: sign-off slack, clocks (after 6d6144b: lockup_latch_7 straight on the mux net read 156.9 ps), electrical pass; own clock-slew and layout-figures pass on the first trial (skew 0.582 func, 0.833 shift)"
035_release_run,2026-12-26,1837a55..2d1f925,sign-off (OPEN),0.067,0,0.046,0,0,81415,1406670,"release run of release 1.0: clean clone of 1837a55 to the third ECO round (rounds -0.97, -0.40, -0.28 ns on ring controller 4's long nets), moved to 2d1f925 for the final ECO stages (setup-critical long nets buffered, falling-edge and test-mux taps); SIGNOFF OPEN: 29 pass, routing top_layer tool row open; every own check passes, clk skew 0.517 ns func and 0.581 ns shift at slow; DRC 0, LVS clean, power 81.6 mW, IR 0.248%"
036_release_run_clean,2026-12-27,2a8a771..898fb08,sign-off (OPEN),0.067,0,0.046,0,0,81415,1406670,"release run of release 1.0: one make signoff from a clean checkout of 2a8a771 with an empty HOME, never moved (4 h 21 min; sign-off 89.5 min); same database (MD5 of 6_final.odb), stage logs and 96 of 97 sign-off figures as run 035; SIGNOFF OPEN: 29 pass, routing top_layer tool row open (tried again before the run); own check ir-maps failed for want of matplotlib in the clean environment, rerun with the other own checks and the unit tests at 898fb08 (its own Python environment): every own check passes; views read back +0.067 setup, +0.046 hold"
037_release_run_final,2026-12-27,a4c7be8,sign-off (OPEN),0.067,0,0.046,0,0,81415,1406670,"release run of release 1.0 at the release commit: one make signoff from a clean checkout of a4c7be8 with an empty HOME, never moved (5 h 6 min; sign-off 102.8 min), exit 0; same database (MD5 of 6_final.odb and 6_final.v), stage logs, 96 of 97 sign-off figures, worst paths, own-check figures, layout picture and IR maps as run 036; SIGNOFF OPEN: 29 pass, routing top_layer tool row open (tried again in this run); every own check passes; views read back +0.067 setup, +0.046 hold; stricter antenna probe 0 items"
038_release_1_1,2026-12-27,8e34708..5a68a71,sign-off (OPEN),0.073,0,0.050,0,0,81701,1419325,"layout of release 1.1: five RTL changes and the SPI constraints; flow from a clean checkout of 8e34708 (2 h 25 min), final ECO again at 5a68a71 after the first sign-off failed crossings on u_can_rx[6].u_sync.stage1 launching lockup_latch_5 (now swapped by scan_restitch.tcl); make signoff in a clean checkout of 5a68a71 on those results: SIGNOFF OPEN, 28 pass, routing top_layer tool row open; every own check passes; planted port B faults fail BIST on the final netlist; SRAM clock pins 0.51 ns ahead against the 0.6 ns target"
039_antenna_diodes,2026-12-28,640ebd5..f0677ca,sign-off (FAIL),0.105,0,0.045,0,1,86308,1453316,"antenna diodes at all 2610 SRAM input pins and 885 gates on macro outputs (3812 antenna cells); flow from synthesis in a clean clone (3 h 51 min), make signoff in a clean clone of f0677ca: SIGNOFF FAIL, 26 pass: electrical (five BIST data pins of ring RAM 5 at 0.702 ns against 0.595 ns behind a sg13g2_buf_1 fan-out buffer that each ECO step made again because the Liberty fan-out limit counts the diodes) and drc (M4Fil.h 24.897% against 25%); routing top_layer tool row open; own check layout-figures failed (clk skew 0.869 ns in func against 0.8 ns, a clock repeater on the near loads); strict antenna check passed (2 gates at 200.1, 0 above 220)"
040_final_eco_fixes,2026-12-28,22cabfa..9c92e99,sign-off (OPEN),0.112,0,0.050,0,0,86147,1450845,"run 039 from its third-round database with the final ECO changed: pin diodes off their nets for the final stages' fan-out repair (no new fan-out buffer), a weak driver of a slow macro input made sg13g2_buf_8, a clock repeater keeps near loads on its driver, Metal4 filled in two passes; make signoff in a clean clone of 9c92e99: SIGNOFF OPEN, 28 pass, routing top_layer tool row open; electrical and drc pass; every own check passes (clk skew 0.706 ns in func); strict antenna check 2 gates at 200.1 stand, 0 above 220"
