run,level,rtl,stage,outline_um,start_util,wns_ps,tns_ps,hold_ps,overflow,drc,start_cell_area_um2,result
stripe-synth-1,interp_stripe,fc84bfb,synthesis,,,4,,,,,6128,"34808 cells and 12554 registers; slack by the synthesis estimate"
stripe-place-1,interp_stripe,fc84bfb,placement,120 x 240,0.505,-42.1,-410.4,3.3,,,7194,"no setup repair at placement"
stripe-place-2,interp_stripe,fc84bfb,placement,118.2 x 240,0.521,-58.2,-601.7,3.9,,,7196,"no setup repair at placement"
stripe-place-3,interp_stripe,fc84bfb,placement,118.2 x 240,0.521,29.5,0.0,3.9,,,7196,"setup repair at placement"
top-place-1,interp_top,fc84bfb,placement,574 x 288,,-426.2,-241567.2,-0.1,,,,"scan paths timed in functional mode"
top-place-2,interp_top,fc84bfb,placement,574 x 288,,69.3,0.0,0.7,,,,"scan enable held low in functional mode"
stripe-place-4,interp_stripe,5a47aea,placement,118.2 x 240,0.475,34.9,0.0,2.8,,,6561,"floorplan check failed on utilisation"
stripe-place-5,interp_stripe,5a47aea,placement,113.2 x 240,0.519,16.6,0.0,0.8,0.0999,,6556,"floorplan check passed"
top-place-3,interp_top,5a47aea,placement,554 x 288,0.104,66.8,0.0,6.1,,,3760,"against the views of stripe-place-5"
top-place-4,interp_top,5a47aea,placement,554 x 288,,12.1,0.0,6.6,0.0992,,,"scan ports at 100 ps in functional mode"
stripe-cts-1,interp_stripe,5a47aea,clock tree (trial),113.2 x 240,0.519,7.6,0.0,14.6,,,6556,"latency 344 to 367 ps, skew 23 ps; 7373 hold buffers"
stripe-cts-2,interp_stripe,5a47aea,clock tree (trial),113.2 x 240,0.519,,,,,,6556,"M5 clock wires, BUFx12f and BUFx8: latency 332 to 374 ps, skew 42 ps; 7259 hold buffers"
stripe-place-6,interp_stripe,c08e877,placement,113.2 x 240,0.519,24.7,0.0,1.4,0.0998,,6562,"31456 cells, 11518 registers; all checks passed; equivalence proved"
top-place-5,interp_top,c08e877,placement,554 x 288,0.105,55.9,0.0,0.2,0.0983,,3796,"18179 cells, 6561 registers; all checks passed"
stripe-cts-3a,interp_stripe,work tree,clock tree (trial),113.2 x 240,0.519,-175.5,,-103.8,,,,"RVT BUFx12f and BUFx8, M5 clock wires, memories hung on the nearest free leaf: tree 349.5 to 379.0 ps"
stripe-cts-3b,interp_stripe,work tree,clock tree (trial),113.2 x 240,0.519,-49.4,,-96.9,,,,"SLVT BUFx12f and BUFx8 and SLVT clock gates: tree 220.7 to 242.3 ps"
stripe-cts-3c,interp_stripe,work tree,clock tree (trial),113.2 x 240,0.519,-81.5,,-80.8,,,,"LVT BUFx12f and BUFx8 and LVT clock gates: tree 263.3 to 291.2 ps"
stripe-cts-3d,interp_stripe,work tree,clock tree (trial),113.2 x 240,0.519,-41.5,,-95.6,,,,"SLVT BUFx16f and BUFx12f, clusters of 40: tree 214.0 to 240.9 ps; 702 memory pins under 10 ps of hold"
stripe-cts-3e,interp_stripe,work tree,clock tree (trial),113.2 x 240,0.519,-30.4,,-26.4,,,,"as 3d with the memories left on the tree: 217.2 to 240.6 ps; 4 memory pins and 1073 scan inputs under 10 ps of hold"
stripe-cts-3f,interp_stripe,work tree,clock tree (trial),113.2 x 240,0.519,-30.4,,-26.4,,,,"as 3e with each chain ordered by clock leaf: 55 scan inputs under 10 ps of hold"
stripe-route-1,interp_stripe,08e954d,final,113.2 x 240,0.519,52.8,0.0,-15.9,0,1,,"extracted; 630 hold buffers after the tree and 488 at global route; RightWayOnGridOnly at the clock pin"
stripe-eco-1,interp_stripe,08e954d,routed hold repair (trial),113.2 x 240,0.519,49.5,0.0,-0.4,0,1,,"one round on stripe-route-1: 2383 ends under 6 ps, 2793 buffers"
stripe-route-2,interp_stripe,08e954d,final,113.2 x 240,0.519,38.3,0.0,5.9,0,0,,"clock pin on an M5 track; 3 rounds of routed hold repair, 1512 buffers"
stripe-route-3,interp_stripe,d8b3b8e,final,113.2 x 240,0.519,62.8,0.0,6.0,1,0,,"32672 cells after synthesis; 810 + 457 + 2560 hold buffers; latency 105.5 to 161.7 ps extracted; utilisation 71.2%"
signoff-stripe-1,interp_stripe,d8b3b8e,sign-off,113.2 x 240,0.519,,,,,,,"stripe-route-3: 26 passed; rtl failed on 17 registers named by RTL aliases, structure on 21 unread inputs, record without a row"
stripe-route-4,interp_stripe,d8b3b8e,final,113.2 x 240,0.519,54.8,0.0,6.0,0,0,,"M5 held back 15% in global routing; 614 + 805 + 1808 hold buffers; latency 107.7 to 174.2 ps extracted; utilisation 71.0%"
top-route-1,interp_top,c50e7ca,clock tree,554 x 288,0.105,28.6,0.0,0.1,,,,"stopped: timing repair had taken out chain 17's output port buffer, which the scan order looked for"
top-route-2,interp_top,c50e7ca,global route,554 x 288,0.105,32.8,0.0,10.2,,,,"stopped: 1908 stripe pins without access, the abstract closing every busy layer over the whole stripe"
top-route-3,interp_top,c50e7ca,global route,554 x 288,0.105,38.4,0.0,10.1,,,,"stopped: 24 stripe pins without access, shapes merged along the stripe's north edge"
top-route-4,interp_top,c50e7ca,final,554 x 288,0.105,54.9,0.0,8.6,70,27,,"26 markers between M8 and M9 supply straps 0.4 um apart, 1 at the clock pin off the M4 tracks"
top-route-5,interp_top,c50e7ca,final,554 x 288,0.105,63.9,0.0,6.1,1,0,,"M8 and M9 straps 1 um apart, clock pin on an M4 track; 11 gcells over after the last repair's routing, all inside the stripes' 2 um pin bands"
top-route-6,interp_top,c50e7ca,final,554 x 288,0.105,67.4,0.0,6.4,0,0,,"stripe abstract open 0.5 um at its edge; 12 gcells one track over after the repair's incremental routes; 3 routed hold buffers"
signoff-stripe-2,interp_stripe,d8b3b8e,sign-off,113.2 x 240,0.519,23.8,,8.8,0,0,,"stripe-route-4: 27 passed; rtl failed with single registers listed as retimed"
signoff-stripe-3,interp_stripe,d8b3b8e,sign-off,113.2 x 240,0.519,23.8,,8.8,0,0,,"stripe-route-4: SIGNOFF PASS, 28 passed; latency 219 ps, skew 32 ps; drop 0.70%; 87.6 mW"
signoff-top-1,interp_top,c50e7ca,sign-off (stopped),554 x 288,0.105,,,,,448,,"top-route-6, stopped after rtl: equiv and rtl differ at u_ring_node.read_value[22], 448 end-of-line keep-out markers at the stripes' pins, 2 unbuffered inputs, unlisted constant outputs"
top-route-7,interp_top,c50e7ca,final,554 x 288,0.105,65.9,0.0,6.9,0,0,,"scan port buffers kept off functional loads, 262 inputs buffered again; 2 routed hold buffers"
signoff-top-2,interp_top,c50e7ca,sign-off,554 x 288,0.105,27.2,,12.6,0,1,,"top-route-7: 18 passed, equiv, rtl, levels and lvs among them; the bench does not compile, so power, ir and goals did not run; 436 end-of-line keep-out markers, 1 V5 spacing marker, 35 scan-enable pins 4.7 ps over the slew limit"
signoff-top-3,interp_top,c50e7ca,sign-off,554 x 288,0.105,27.2,,12.6,0,1,,"top-route-7 against signoff-stripe-3: 17 passed; bench 7 of 7 runs, coverage 99.6% lines and 99.2% branches; open: IR 4.67%, workload 1651 pixels per kilocycle, gate simulation, mutants 24 of 30, 436 M5 end-of-line markers, 1 V5 marker, 35 scan-enable slews"
stripe-route-5,interp_stripe,a97e712,final,113.2 x 240,0.514,52.9,0.0,5.9,0,0,,"BG_CANDIDATES 5 (30,898 cells in synthesis), vias kept 0.1 um off the pin edges; the flow's reports and routed hold repair timed no wires"
signoff-stripe-4,interp_stripe,a97e712,sign-off,113.2 x 240,0.514,26.7,,10.6,0,0,,"stripe-route-5: 27 passed; mutants 23 of 30 with the bench of that time, recorded figures out of date"
top-route-8,interp_top,a97e712,final,554 x 288,0.105,123.7,0.0,7.7,0,0,,"stripe pins with their own stubs in the abstract, M8 and M9 pairs every 11 um, 20% slew margin; flow figures without wires"
signoff-top-4,interp_top,a97e712,sign-off,554 x 288,0.105,91.8,,10.8,0,0,,"top-route-8: 22 passed; routing, drc, electrical and gate simulation clean; drop 3.31% and 3.68%, mutants 23 of 30, workload 2400"
stripe-route-6,interp_stripe,a97e712,final,113.2 x 240,0.514,18.2,0.0,9.0,0,0,,"extraction read back as SPEF before timing: routed hold repair on real wires, views with 240 ps of tree"
top-route-9,interp_top,a97e712,final,554 x 288,0.105,66.3,0.0,13.3,0,0,,"against stripe-route-6's views; flat timing passed (+18.2 ps, skew 48.9 ps)"
top-route-10,interp_top,a97e712,final,554 x 288,0.105,61.0,0.0,10.7,0,0,,"M7 supply straps every 5.4 um; drop 2.45% and 2.49%; flat-2: +18.2 ps setup, +10.7 ps hold, insertion 352 to 452 ps, skew 43.6 ps"
flat-1,both,c50e7ca,flat timing,554 x 288,,-187.9,-9101.3,7.4,,,,"top-route-7 with stripe-route-4: skew 110.5 ps; the flow had timed no wires"
flat-2,both,a97e712,flat timing,554 x 288,,18.2,0.0,10.7,,,,"top-route-10 with stripe-route-6: insertion 352 to 452 ps, skew 43.6 ps at SS; both modes pass"
top-route-11,interp_top,a97e712,final,554 x 288,0.105,28.7,0.0,13.1,1,0,,"M8 and M9 pairs every 5.5 um; drop 1.66% and 1.59%"
signoff-stripe-5,interp_stripe,a97e712,sign-off,113.2 x 240,0.514,26.7,,8.0,0,0,,"stripe-route-6 with the reworked bench: SIGNOFF PASS, 28 passed; mutants 26 of 30, latency 211 ps, skew 29 ps, drop 0.76%, 87.2 mW"
flat-3,both,a97e712,flat timing,554 x 288,,18.2,0.0,11.0,,,,"top-route-11 with stripe-route-6, the final layouts: insertion 330 to 444 ps, skew 56.8 ps at SS; both modes pass"
throughput-1,interp_top,a97e712,read path study,,,,,,,,,"workload 2418 px/kcycle on the design; 2947 with a 32-beat return buffer that beats pass, 2987 unbounded; issue windows at most 2513; candidates 10 of 80 beats per block"
signoff-stripe-6,interp_stripe,a97e712,sign-off,113.2 x 240,0.514,26.7,,8.0,0,0,,"clean checkout of 1927b14, make signoff: SIGNOFF PASS, repeats signoff-stripe-5; mutants 27 of 30 and 20 of 20"
signoff-top-5,interp_top,a97e712,sign-off,554 x 288,0.105,33.9,,12.5,0,0,,"top-route-11 against signoff-stripe-5: 27 passed; open on mutants (23 of 30, bench of that hour) and the workload goal, record failed on the workload figure; drop 1.66%"
signoff-top-6,interp_top,a97e712,sign-off,554 x 288,0.105,33.9,,12.5,0,0,,"clean checkout of 1927b14, make signoff: SIGNOFF OPEN on the workload goal (2400 of 3000) alone; mutants 26 of 30; drop 1.66%"
flat-4,both,a97e712,flat timing,554 x 288,,18.2,0.0,11.0,,,,"clean checkout of 1927b14: repeats flat-3, insertion 330 to 444 ps, skew 56.8 ps"
store-bench-1,interp_top,68fda2d,bench,,,,,,,,,"top bench 8 runs pass; workload 2168 with TILE_CREDITS 4 on the 8-beat landing buffers, 2942 with 8 (2860 at 265 cycles)"
top-synth-store-1,interp_top,68fda2d,synthesis,,,2,,,,,,"32101 cells and 14419 registers; read_return 16247 cells; slack by the synthesis estimate"
store-bench-2,interp_top,5e40a6a,bench,,,,,,,,,"sign-off's bench check: 11 of 12, overrun fails on STATUS.busy read 120 ns after a frame start (status snapshot race in the bench); workload 2157"
flat-5,both,a97e712,flat timing,554 x 288,,18.2,0.0,11.0,,,,"top-route-11 with stripe-route-6: without derates insertion 348 to 423 ps, skew 56.7 ps at SS; spread with the 5% derates 114.1 ps"
ir-1,interp_top,a97e712,drop,554 x 288,,,,,,,,"top-route-11 with signoff-stripe-6's loads at each copy's via stacks: top 0.534% and 0.706%, both levels 1.28% and 1.47% of 3%; loads at the pins repeat signoff-top-6 (1.664%, 1.587%)"
handoff-1,both,a97e712,hand-off,554 x 288,,,,,,,,"make handoff on the layouts of signoff-stripe-6 and signoff-top-6: every hand-off file written, withdrawn macro check clean, both models within 0.9 ps of their layouts at slow, fast and typical"
store-study-1,interp_top,f8bccc6,bench,,,,,,,,,"make store-study: 32 beats and landing 8 give 3033 at 120 cycles (2993 at 265), 48 beats 3070, landing 4 gives 2358; 75 beats per block; design takes 32 and 8"
stripe-route-7,interp_stripe,fbd624b,final,113.2 x 240,0.600,22.7,0.0,10.3,1,0,,"new build folder, flow 301f22d: 38,511 cells in synthesis, placement +33.0 ps, global route +9.4 ps; routed ECO found nothing to mend"
top-route-12,interp_top,fbd624b,final,554 x 288,0.207,47.1,0.0,7.9,46,0,,"against stripe-route-7's views: 32,114 cells in synthesis, global route -9.3 ps at one end; routed ECO buffered 25 scan-enable pins over the slew limit and pix3_ready"
signoff-stripe-7,interp_stripe,fbd624b,sign-off,113.2 x 240,0.600,28.5,,10.0,0,0,,"stripe-route-7: SIGNOFF PASS, 28 passed; latency 223 ps, skew 28 ps, drop 0.82%, 88.2 mW, mutants 26 of 30 and 18 of 20, bench 799/250/19/8/8"
signoff-top-7,interp_top,fbd624b,sign-off,554 x 288,0.207,60.4,,6.1,0,0,,"top-route-12 against signoff-stripe-7: SIGNOFF FAIL on mutants alone (24 of 30), 28 passed; workload 3040, 75 beats per block, port 819 per mille, long latency 2917; drop 1.68%, 384.1 mW"
flat-6,both,fbd624b,flat timing,554 x 288,,22.7,0.0,10.3,,,,"top-route-12 with stripe-route-7: insertion 367 to 451 ps, skew 68.4 ps at SS without derates (348 to 474 ps, 125.7 ps with them); both modes pass"
ir-2,interp_top,fbd624b,drop,554 x 288,,,,,,,,"top-route-12 with signoff-stripe-7's loads at each copy's feed points: top 0.530% and 0.653%, both levels 1.294% and 1.472% of 3%"
handoff-2,both,fbd624b,hand-off,554 x 288,,,,,,,,"make handoff on stripe-route-7 and top-route-12: every hand-off file written, withdrawn macro check clean, models within 1.4 ps of their layouts at every corner"
stripe-mutants-1,interp_stripe,abc0ec4,function,,,,,,,,,"stripe bench with the stricter readiness check and three frames: mutants 27 of 30 (1 more proved equivalent) and 20 of 20"
top-mutants-1,interp_top,cc1f4ce,function,,,,,,,,,"top bench with the regions run: mutants 25 of 30 and 16 of 20, bench 67 s on a loaded machine"
handoff-3,both,7a8f044,hand-off,554 x 288,,,,,,,,"make handoff in a clean checkout with an empty build folder, six threads, 19 minutes: final DEFs and Liberty models identical to those of handoff-2; models within 1.4 ps"
top-mutants-2,interp_top,6d9033a,function,,,,,,,,,"top bench with the onefree run: mutants 26 of 30 and 16 of 20, bench 16 of 16 items, runs 72 s on a loaded machine"
release-1,both,fbd624b,release,554 x 288,,,,,,,,"make signoff, make handoff and make images in a clean checkout of release commit 2074e44 with an empty build folder, eight threads, 2 h 42 min: both levels SIGNOFF PASS (signoff-stripe-8, signoff-top-8), own scripts pass but the stripe's listed starting utilisation; final DEFs, views and hand-off files identical to those of stripe-route-7, top-route-12 and handoff-2"
signoff-stripe-8,interp_stripe,fbd624b,sign-off,113.2 x 240,0.600,28.5,,10.0,0,0,,"release-1: SIGNOFF PASS, 28 passed, 28 min at eight jobs; latency 223 ps, skew 28 ps, drop 0.82%, 88.2 mW, mutants 27 of 30 and 20 of 20, bench 799/250/19/8/8"
signoff-top-8,interp_top,fbd624b,sign-off,554 x 288,0.207,60.4,,6.1,0,0,,"release-1 against signoff-stripe-8: SIGNOFF PASS, 29 passed, 102 min at eight jobs; workload 3040, 75 beats per block, port 819 per mille, long latency 2917; drop 1.68%, 384.1 mW, mutants 26 of 30 and 16 of 20, bench runs 66 s"
ir-retry-1,interp_top,fbd624b,drop,554 x 288,,,,,,,,"sign-off 1.6d --only ir on top-route-12: 1.68% and 1.61% as before, lowest points one per stripe copy on its centre line; the tool row stays"
ci-release-1,both,2074e44,checks,,,,,,,,,".ci/run in a clean checkout of the release commit with an empty HOME: 6 of 6 passed in 36 minutes"
stripe-outline-1,interp_stripe,fbd624b,final,118.8 x 243,0.530,15.5,0.0,10.0,0,0,7608,"outline revision, 15.66 um channels and 18.44 um centre column: floorplan check passes 0.530 (14,345 um2 of rows); no overflow at the end of global routing; flow slack on the extracted final layout"
stripe-outline-2,interp_stripe,fbd624b,final,118.8 x 243,0.529,34.4,0.0,10.1,2,0,7586,"as stripe-outline-1 with the reset, scan and vector pins one every five M5 tracks over 18 um: two vertical global route edges one track over in the previous-frame cache's channel (x = 25.7 um), routed with no violation; kept"
stripe-outline-3,interp_stripe,fbd624b,final,118.8 x 243,,47.3,0.0,10.4,1,0,7608,"as stripe-outline-2 with 16.2 um channels and a 17.36 um centre column: one vertical edge over at x = 23.9 um; not kept, since the top on it left one edge (top-outline-10)"
top-outline-1,interp_top,fbd624b,global route,576.72 x 295,,44.8,0.0,11.3,21,,,"stripe-outline-1, 44 um north strip, placement density 0.55: horizontal overflow in the strip, 11 edges in columns at x = 173.9 and 179.0 um inside the return store"
top-outline-2,interp_top,fbd624b,global route,576.72 x 299,,-17.7,,10.8,19,,,"48 um north strip: 19 edges, 12 in one column at x = 195.5 um"
top-outline-3,interp_top,fbd624b,global route,576.72 x 299,,27.4,0.0,10.6,9,,,"placement density 0.45: 9 edges"
top-outline-4,interp_top,fbd624b,global route,576.72 x 299,,24.4,0.0,13.1,6,,,"placement density 0.40: 6 edges, in columns at x = 222.3 and 265.6 um, near the ends of the read data pins packed into x = 239 to 264 um"
top-outline-5,interp_top,fbd624b,global route,576.72 x 299,,33.0,0.0,11.0,1,,,"read data pins one every ten M5 tracks over 127 um: 1 edge at x = 335.7 um"
top-outline-6,interp_top,fbd624b,global route,576.72 x 299,,33.3,0.0,11.5,7,,,"placement density 0.35: 7 edges, 6 in the column at x = 195.5 um; not kept"
top-outline-7,interp_top,fbd624b,global route,576.72 x 299,,21.8,0.0,11.3,7,,,"density 0.40 with stripe-outline-2: 7 edges, 5 in a column at x = 244.0 um"
top-outline-8,interp_top,fbd624b,global route,576.72 x 299,,44.5,0.0,11.6,1,,,"stripe-outline-1, rows 3.24 um off the stripes: 1 edge at x = 195.5 um, above stripe 1's packed vector pins"
top-outline-9,interp_top,fbd624b,final,576.72 x 299,,54.3,0.0,7.4,0,0,,"stripe-outline-2, rows 3.24 um off the stripes: no overflow at global routing (+34.5 ps there); detailed routing left 3 violations, which a further call with their five nets' wires taken out closed; kept"
top-outline-10,interp_top,fbd624b,global route,576.72 x 299,,40.8,0.0,10.6,1,,,"as top-outline-9 on stripe-outline-3: 1 edge; not kept"
release-2,both,fbd624b,release,576.72 x 299,,,,,,,,"make signoff, make handoff and make images in a clean checkout of release commit 3d3055a with an empty build folder, eight threads: both levels SIGNOFF PASS (signoff-stripe-9, signoff-top-9); final DEFs identical to stripe-outline-2 and top-outline-9"
signoff-stripe-9,interp_stripe,fbd624b,sign-off,118.8 x 243,0.529,44.0,,10.0,2,0,,"release-2: SIGNOFF PASS, 27 passed, 34 min at eight jobs; latency 221 ps, skew 21 ps, port skew 11.0 ps, drop 0.52% and 0.49%, 88.5 mW (77.4 mW in memories), final utilisation 69.8%, mutants 27 of 30 and 20 of 20, bench 799/250/19/8/8"
signoff-top-9,interp_top,fbd624b,sign-off,576.72 x 299,0.190,68.1,,9.0,0,0,,"release-2 against signoff-stripe-9: SIGNOFF PASS, 28 passed, 113 min at eight jobs; latency 407 ps, skew 68 ps, port skew 34.8 ps, drop 1.30% and 1.55% on stripe centre lines, 385.4 mW, final utilisation 77.0%, workload 3040, 75 beats, 819 per mille, long latency 2917, mutants 26 of 30 and 16 of 20"
ci-release-2,both,3d3055a,checks,,,,,,,,,".ci/run in a clean checkout of the release commit with an empty HOME on five cores beside release-2: 6 of 6 passed in 48 minutes"
stripe-spares-1,interp_stripe,fed0e0c,final,118.8 x 243,0.531,30.9,0.0,10.2,6,0,,"16 spare clusters (384 cells) after global placement, fixed once legalised; sign-off's netlist reader stopped on a tie cell and its net of one name (spare_c0_tie_a)"
top-spares-1,interp_top,fed0e0c,final,576.72 x 299,0.191,30.8,0.0,9.0,0,0,,"14 spare clusters (336 cells) and REVISION's 16 tie cells kept by name; worst path into g_feed[3] vector feed registers"
stripe-spares-2,interp_stripe,fed0e0c,final,118.8 x 243,0.531,30.9,0.0,10.2,6,0,,"tie nets renamed spare_cN_zero_a/b; structure, crossings, equiv, electrical and slack passed in sign-off; final DEF equal to release-3's"
top-spares-2,interp_top,fed0e0c,final,576.72 x 299,0.191,30.8,0.0,9.0,0,0,,"on stripe-spares-2; structure, equiv, crossings, rtl, electrical and slack passed in sign-off; final DEF equal to release-3's"
bench-restartclear-1,interp_top,c91e33c,bench,,,,,,,,,"restartclear run on release 1.2's RTL: FAIL, 17 errors (STATUS.axi_error still 1 seven ring cycles after apply_pending fell); the change's reason"
function-restartclear-1,interp_top,863b6eb,function,,,,,,,,,"the restart clear in the RTL (on release 1.1's ring node): bench 16 of 16, coverage 99.2% and 98.8%, mutants 26 of 30 and 16 of 20, four-state run passed"
metal-1,interp_top,bb43917,metal,576.72 x 299,,30.8,0.0,9.1,,0,,"spares c4 OR2, c5 AND2 and c4 TIEHI on release 1.2's top; 10 nets changed, 84 routed again by the stage's count; frozen (nets_rerouted 103, cells_added 1, cells_removed 1), equiv, rtl, structure and crossings passed; new nets setup +421.6 ps, hold +96.3 ps"
metal-2,interp_top,1d1a257,metal,576.72 x 299,,30.8,0.0,9.1,,0,,"as metal-1 with every other net's wires FIXED during routing: 10 nets changed and 10 routed again, no violation; new nets setup +405.4 ps, hold +101.6 ps"
scan-case-1,interp_stripe,f6b37ad,check,,,,,,,,,"scan shift trace on a copy of the placed stripe with one chained flop renamed spare_case_flop: fails with '1 spare flops are on a chain'"
metal-3,interp_top,6329d2c,metal,576.72 x 299,,,,,,0,,"the clear from the frame sequencer's own NOR of took and restart (u_frame_sequencer._0551_) through spare_c5_nor2x1_2; 7 nets changed and 7 routed again, no violation"
release-4,both,f6b37ad,release,576.72 x 299,,,,,,,,"make signoff in a clean checkout of f6b37ad with seven threads: base rebuilt from an export of 3f8f0a8 with both DEF hashes equal; metal-2 stage; stripe SIGNOFF PASS (signoff-stripe-11); top failed slew at SS (spare_c4_or2x2_7/B 0.352 ns against 0.32) and the run was stopped"
signoff-stripe-11,interp_stripe,fbd624b,sign-off,118.8 x 243,0.531,43.6,,10.1,6,0,,"release-4 on the base's stripe: SIGNOFF PASS, 27 passed"
release-3,both,fed0e0c,release,576.72 x 299,,,,,,,,"make signoff, make handoff and make images in a clean checkout of release commit 3f8f0a8 with an empty build folder, eight threads, 2 h 27 min: both levels SIGNOFF PASS (signoff-stripe-10, signoff-top-10); final DEFs identical to stripe-spares-2 and top-spares-2; make signoff stopped at the scan shift trace, which counted the spare flops as flops on no chain; with the trace of f6b37ad release-3's netlists pass 4/4 and 19/19, and the four-state run and block count (186,338) passed in the same checkout"
signoff-stripe-10,interp_stripe,fed0e0c,sign-off,118.8 x 243,0.531,43.6,,10.1,6,0,,"release-3: SIGNOFF PASS, 27 passed, 32 min at eight jobs; latency 221 ps, skew 23 ps, port skew 11.6 ps, drop 0.477% and 0.440%, 88.5 mW, final utilisation 69.9%, SLVT 12.1% placed, mutants 27 of 30 and 20 of 20"
signoff-top-10,interp_top,fed0e0c,sign-off,576.72 x 299,0.191,53.7,,10.0,0,0,,"release-3 against signoff-stripe-10: SIGNOFF PASS, 28 passed, 88 min at eight jobs; latency 441 ps, skew 69 ps, port skew 40.3 ps, drop 1.30% and 1.55% on stripe centre lines, 386.2 mW, final utilisation 77.2%, SLVT 4.1% placed, 32,294 cells (186,338 with four stripes), workload 3040, long latency 2917, mutants 26 of 30 and 16 of 20"
ci-release-3,both,3f8f0a8,checks,,,,,,,,,".ci/run in a clean checkout of release commit 3f8f0a8 with an empty HOME on four cores beside the release runs: 6 of 6 passed in 55 minutes"
ci-metal-1,both,cdc9870,checks,,,,,,,,,".ci/run in a clean checkout of cdc9870 (release 1.3's change with its open items) with an empty HOME on four cores: 6 of 6 passed in 64 minutes"
signoff-top-11,interp_top,863b6eb,sign-off,576.72 x 299,0.191,53.7,,10.0,0,0,,"release-4 (metal-2 on release 1.2's base), run to its end by hand in the release checkout after the run was stopped: SIGNOFF FAIL, 28 passed, failed electrical (slew at SS, 4 pins, worst spare_c4_or2x2_7/B 0.352 ns against 0.32); frozen passed (cells_added 1, cells_removed 1, cells_moved 0, nets_rerouted 10); drc passed; 32,261 cells (186,305 with four stripes)"
metal-4a,interp_top,119c6e8,metal,576.72 x 299,,30.8,0.0,9.0,,0,,"metal-2 with the restart register's QN net (_0835_) at twice the spacing on M2 to M7 (a non-default rule); 10 nets changed and 10 routed again; sign-off --only electrical: slew at SS 1 pin over, spare_c4_or2x2_7/B 0.3202 ns against 0.32; wire 18.0 fF (coupling 3.7, ground 14.3), since it went round on M4 at the stripes' north edge"
metal-4b,interp_top,119c6e8,metal,576.72 x 299,,30.8,0.0,9.0,,0,,"as metal-4a at three times the spacing: slew at SS 1 pin over, 0.3209 ns"
metal-4c,interp_top,119c6e8,metal,576.72 x 299,,30.8,0.0,9.0,,0,,"twice the spacing on M7 only: slew at SS 4 pins over, 0.3499 ns; coupling 7.8 fF, mostly to ring_clk's and the shadow clock's branches along the channel; three times on M7 routed the same"
metal-4d,interp_top,119c6e8,metal,576.72 x 299,,30.8,0.0,9.0,,0,,"twice the spacing on M6 and M7 (and twice on M6 with three times on M7, routed the same): slew at SS 4 pins over, 0.3438 ns"
metal-4e,interp_top,a93a528,metal,576.72 x 299,,30.8,0.0,9.0,,0,,"twice the spacing on M4 to M7, M2 and M3 as they are (kept): 10 nets changed and 10 routed again, no violation; sign-off --only electrical passed, worst slew spare_c4_or2x2_7/B 0.3137 ns against 0.32; wire 17.4 fF (coupling 4.9, ground 12.5) against metal-2's 20.1 fF (8.6, 11.5); same DEF at 6, 7 and 8 threads"
frozen-probe-1,interp_top,a93a528,metal,576.72 x 299,,,,,,,,"the metal-4e stage without the revision bit's re-tie, sign-off --only frozen: cells_added 0, cells_removed 0, cells_moved 0, nets_rerouted 9 (PASS); so the one cell added and one removed that frozen counts for the full stage are the spare TIEHI that gains an output and the revision bit's own TIELO that loses it, both in place"
release-6,both,a93a528,release,576.72 x 299,,,,,,,,"make signoff, make handoff and make images in a clean checkout of release commit a93a528 with an empty build folder, eight threads: base rebuilt from an export of 3f8f0a8 with both DEF hashes equal, metal-4e stage (10 nets changed and routed, new nets setup +401.4 ps, hold +99.2 ps); both levels SIGNOFF PASS (signoff-stripe-12, signoff-top-12); flat timing +30.8 ps setup and +10.2 ps hold, insertion 388 to 473 ps and skew 67.0 ps at SS, drop of both levels 1.049% and 0.984%, floorplan, withdrawn memory, scan shift 4/4 and 19/19, four-state and block cells (186,305) passed; make signoff took 185 minutes; the base's GDS equal release-3's but for their dates (scripts/gds_digest.py) and the stripe's views byte for byte"
signoff-stripe-12,interp_stripe,fbd624b,sign-off,118.8 x 243,0.531,43.6,,10.1,6,0,,"release-6 on the base's stripe: SIGNOFF PASS, 27 passed, 37 min at eight jobs; the figures of signoff-stripe-10"
signoff-top-12,interp_top,863b6eb,sign-off,576.72 x 299,0.191,53.7,,10.4,0,0,,"release-6 (metal-4e on release 1.2's base) against signoff-stripe-12: SIGNOFF PASS, 29 passed, 118 min at eight jobs; frozen with base_layers, placement, pins and outline kept (cells_added 1, cells_removed 1, cells_resized 0, cells_moved 0, nets_rerouted 10); worst slew spare_c4_or2x2_7/B 0.3137 ns of 0.32 at SS; latency 441 ps, skew 69 ps, port skew 40.3 ps, drop 1.30% and 1.55% (drawn at the stripes' centre lines), 386.2 mW, 32,261 cells, bench 3040 and 2917 at 265 cycles, coverage 99.2% and 98.8%, mutants 26/30 and 16/20"
ci-metal-2,both,a93a528,checks,,,,,,,,,".ci/run in a clean checkout of release commit a93a528 with an empty HOME on four cores beside release-6: 6 of 6 passed in 70 minutes"
ci-metal-3,both,6de5845,checks,,,,,,,,,".ci/run in a clean checkout of 6de5845 (the GDS comparison and its cases) with an empty HOME on four cores beside release-6: 6 of 6 passed in 73 minutes"
ci-metal-4,both,541ed1e,checks,,,,,,,,,".ci/run in a clean checkout of 541ed1e (release 1.3's records, the GDS comparison and make metal-image) with an empty HOME on eight cores: 6 of 6 passed in 40 minutes"
speed-trial-1,interp_stripe,418f6a2,placement,118.8 x 243,,-14.9,-51.7,4.9,,,,"release 1.3's RTL, floorplan and flow with clk at 909 ps in a scratch clone (not merged); 14 failing endpoints, all behind input ports (pix_ready, read return, a vector input)"
speed-trial-1,interp_stripe,418f6a2,global route,118.8 x 243,,-3.5,-10.2,10.0,0,,,"9 failing: 7 fill writes into fakeram_256x64 and 2 scan_en inputs"
speed-trial-1,interp_stripe,418f6a2,routed,118.8 x 243,,-18.7,-304.0,9.8,,0,,"43 failing, all rd_ret_ inputs into reference_cache behind the 500 ps input budget; inside the stripe the worst is a fill write at +11.7; SLVT 16.8% of placed cells against 12.0% at 1.0 GHz"
speed-trial-1,interp_top,418f6a2,placement,576.72 x 299,,-122.7,-13573.7,4.6,,,,"116 failing, all the core-to-ring crossing into status_view, whose bound the flow's constraints lose between the scan swap and the tree; timed against edges 1 ps apart (STA-1010)"
speed-trial-1,interp_top,418f6a2,global route,576.72 x 299,,42.1,0,10.1,0,,,"no failing endpoint; worst in the return store"
speed-trial-1,interp_top,418f6a2,routed,576.72 x 299,,65.2,0,6.6,,0,,"no failing endpoint; worst in the AXI read master's address arithmetic"
speed-trial-1,both,418f6a2,flat timing,,,11.7,0,5.2,,,,"both routed levels flat at 909 ps: flat timing passed in both modes at both corners; no failing endpoint; 2992 endpoints under +50 ps, 2860 of them fill writes into fakeram_256x64; insertion 389.9 to 479.3 ps, skew 67.9 ps at SS"
profile-release-6,both,863b6eb,flat timing,,,30.8,0,10.2,,,,"make timing-profile on release-6's build at 1000 ps: the trial's 20 worst flat endpoints have +46.9 to +127.5 ps there"
revision-arg-1,interp_top,74571cc,bench,,,,,,,,,"ring run with +revision=0100: register 00000048 reads 00000101, expected 00000100; BENCH FAIL in the simulator and the four-state simulator"
revision-arg-2,interp_top,74571cc,bench,,,,,,,,,"ring run without +revision: fatal, REVISION is read but the run has no +revision=HEX argument; exit 1"
signoff-revision-1,interp_top,74571cc,sign-off,,,,,,,,,"sign-off's bench with the plusargs giving +revision=0100: FAIL bench, 15 of 16 items passed, the ring run failing"
function-revision-1,interp_top,74571cc,sign-off,,,,,,,,,"sign-off's design, bench, coverage and mutants with +revision=0101: PASS, bench 16 of 16, coverage 99.2% and 98.8%, mutants 26/30 and 16/20, bench 3040 and 2917 at 265 cycles"
bench-period-1,interp_top,74571cc,bench,,,,,,,,,"every top run at +period_ns 1.0, 0.8 and 0.625: all pass at 1.0; regions fails at 0.8 (its scene); transfer and restartclear fail at 0.625 (the bench's own timing)"
bench-period-2,interp_top,74571cc,bench,,,,,,,,,"every top run at +period_ns 0.909: 11 pass; restartclear fails, its R handshake at 13700.5 ns against the take's edge at 13701.4 ns, as the half period is rounded to 1 ps"
signoff-trial-stripe-1,interp_stripe,418f6a2,sign-off,118.8 x 243,,-11.3,,9.6,,,,"sign-off's slack and electrical on speed-trial-1's stripe at 909 ps: FAIL slack, 21 of 39029 endpoints, every one from rd_ret_valid behind the 500 ps input budget; inside, the filter +19.0 ps and the closest fill write +25.1 ps; electrical 13 of 13 passed"
signoff-trial-top-1,interp_top,418f6a2,sign-off,576.72 x 299,,72.9,,7.5,,,,"sign-off's slack and electrical on speed-trial-1's top at 909 ps against the trial stripe's views: PASS slack 42 of 42, electrical 13 of 13"
ci-revision-1,both,74571cc,checks,,,,,,,,,".ci/run in a clean checkout of 74571cc (the bench's +revision argument) with an empty HOME beside the trial's sign-off runs: 6 of 6 passed in 43 minutes"
ci-revision-2,both,cd88cff,checks,,,,,,,,,".ci/run in a clean checkout of cd88cff (the trial's records) with an empty HOME on an idle machine: 6 of 6 passed in 42 minutes"
readiness-rule-0,interp_stripe,54d65ae,bench,,,,,,,,,"the stripe bench of 749f271 (ready cycle of two terms), all 12 runs at 8 and at 4 landing places: all pass at 8; at 4 the readiness run fails, block 2 ready 9 cycles after its last line's beat and 1 after the specified ready cycle at memory latencies 392 and 394"
readiness-rule-1,interp_stripe,54d65ae,bench,,,,,,,,,"the stripe bench with the credit term (cddbd39), all 12 runs at 8 and at 4 landing places: all pass; readiness run ready_cycles_max 8 and ready_late_cycles_max 0 at 8, 9 and 0 at 4; half fill waits up to 16 cycles, 465 (466 at 4) in the edges run's clamped frame"
readiness-bad-1,interp_stripe,54d65ae,bench,,,,,,,,,"the readiness run on a copy of the RTL with READY_DELAY 6: BENCH FAIL, block 0 ready 9 cycles after its last line's beat and 5 after its last tile's credit, 1 after the specified ready cycle"
readiness-probe-1,interp_stripe,54d65ae,bench,,,,,,,,,"scratch copy of the bench with the rebuild and readiness check in every pix_ready-high run, at 8 and 4 landing places and 5, 8 and 9 candidates: all pass but the pressure run at 8 and 9, whose scene generator draws nothing there; region waits only in pressure at 5 (7679 and 7775 cycles) and exclusion at 8 and 9 (956 and 970), every block within the rule"
function-readiness-1,interp_stripe,54d65ae,sign-off,,,,,,,,,"signoff run --only lock,design,bench,coverage,mutants on cddbd39's bench: PASS, bench 15 of 15, coverage 98.4% and 97.7%, mutants 27/30 and 20/20 (survivors 3, 17 and 21), bench_ready_cycles_max 8 and bench_ready_late_cycles_max 0"
release-7,both,749f271,release,576.72 x 299,,,,,,,,"make signoff with eight threads in a clean clone of 749f271: base rebuilt with both DEF hashes and GDS digests equal, stripe SIGNOFF PASS with sign-off 1.6d (28 passed, 14 minutes); stopped by hand during the top's sign-off run, to run make signoff again from the commit with the new scan checks"
scan-final-1,both,54d65ae,scan,,,,,,,,,"on release-7's build with 7a2ef41's scripts: chain check of both final DEFs passed (4 chains of 3123 3123 3123 3124 flops, 3 of 6823 6823 761, every scan flop); scan shift of both final netlists 4 of 4 and 19 of 19 chains, lengths and polarities as on the placed netlists"
chain-case-1,interp_stripe,54d65ae,scan,,,,,,,,,"the chain check alone on a placed stripe DEF with its first scan input removed: FAIL, a flop with no scan input, chain 3 does not end at scan_out[3], 3 failed"
handoff-scan-1,both,54d65ae,scan,,,,,,,,,"a build of 7a2ef41's tree (base, metal-only top, make handoff-files with four threads): liberty checks 6 of 6 passed; scan shift of the hand-off netlists 4 of 4 and 19 of 19 chains"
ci-readiness-1,both,ff4df46,checks,,,,,,,,,".ci/run in a clean checkout of ff4df46 with an empty HOME beside release-8: 7 of 7 passed in 25 minutes, the stripe bench at four landing places and the chain check's bad input among them"
release-8,both,ff4df46,release,576.72 x 299,,,,,,,,"make signoff with eight threads in a clean clone of ff4df46: SIGNOFF FAIL for the stripe, 27 passed, record failed on bench_ready_late_cycles_max, which runs/signoff.csv lacked; make stopped there (20 minutes); the figure was recorded with signoff --record (5748261)"
release-9,both,5748261,release,576.72 x 299,,,,,,,,"make signoff with eight threads in a clean clone of 5748261 with an empty build folder, 72 minutes: base rebuilt with both DEF hashes and GDS digests equal, metal-only change, both levels SIGNOFF PASS (signoff-stripe-13, signoff-top-13); flat timing +30.8 ps setup and +10.2 ps hold, insertion 388 to 473 ps and skew 67.0 ps at SS; drop of both levels 1.049% and 0.984%; floorplan checks of the placed levels; chain check of both final DEFs (4 chains of 3123 3123 3123 3124, 3 of 6823 6823 761); withdrawn memory; scan shift of the final netlists 4/4 and 19/19; hand-off files with liberty checks 6/6 and the scan shift of the hand-off netlists 4/4 and 19/19; four-state; block cells 186,305; all passed"
signoff-stripe-13,interp_stripe,fbd624b,sign-off,118.8 x 243,0.531,43.6,,10.1,6,0,,"release-9 on the base's stripe: SIGNOFF PASS, 28 passed, 20 minutes at eight jobs; figures of signoff-stripe-12, with bench_ready_late_cycles_max 0"
signoff-top-13,interp_top,863b6eb,sign-off,576.72 x 299,0.191,53.7,,10.4,0,0,,"release-9 against signoff-stripe-13: SIGNOFF PASS, 30 passed, 44 minutes at eight jobs; frozen passed; the figures of signoff-top-12 (3040 and 2917 at 265 cycles, coverage 99.2% and 98.8%, mutants 26/30 and 16/20); drop still drawn at the stripes' centre lines, 1.30% and 1.55%"
landing-bad-1,interp_stripe,54d65ae,bench,,,,,,,,,"scripts/stripe_landing.sh on a checkout of 749f271 (bench with the two-term ready cycle): readiness BENCH FAIL with ready_cycles_max 9, the other 11 runs pass, exit 1"
ci-readiness-2,both,5ebb15c,checks,,,,,,,,,".ci/run in a clean checkout of 5ebb15c (release-9 records) with an empty HOME on an idle machine: 7 of 7 passed in 22 minutes"
