date,run,level,commit,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,area um2 (cells and macros),cells,note
2026-12-22,synth-m16,eat_slice,7109841,synthesis,,,,,,9818,40898,first synthesis at MISS_ENTRIES 16 (area includes the three SRAMs)
2026-12-22,synth-m8,eat_slice,7109841,synthesis,,,,,,8920,34323,MISS_ENTRIES 8; nearest the 111000-cell total
2026-12-22,synth-top-d4,eat_top,7109841,synthesis,,,,,,13068,67576,INGRESS_DEPTH 4; slices as black boxes
2026-12-22,synth-top-d5,eat_top,6cd9a4e,synthesis,,,,,,14274,74481,INGRESS_DEPTH 5
2026-12-22,slice-place-ports-spread,eat_slice,e0d48d0,placement,-0.035,,,150,,9533,,ports along the whole east edge; global route overflow on M4 round the line buffer
2026-12-22,slice-place,eat_slice,e0d48d0,placement,+0.0003,0,-0.0109,0,,9520,33217,ports below the line buffer
2026-12-22,slice-grt,eat_slice,e0d48d0,global route,-0.0315,-5.291,-0.0176,0,,,,after repair on the routes
2026-12-22,slice-signoff-1,eat_slice,e0d48d0,sign-off,-0.0695,,-0.0082,0,1,9979,38554,FAIL: slack electrical routing structure record
2026-12-22,top-place,eat_top,b43e057,placement,+0.0159,0,-0.0010,,,,,ideal clocks
2026-12-22,top-cts,eat_top,b43e057,clock tree,-0.2289,-0.477,-0.0046,,,,,H-tree taps within 0.8 ps; insertion about 720 ps; skew about 260 ps
2026-12-22,top-grt,eat_top,b43e057,global route,-0.0058,-0.0084,+0.0087,,,89797,,detailed route stopped after two iterations
2026-12-22,slice-place-append-stage,eat_slice,570b7ae~,placement,+0.0025,0,-0.0118,,,9537,33225,retire records take the append a cycle later; worst path now head_pointer to the miss table's entry_users
2026-12-22,slice-place-stall-lookup,eat_slice,570b7ae,placement,+0.0274,0,-0.0110,,,9565,33506,both input slots' class stall looked up at once; flow of commit e7c6d59
2026-12-22,slice-repair-leaf-balance,eat_slice,42c909a,timing repair,+0.0241,0,+0.0143,,,,,RTL of 570b7ae; leaf balancing and repair margins; global route estimates follow
2026-12-22,slice-groute-incremental,eat_slice,c5e4b6e,global route,+0.0202,0,-0.0148,0,,10321,,repair on routes allowing passing congestion then incremental reroute; hold misses on scan links into u_input whose clock detours round the line buffer
2026-12-22,top-grt-2,eat_top,7bec12c,global route,-0.1486,-1.276,-0.0044,,,90112,,views of the repaired slice; egress wires detoured through the spine; detailed route stopped after iteration 0 with 30039 violations
2026-12-23,slice-groute-crossings,eat_slice,6bcb1d6,global route,+0.0230,0,+0.0063,0,,10145,,clock nets across the line buffer handed to drivers below it; hold margin 8 ps; 2934 hold buffers; SLVT 26.3%
2026-12-23,slice-route-3,eat_slice,6bcb1d6,detailed route,,,,,0,,,0 violations after 7 iterations in 48.5 min at 8 threads; 0 antenna violations
2026-12-23,slice-final-3,eat_slice,6bcb1d6,extraction,+0.0004,0,+0.0047,,0,10145,,flow extraction; 69 pins over the slew limit (worst 349.6 ps)
2026-12-23,slice-eco-1,eat_slice,73850d3,ECO,+0.0136,0,+0.0052,,1,10147,39194,714 SLVT cells to LVT (SLVT 24.5%); one M4 short between a clock net and the line buffer's edge
2026-12-23,slice-eco-2,eat_slice,a9339aa,ECO (stopped),,,,,1,,,re-route of the short restarted the router's whole-block passes; stopped after 40 min
2026-12-23,slice-signoff-3,eat_slice,73850d3,sign-off,+0.0136,,+0.0052,,1,10075,39194,FAIL on three stale pending rows; open: routing (the short) and record
2026-12-23,top-place-3,eat_top,e42489a,placement,+0.0114,0,-0.0213,,,88352,,west and east port buffers at the spine's edges; ideal clocks
2026-12-23,top-grt-3,eat_top,e42489a,global route,-0.0017,-0.0017,+0.0073,,,90039,,views of the routed slice before its ECO; SLVT H-tree taps 199.4 to 200.1 ps; 559 hold buffers
2026-12-23,top-route-3,eat_top,e42489a,detailed route,,,,,0,,,0 violations after 7 iterations (28888 3341 2138 47 4 4 0) in 136 min at 8 threads
2026-12-23,top-final-3,eat_top,e42489a,extraction,+0.0623,,-0.0432,,0,90039,,flow extraction; no top ECO yet; GDS written
2026-12-23,top-signoff-3,eat_top,466f0cc,sign-off (no drc),-0.0256,,-0.3737,,0,,,FAIL: slack electrical clocks equiv power ir; structure and crossings then mended by allow and crossing entries
2026-12-23,slice-reroute,eat_slice,050ab9e,reroute,+0.0135,0,+0.0052,,0,10147,39194,the short's clock net routed again without its non-default rule; 0 violations in 30 min at 6 threads
2026-12-23,slice-signoff-4,eat_slice,050ab9e,sign-off,+0.0135,,+0.0052,,0,10075,39194,SIGNOFF PASS
2026-12-23,top-drc-3,eat_top,466f0cc,drc (third pass GDS),,,,,7,,,FAIL on V7.AUX.1 only (23 rows of grid vias 15 nm outside an M8 strap); 232 of 1156 windows; 112 min at 2 threads
2026-12-23,top-eco-1,eat_top,aa3e0d0,detailed route (stopped),+0.0074,0,+0.0051,,12678,,,ECO with neighbours' nets: 12117 nets; 34377 then 12678 violations; two DRT-1231 stops; stopped after 2 h; slack is before the route
2026-12-23,top-eco-2,eat_top,aa3e0d0,detailed route (killed),+0.0074,0,+0.0051,,4331,,,ECO on changed nets only: 723 nets; 7167 violations after iteration 0; killed for memory (34.5 GB) at 80% of iteration 1; slack is before the route
2026-12-23,top-signoff-4,eat_top,aa3e0d0,sign-off (no drc),-0.0256,,-0.3737,,,,,third pass on the signed-off slice's views: power and equiv now pass; slack electrical clocks open
2026-12-23,top-eco-3,eat_top,aa3e0d0,detailed route (stopped),+0.0074,0,+0.0051,,,,,changed nets only at 8 threads: DRT-1231 in four tries (three in iteration 2 on untouched registers); stopped after 3 h 10 min; two clock-buffer nets had no guides
2026-12-23,top-eco-4,eat_top,3897fea,ECO with full reroute,,,,,0,,,every net routed again from its guides at 12 threads: 29552 3404 then 0 violations; 84 min in all; GDS written
2026-12-23,top-signoff-5,eat_top,3897fea,sign-off (no drc),-0.0071,,-0.0023,,,,,after the top ECO: clocks power ir equiv pass; output setup -7.05 ps (3 ports) hold -2.3 ps (one input) slew 27 pins open
2026-12-23,top-eco-5,eat_top,14b684c,ECO round two with full reroute,-0.0268,,-0.0069,,0,,,full slew margin and 12 ps setup margin on the first round's extraction: 29312 3557 2198 55 then 0 violations; slew 27 to 11 pins but setup and hold moved by up to 20 ps on other paths
2026-12-23,top-vt-1,eat_top,14b684c,flavour ECO (no wire changed),+0.0104,0,+0.0012,,,,,5 cells swapped between R L and SL in two runs on round two's extraction (wire12763 to SL; two buffers and two registers to R); wires checked unchanged
2026-12-23,top-signoff-6,eat_top,14b684c,sign-off in full,+0.0103,,+0.0026,,0,,,every check with drc and function: slack and drc fail only on their stale pending rows; record lacked figures; open size and 11 slew pins on input ports' nets
2026-12-24,slice-rebuild,eat_slice,c893a11,sign-off,+0.0135,,+0.0052,,0,10147,39194,rebuilt from an empty build folder at 8 threads: stages to global route as recorded; route 11 iterations in 67 min; same ECO and reroute; SIGNOFF PASS
2026-12-24,top-place-4,eat_top,9017a81,placement,+0.0017,0,-0.0227,,,88297,,port nets do-not-touch from buffer_ports on; M2 and M3 kept out of the channels; 642 port buffers at the spine's edges
2026-12-24,top-grt-4,eat_top,9017a81,global route,+0.0003,0,+0.0080,0,,90001,,730 hold buffers; 38 west inputs over 200 ps of slew on the routes (worst 390 ps) as their guides detour up to 66 um; detailed route stopped in its first iteration
2026-12-24,top-route-5,eat_top,9017a81,detailed route and extraction,-0.0079,,-0.0065,,0,90001,,route 0 violations after 7 iterations in 164 min at 8 threads; slack on sign-off's extraction read in OpenROAD; 49 slew pins of which 3 west input buffers (worst 0.385 ns)
2026-12-24,top-eco-5,eat_top,9017a81,ECO stopped,,,,,,,,first ECO round stopped with GRT-0703 in repair_timing -setup; also with 69 port buffers moved and with the port nets' do-not-touch cleared (neither committed)
2026-12-24,top-eco-6,eat_top,9017a81 with final_eco.tcl of this record,ECO before detailed route,+0.0120,,+0.0060,,,,,incremental global routing opened after repair; repairs and guide check passed; figures on sign-off's extraction and placement estimates before routing; detailed route unfinished at landing
2026-12-24,top-eco-7,eat_top,37ad1f9,ECO round routed,-0.0006,,+0.0047,,0,90051,,first round with incremental global routing after repair: route 0 violations after 7 iterations in 137 min at 12 threads; flow extraction; only the 3 west input buffers over the slew limit
2026-12-24,top-vt-2,eat_top,37ad1f9,flavour ECO (no wire changed),+0.0067,,+0.0047,,,,,2 cells to SL on sign-off's extraction build/signoff/eat_top_eco2; second ECO round left out
2026-12-24,top-signoff-7,eat_top,37ad1f9,sign-off in full,+0.0098,,+0.0047,,,,,slack passes (its stale pending row fails); gatesim of the final netlist fails from seed3 (ones) on the miss-table assertion; 3 west input buffers over the slew limit; drc (232 windows) and record pass; SIGNOFF FAIL
2026-12-24,slice-signoff-4,eat_slice,a7b0c18,sign-off in full,+0.0135,,+0.0052,,0,,,on the RTL whose checks stop on scan_en (GDS unchanged); SIGNOFF PASS with 28 passed
2026-12-24,top-gatesim-1,eat_top,a7b0c18,gate-level simulation,,,,,,,,signoff --only gatesim on the routed top of top-signoff-7 with the checks that stop on scan_en: 24 of 25 items passed; the failure was the stale pending row
2026-12-24,top-own-checks-7,eat_top,a7b0c18,own checks,-0.0058,-0.0709,+0.0018,,,,,flat timing func SS misses setup on 24 walk response inputs (port reference 16 ps later than the top alone's); clock tree; scan flush; four-state reset; shift IR drop and cell shares pass
2026-12-24,top-vt-3,eat_top,f3273df,flavour ECO (no wire changed),+0.0051,,+0.0047,,,,,walk inputs' budget 20 ps above the SDC in the ECO session: 56 hold buffers R to SL; figures under that budget
2026-12-24,top-flat-8,eat_top,f3273df,flat timing,+0.0061,,+0.0018,,,,,flat timing on sign-off's extraction build/signoff/eat_top_vt2 passes in func and shift at SS and FF
2026-12-24,top-signoff-8,eat_top,f3273df,sign-off in full,+0.0098,,+0.0047,,0,89920,,after the second flavour ECO: gatesim; rtl; flat timing and every other check read pass; 3 west input buffers over the slew limit; SIGNOFF OPEN (size and electrical under their pending rows)
2026-12-24,slice-synth-rtl-check,eat_slice,a7b0c18,synthesis,,,,,,,34796,make slice-synth on a clean clone of the RTL whose checks stop on scan_en: 27 cells fewer than the 34823 of the RTL before it (also rebuilt on a clean clone); all in u_cache; the layouts keep the earlier netlist
2026-12-24,top-reroute-1,eat_top,23bca35 (earlier form without REROUTE_CLEAR),port reroute (stopped),,,,,,,,13 input port nets cleared and given straight M6 guides; router kept every other wire; first try stopped in iteration 0 on DRT-1231 (net11640 scan enable pin) with or without fillers; retry in the same session kept 483 violations: 1247 after iteration 0 then 1131 in iteration 1; stopped
2026-12-24,top-reroute-2,eat_top,23bca35,port reroute (stopped),,,,,532,,,REROUTE_CLEAR=net11640: no DRT-1231; 764 violations after iteration 0 (39 min at 8 threads) and 532 after iteration 1; 416 of them name a clock net (double-spacing rules on kept wires); stopped
2026-12-24,top-reroute-3,eat_top,the commit that adds this row,port reroute (not finished),,,,,,,,REROUTE_CLEAR=net11640 and every routed net's non-default rule removed: 90 violations at 20% and 130 at 60% of iteration 0 (267 and 483 to 489 before); still running at landing; final database unchanged
2026-12-25,top-reroute-4,eat_top,92fb313,port reroute,,,-0.0142,,0,,,REROUTE_CLEAR=net11640 and the non-default rules removed; 0 violations after 4 iterations (287 55 54 0) in 37.8 min at 8 threads; the 13 buffers' slews 87 to 187 ps on the flow's extraction; hold on the flow's extraction from the 13 paths' shorter wires
2026-12-25,top-vt-3,eat_top,92fb313,flavour ECO,,,,,,,,on sign-off's extraction of the reroute (build/signoff/eat_top_rr): 7 hold steps to R (4 input buffers and 3 spare registers); no setup or slew swap
2026-12-25,top-slack-rr,eat_top,92fb313,sign-off slack and electrical,+0.01105,,-0.00381,,,,,signoff --only slack electrical: electrical items all pass (row eat_top:electrical stale); hold misses 3 endpoints at FF (spare_data[162] [170] [32]) and 1 at TT
2026-12-25,top-hold-1,eat_top,8e455b3,hold buffers,+0.0067,0,+0.0047,,0,,,make top-final-hold by its recipe: 30 BUFx2 R hold buffers and 60 nets routed again with every other wire kept; 0 violations after 4 iterations (1278 75 42 0) in 44 min at 8 threads; figures on the flow's extraction
2026-12-25,top-signoff-9,eat_top,8e455b3,sign-off in full,+0.010042,,+0.004653,,0,89922.68,,after the reroute the flavour ECO and the hold round: no pin over the slew or capacitance limits (worst 0.3051 ns at SS); SIGNOFF FAIL only on the stale pending row eat_top:electrical; size open
2026-12-25,slice-rebuild-ms15,eat_slice,92fb313,detailed route and fill (stopped),-0.0136,-0.02665,-0.0037,,0,,,make signoff on a clean clone with 6 threads from the current RTL; 0 violations after 13 iterations in 89.5 min; stopped in the slice's ECO to free memory for the top's hold round
2026-12-25,slice-eco-ms16,eat_slice,cd1d7af,ECO and sign-off in full,+0.003436,,+0.00525,,0,,39281,make signoff in a clean clone: ECO on sign-off's extraction (41 hold buffers and 696 SLVT to LVT) with 0 violations after 8 iterations in 39.5 min at 12 threads; signoff run beside the recipe: SIGNOFF PASS eat_slice (27 passed; lock not applicable in the clone); hold +10.0 ps at TT
2026-12-25,top-route-ms16,eat_top,ef33711,detailed route and fill,+0.04131,0,-0.0493,,0,90028,,make signoff in a clean clone at 12 threads from the current RTL (74951 cells synthesised): 0 violations after 8 iterations (29529 3566 2275 55 9 7 7 0) in 135.1 min; figures on the flow's extraction; first ECO round's detailed route cut off by the end of the session
2026-12-25,slice-ms17,eat_slice,32b9add,ECO and sign-off in full,+0.003436,,+0.00525,,0,,39281,make signoff from an empty build folder: route 0 violations after 13 iterations in 48.4 min at 12 threads and ECO as in slice-eco-ms16; the recipe's sign-off step ran SIGNOFF PASS eat_slice (28 passed; lock passed)
2026-12-25,top-route-ms17,eat_top,32b9add (ECO scripts of d923b69),detailed route and fill,+0.04131,0,-0.0493,,0,90028,,make signoff from an empty build folder at 14 threads: every figure as in top-route-ms16; route 0 violations after 8 iterations in 136.2 min; stopped at the start of the first ECO round
2026-12-25,top-eco-ms18,eat_top,93fab7a,ECO rounds and sign-off in full,+0.009937,,+0.005222,,0,89961,91148,make signoff went on at the top's first ECO round: two ECO rounds routing only the changed nets (0 violations after 7 and 4 iterations; 28.4 and 31.1 min at 12 threads); flavour ECO; port reroute; flavour ECO; hold round; signoff run: SIGNOFF OPEN eat_top on size alone; flat timing then FAIL with hold -2.9 ps at FF into u_slice1
2026-12-25,top-flat-vt-ms18,eat_top,f0a8c57,flat hold flavour ECO and sign-off in full,+0.013459,,+0.005222,,0,89961,91148,make top-final-flat-vt stepped 16 launching registers L to R (flat hold into u_slice1 -2.9 to +3.1 ps); signoff run: SIGNOFF OPEN eat_top on size alone; flat timing PASS (setup +3.4 ps SS; hold +3.1 ps FF); scan flush PASS; top shift IR drop 0.231% PASS
2026-12-26,slice-ms19,eat_slice,6fdd575 (route from 088608f),ECO reroute and sign-off in full,+0.002574,,+0.002727,,0,10227,40171,make signoff from an empty build folder on the RTL whose joins match the set: route 0 violations after 14 iterations in 92.4 min at 6 threads; ECO router stopped at 20 iterations with 1284 violations and the reroute ended with 0; figures of the signoff run in full (started by hand with the recipe's target): SIGNOFF FAIL on electrical alone, 12 pins of one u_input net at up to 0.360 ns against 0.32 ns at SS; power 32.7 mW
2026-12-26,top-route-ms19,eat_top,6fdd575,detailed route and fill,+0.04039,,-0.04906,,0,89692,74951,placed against the slice's views of its global route and its tree balanced to the routed slice's views (taps 234.2 to 234.8 ps); route 0 violations after 7 iterations in 115.4 min at 12 threads; ECO rounds begun
2026-12-26,slice-ms20,eat_slice,"6221bbe (ECO script of da13ce1, second round of 79c51b8)",second ECO round and sign-off in full,+0.01077,0,+0.00645,,0,10230,40213,"make signoff from an empty build folder at 5 threads for the slice: route 0 violations after 14 iterations in 88.8 min (same counts as slice-ms19); ECO 1041 violations at its 20-iteration limit with the routed nets' non-default rules dropped; reroute 0 violations after 9 iterations; 10 pins of u_input/net7325 over the slew limit (344 ps); second ECO round split that net behind a buffer (6 of 12 loads) and added 41 hold buffers, route 0 violations after 7 iterations in 31.8 min, no pin over the slew limit on the flow's extraction; signoff run: SIGNOFF PASS eat_slice (setup +10.8 ps SS, hold +6.3 ps FF, worst slew 0.301 ns)"
2026-12-26,top-route-ms20,eat_top,6221bbe,detailed route and fill,+0.04039,0,-0.04906,,0,89692,74951,make signoff from an empty build folder at 10 threads: every figure as in top-route-ms19; route 0 violations after 7 iterations in 146.3 min; ECO rounds not begun
2026-12-27,top-eco-ms20,eat_top,"ac1d360 (first round), 18e332a (second round on)",ECO rounds and flat hold flavour ECO,+0.01157,,+0.00601,,0,89720,,"make signoff from an empty build folder, top rounds at 10 threads on sign-off's extraction of each result: first round 428 cells and 863 nets, second round 24 cells and 53 nets after its script opened and closed incremental global routing before the repairs (two starts had stopped on a segmentation fault in addDirtyNet), 56 flavour swaps, 11 port wires rerouted, 13 flavour steps for hold, 5 hold buffers; every route 0 violations; figures on the flow's extraction after the hold round; flat hold flavour ECO stepped 6 registers (flat hold into a slice 3.2 ps FF); sign-off not finished"
2026-12-27,top-signoff-ms20,eat_top,"24d7a42 (flow of 18e332a)",sign-off and project checks,+0.01084,0,+0.00601,,0,89720,74945,"signoff run at 10 cores in 53 min: SIGNOFF OPEN eat_top on size alone (29 passed), setup +10.8 ps SS at an output, hold +6.0 ps FF, worst slew 0.300 ns, IR drop 1.20% (estimate), drc clean in the judged windows; make layout-checks in 39 min, all PASS: flat timing setup +6.8 ps SS, hold into a slice +3.2 ps FF; clock tree taps 5.7 ps, skew 87.2 ps, insertion 539.5 ps SS; 32 chains of 1543 to 1545 flops; reset check; shift drop 0.219%; SLVT 18.8%, hold-buffer area 3.6%; slice sinks up to 316.8 ps behind the tap against the 300 ps budget; make views stopped at the GDS copy (two files named final.gds) and ran again after 344fc46"
