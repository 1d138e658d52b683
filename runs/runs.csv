run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit,record
q1,quadrant,synth,,,,,,2598.0,20679,074e3a9+,quadrant_outline.rst
q2,quadrant,place,-0.010,-0.030,0.021,,,2645.4,18309,074e3a9+,quadrant_outline.rst
q3,quadrant,place,0.000,0.000,0.013,,,2644.7,18288,074e3a9+,quadrant_outline.rst
l1,l1_cache,synth,,,,,,3105.6,23858,074e3a9+,
l2,l1_cache,repair (stopped),-0.152,-85.635,,,,,,074e3a9+,l1_cache_port_buffers.rst
l3,l1_cache,place,-0.106,-0.448,0.032,,,3474.4,24053,074e3a9+,l1_cache_port_buffers.rst
l4,l1_cache,place,-0.011,-0.011,0.048,,,3469.7,24017,d88b235+,l1_cache_port_buffers.rst
q4,quadrant,place,0.000,0.000,0.013,,,2644.7,18288,3067841+,
k1,kalisz,synth,,,,,,1868.2,15442,c415371+,
k2,kalisz,repair,-5.547,-2671.502,,,,,,c415371+,kalisz_first_placement.rst
q5,quadrant,place,-0.000,-0.000,0.023,,,2662.1,18440,c415371+,
l5,l1_cache,place,-0.014,-0.017,0.025,,,3491.5,24368,c415371+,scan_ties.rst
q6,quadrant,place,-0.000,-0.000,0.023,,,2662.1,18440,dd32fa0,scan_ties.rst
l6,l1_cache,place,-0.014,-0.017,0.025,,,3491.5,24368,dd32fa0,scan_ties.rst
k3,kalisz,place (report stopped),0.000,0.000,,,,,,dd32fa0,kalisz_first_placement.rst
q7,quadrant,synth,,,,,,2625.8,20861,dd32fa0,
q8,quadrant,place,-0.000,-0.000,0.023,0,,2662.1,18440,dd32fa0,
l7,l1_cache,synth,,,,,,3098.7,23655,dd32fa0,
l8,l1_cache,place,-0.014,-0.017,0.025,0,,3491.5,24368,dd32fa0,
k4,kalisz,synth,,,,,,1877.8,15496,dd32fa0,
k5,kalisz,place,0.000,0.000,-61.196,86359,,2112.3,16959,dd32fa0,kalisz_first_placement.rst
q9,quadrant,place,-0.000,-0.000,0.023,0,,2662.1,18440,fb5ccf0+,
l9,l1_cache,place,-0.014,-0.017,0.025,0,,3491.5,24368,fb5ccf0+,
k6,kalisz,place,0.000,0.000,-61.196,86359,,2112.3,16959,fb5ccf0+,
q10,quadrant,route,-0.023,-0.212,0.019,0,0,,19479,b7dd3cd+,first_route.rst
l10,l1_cache,route (stopped: no pin access),-0.043,-2.000,0.003,0,,,28203,b7dd3cd+,first_route.rst
q11,quadrant,cts (stopped),,,,,,,21448,b7dd3cd+,first_route.rst
l11,l1_cache,cts (stopped: buffer limit),,,,,,,,b7dd3cd+,first_route.rst
q12,quadrant,route (stopped: incremental route),-0.002,-0.003,-0.003,,,,18770,b7dd3cd+,first_route.rst
l12,l1_cache,cts (stopped),0.000,0.000,-0.020,,,,25924,b7dd3cd+,first_route.rst
q13,quadrant,route,0.000,0.000,0.005,0,0,,18921,b7dd3cd+,first_route.rst
l13,l1_cache,route,0.000,0.000,-0.018,0,0,,27693,b7dd3cd+,first_route.rst
q16,quadrant,eco (sign-off),0.000,0.000,0.003,0,0,,19454,fa1a60a flow ce0a93a,partition_signoff.rst
l15,l1_cache,eco (sign-off),-0.010,-0.031,-0.002,0,0,,26220,fa1a60a flow ce0a93a,partition_signoff.rst
k6,kalisz,place (stopped),0.000,0.000,0.001,131916,,2115.4,16917,b7dd3cd+,top_route.rst
k7,kalisz,place (trial),0.000,0.000,0.002,134,,2101.3,16788,310c27b+,top_route.rst
k8,kalisz,route (stopped: overflow),0.000,0.000,0.005,60,,2101.6,17019,ce0a93a,top_route.rst
k9,kalisz,place,0.000,0.000,0.001,769,,2100.2,16796,bc31a3f+,top_route.rst
k9,kalisz,route (stopped: detours),-4.328,-377.115,-0.184,0,,,17022,bc31a3f+,top_route.rst
k10,kalisz,place (stopped),,,,,,,,e981a9f+,top_route.rst
k11,kalisz,place,0.000,0.000,,245255,,,17322,e981a9f+,top_route.rst
k13,kalisz,place,0.000,0.000,,31776,,,,e981a9f+,top_route.rst
k14,kalisz,place,0.000,0.000,,5733,,,17262,e981a9f+,top_route.rst
k15,kalisz,route (stopped: DRT-0073),-0.631,-0.797,-0.025,0,,,17523,e981a9f+,top_route.rst
k16,kalisz,route (stopped: ret_valid),-0.574,-1.219,-0.007,0,,,17584,e981a9f+,top_route.rst
l16,l1_cache,eco (full reroute with margins),-0.008,-0.021,-0.005,,0,,28096,e981a9f+,partition_signoff.rst
l17,l1_cache,eco (incremental),0.000,0.000,0.007,,130,,26708,e981a9f+,partition_signoff.rst
l18,l1_cache,eco (stopped: violations back in session),,,,,130,,,d01449d+,partition_signoff.rst
k17,kalisz,route (stopped: router stalled),-0.107,-0.491,-0.019,0,18665,,17584,d01449d,top_route.rst
k18,kalisz,route,0.000,0.000,-0.005,0,0,,17662,9725f9e,top_route.rst
l19,l1_cache,clean (sign-off),0.000,0.000,0.007,,0,,26708,8b5df93,partition_signoff.rst
k18,kalisz,eco and gds,0.000,0.000,0.010,,0,,17847,8b5df93,top_route.rst
k19,kalisz,route (stopped: clock tree rebuilt),0.000,0.000,-0.006,0,0,,17655,cfa2246+,top_signoff.rst
k20,kalisz,clean and gds,0.000,0.000,0.004,0,0,,17752,3f61f24,top_signoff.rst
k21,kalisz,clean and gds,0.000,0.000,0.010,0,0,,17753,899309a,top_signoff.rst
l20,l1_cache,clean (sign-off FAIL: output setup -0.0026 ns),0.000,0.000,0.007,0,0,,27568,37b3305,closure.rst
q17,quadrant,eco (sign-off; databases of q16 again),0.000,0.000,0.003,0,0,,19454,37b3305,closure.rst
k22,kalisz,route_grt (stopped: L1 of l20 failed),-0.110,-0.110,0.000,0,,,17534,37b3305,closure.rst
l21,l1_cache,clean (sign-off),0.000,0.000,0.006,0,0,,27570,600878c,closure.rst
k23,kalisz,clean and gds (sign-off),0.000,0.000,0.010,0,0,,17808,600878c,closure.rst
f1,quadrant_final,eco (sign-off),0.000,0.000,0.004,0,0,,21343,94d3e40,closure.rst
f2,kalisz_final,swap and eco of k23,0.000,0.000,0.010,0,0,,17809,8691dcc,closure.rst
f3,kalisz_final,clean (stopped: router violations 16 to 64),0.000,0.000,0.010,0,313,,17810,55e5387,closure.rst
q18,quadrant,eco (sign-off; rebuild from a clean checkout),0.000,0.000,0.003,0,0,,19454,7ecdd15,release.rst
l22,l1_cache,eco (sign-off; rebuild from a clean checkout),0.000,0.000,0.006,0,0,,27570,7ecdd15,release.rst
f4,quadrant_final,eco (sign-off; rebuild from a clean checkout),0.000,0.000,0.004,0,0,,21343,7ecdd15,release.rst
k24,kalisz,clean and gds (sign-off; rebuild from a clean checkout; input margin at l2req_ready),0.000,0.000,0.007,0,0,,17808,3d5a2fd,release.rst
f5,kalisz_final,swap of the quadrant abstract on k24's routed database; eco; clean; gds (sign-off),0.000,0.000,0.007,0,0,,17809,994bbd7,release.rst
q19,quadrant,eco (sign-off; one make signoff from a clean checkout),0.000,0.000,0.003,0,0,,19454,8cc486a,release_1_0_1.rst
l23,l1_cache,eco (sign-off; one make signoff from a clean checkout),0.000,0.000,0.006,0,0,,27570,8cc486a,release_1_0_1.rst
f6,quadrant_final,eco (sign-off; one make signoff from a clean checkout),0.000,0.000,0.004,0,0,,21343,8cc486a,release_1_0_1.rst
k25,kalisz,clean and gds (sign-off; one make signoff from a clean checkout),0.000,0.000,0.007,0,0,,17808,8cc486a,release_1_0_1.rst
f7,kalisz_final,swap of the quadrant abstract on k25's routed database; eco; clean; gds (sign-off; one make signoff),0.000,0.000,0.007,0,0,,17809,8cc486a,release_1_0_1.rst
k26,kalisz,eco (top rebuilt from its floorplan on the new views; sign-off OPEN on ir),0.000,0.000,0.010,0,0,,18372,5315455,timing_views.rst
k27,kalisz,eco (k26 from its clock stage with one tree buffer ahead of the store-completion registers),0.000,0.000,0.009,0,0,,18353,42b4198,timing_views.rst
f8,kalisz_final,swap of the final quadrant's abstract on k27's routed database with ECO_CLOCK_DELAYS empty; eco; clean; gds,0.000,0.000,0.010,0,0,,18361,42b4198,timing_views.rst
f9,kalisz_final,swap on k27's routed database with the clock ECO (29 tree buffers ahead of 132 registers); eco; clean; gds (flow metrics),0.000,0.000,0.009,0,0,,18415,42b4198,timing_views.rst
k28,kalisz,eco (top rebuilt from its floorplan on views with output tables and load limits; sign-off FAIL on electrical; limits withdrawn in 76abbab),0.000,0.000,0.010,0,0,2411.1,18885,6da6b4a,timing_views.rst
f10,kalisz_final,swap on k28's routed database with the clock ECO (34 tree buffers ahead of 132 registers); eco; clean; gds (sign-off FAIL on electrical as k28; check-flat-final passes),0.000,0.000,0.010,0,0,,18952,6da6b4a,timing_views.rst
k29,kalisz,eco (top rebuilt from its floorplan on the views of a578ed1 with 327 partition output buffers; sign-off OPEN on ir; check-flat passes; measure-inputs 1 item over),0.000,0.000,0.010,0,0,2388.8,18628,299de1d,timing_views.rst
f11,kalisz_final,swap on k29's routed database with the clock ECO (26 tree buffers ahead of 132 registers); eco; clean; gds (sign-off OPEN on ir; check-flat-final passes every item),0.000,0.000,0.010,0,0,2397.0,18683,299de1d,timing_views.rst
k30,kalisz,eco (top rebuilt from its floorplan on the views of 1d18fc0; sign-off FAIL on electrical port_buffers at scan_in[23]; check-flat passes; measure-inputs passes every item),0.000,0.000,0.010,0,0,2386.5,18610,1d18fc0,timing_views.rst
f12,kalisz_final,swap on k30's routed database with the clock ECO; eco; clean; gds (sign-off stopped before its end),0.000,0.000,0.010,0,0,,18670,1d18fc0,timing_views.rst
q20,quadrant,eco (sign-off and --release; first release build of 1.0.2 from a clean checkout; figures as q19),0.000,0.000,0.003,0,0,,19454,d6387ba,release_1_0_2.rst
l24,l1_cache,eco (sign-off and --release; first release build of 1.0.2; figures as l23),0.000,0.000,0.006,0,0,,27570,d6387ba,release_1_0_2.rst
f13,quadrant_final,eco (sign-off; first release build of 1.0.2; figures as f6; --release run stopped),0.000,0.000,0.004,0,0,,21343,d6387ba,release_1_0_2.rst
k31,kalisz,eco with two rounds (first release build of 1.0.2; 2 slew misses left; sign-off electrical fails on them; build stopped),0.000,0.000,0.010,0,0,,18845,d6387ba,release_1_0_2.rst
k32,kalisz,eco with three rounds on k31's routed database (no slew miss left); clean; gds (sign-off OPEN on ir; check-flat passes),0.000,0.000,0.010,0,0,2402.9,18855,69716b6,release_1_0_2.rst
f15,kalisz_final,swap on k32's routed database with the clock ECO (30 tree buffers ahead of 132 registers); eco; clean; gds (sign-off without drc and mutants: OPEN on ir otherwise; check-flat-final passes every item),0.000,0.000,0.010,0,0,2411.8,18911,69716b6,release_1_0_2.rst
q21,quadrant,eco (release 1.0.2 from a clean checkout: SIGNOFF PASS and --release PASS; figures as q19),0.000,0.000,0.003,0,0,,19454,a778f65,release_1_0_2.rst
l25,l1_cache,eco (release 1.0.2: SIGNOFF PASS and --release PASS; figures as l23),0.000,0.000,0.006,0,0,,27570,a778f65,release_1_0_2.rst
f16,quadrant_final,eco (release 1.0.2: SIGNOFF PASS and --release PASS; figures as f6),0.000,0.000,0.004,0,0,,21343,a778f65,release_1_0_2.rst
k33,kalisz,synth to gds with three ECO rounds (release 1.0.2: sign-off OPEN on ir alone; check-flat and measure-inputs pass every item),0.000,0.000,0.010,0,0,2402.9,18855,a778f65,release_1_0_2.rst
f17,kalisz_final,swap on k33's routed database with the clock ECO; eco; clean; gds (release 1.0.2: sign-off OPEN on ir alone; check-flat-final and measure-inputs-final pass every item),0.000,0.000,0.010,0,0,2411.8,18911,a778f65,release_1_0_2.rst
l26,l1_cache,eco with ECO_KEEP_BUFFERS after a segmentation fault in the first ECO (SIGNOFF PASS),0.000,0.000,0.006,0,0,,27387,e2cbda9+,port_faults.rst
q22,quadrant,eco (SIGNOFF PASS on an earlier form of the slot count; 52.53% utilization),0.000,0.000,0.004,0,0,,19860,e2cbda9+,port_faults.rst
q23,quadrant,route (stopped: RTL changed),0.000,0.000,0.004,0,0,,19913,e2cbda9+,port_faults.rst
f18,quadrant_final,global route (stopped in detailed routing at 59.5% utilization),-0.014,,,0,,,,e2cbda9+,port_faults.rst
f19,quadrant_final,global route (stopped: 58.2% utilization; select slack 106 ps at placement),-0.006,-0.012,0.004,0,,,22346,e2cbda9+,port_faults.rst
f20,quadrant_final,global route (stopped: 57.6% utilization),-0.038,-0.063,0.003,0,,,22067,e2cbda9+,port_faults.rst
f21,quadrant_final,global route (stopped: 57.5% utilization),-0.032,-0.080,0.004,0,,,22053,e2cbda9+,port_faults.rst
f22,quadrant_final,global route (stopped: 57.6% utilization),-0.055,-0.109,0.003,0,,,22092,e2cbda9+,port_faults.rst
f23,quadrant_final,global route (stopped: 58.0% utilization),-0.051,-0.132,0.004,0,,,22582,e2cbda9+,port_faults.rst
q24,quadrant,eco (SIGNOFF FAIL on slack alone: iss_grant to iss_want -9.8 ps at SS),0.000,0.000,0.004,0,0,,19162,e2cbda9+,port_faults.rst
q25,quadrant,eco on q24's routed database with iss_grant timed 25 ps late (stopped: the repair reached only -5.4 ps against the later budget),-0.005,-0.005,0.005,0,,,19162,e2cbda9+,port_faults.rst
f24,quadrant_final,global route (stopped: 57.7% utilization; RTL before the due term's entry-not-0 condition),-0.006,-0.011,0.002,0,,,22099,e2cbda9+,port_faults.rst
q26,quadrant,synth to views on the count with kept candidate nets (SIGNOFF PASS; scan shift passes on 4 chains),0.000,0.000,0.004,0,0,,19215,b1f8c5a,port_faults.rst
l27,l1_cache,synth to views on the head's RTL (SIGNOFF FAIL on electrical: 4 pins up to 9.5 ps over the 320 ps slew limit; and clocks: 82.1 ps clock slew at TT on two fill-buffer registers),0.000,0.000,0.006,0,0,,28447,5324b03,port_faults.rst
l28,l1_cache,eco with 18 far clock sinks moved and three rounds (stopped: the same 4 slew misses),0.000,0.000,0.010,0,0,,28476,5324b03+,port_faults.rst
l29,l1_cache,eco with slew drivers upsized from the second round (SIGNOFF PASS),0.000,0.000,0.003,0,0,,28461,12d1749,port_faults.rst
q27,quadrant,eco under the changed ECO script: database and GDS identical to q26,0.000,0.000,0.003,0,0,,19215,12d1749,port_faults.rst
f25,quadrant_final,synth to views on the head's RTL (SIGNOFF PASS; 57.6% utilization against 56%),0.000,0.000,0.004,0,0,,22083,7c788fa,port_faults.rst
k34,kalisz,eco on l29 and q26 views (stopped at the session's end: WNS -6 ps and 211 router violations after three rounds),-0.006,-0.006,0.010,0,211,,18524,7c788fa,port_faults.rst
l30,l1_cache,eco on the whole-line compare (stopped: 56.6% utilization after routing with 2536 hold buffers after CTS),-0.011,-0.021,-0.002,0,0,,28414,80a04e7,partition_utilization.rst
l31,l1_cache,synth to views with input hold cells (SIGNOFF PASS; 56.26% after routing),0.000,0.000,0.003,0,0,,28189,e6dcc67,partition_utilization.rst
f26,quadrant_final,synth to eco with leaf clusters and input hold cells (one ECO round left -0.1 ps of hold at FF),0.000,0.000,-0.000,0,0,,21709,e6dcc67,partition_utilization.rst
f26b,quadrant_final,eco of f26 with two rounds (not signed off: WNS -2 ps; 56.49% utilization),-0.002,-0.002,0.004,0,0,,21741,0d98ae4+,partition_utilization.rst
f27,quadrant_final,eco of the new route with a 10 ps setup margin and full reroute (stopped: DPL-0036 in the second round's hold repair among the fillers),,,,,,,,4c36530+,mended_layout.rst
f28,quadrant_final,eco with incremental reroute (stopped: RSZ-0074 in the second round's repair_design),,,,,,,,4c36530+,mended_layout.rst
f29,quadrant_final,synth to views with the fillers out before each ECO repair (SIGNOFF FAIL on clocks: 67.1 ps of clock slew at TT on 16 pins; 56.42% after routing),0.000,0.000,0.004,0,0,,21744,0ecd6f4,mended_layout.rst
k35,kalisz,synth to gds on l31 and q26 views (SIGNOFF OPEN on ir alone; check-flat misses hold at SS by 0.4 ps; measure-inputs passes),0.000,0.000,0.009,0,0,2378.9,18551,0ecd6f4,mended_layout.rst
f30,kalisz_final,swap on k35's routed database with the clock ECO under f29's views; eco; clean; gds (partial sign-off run: 17 checks passed; check-flat-final and measure-inputs-final pass),0.000,0.000,0.010,0,0,,18611,0ecd6f4,mended_layout.rst
f31a,quadrant_final,eco from the route stage with clock leaf splits at 55 ps (stopped after round 1: seven other leaves over 55 ps),,,,,,,,486948e,lockstep_and_clock_leaves.rst
f31,quadrant_final,eco from the route stage with leaf splits at 45 ps into half-drive buffer pairs (did not finish: its machine stopped in round 4; clocks alone on round 1 and round 2 databases: 47.9 and 38.1 ps at TT),,,,,,,,d69f212,lockstep_and_clock_leaves.rst
l32,l1_cache,synth to views from an empty build/ (SIGNOFF PASS; the same cells and sign-off figures as l31),0.000,0.000,0.003,0,0,,28189,bde6d7f,lockstep_and_clock_leaves.rst
q28,quadrant,synth to views from an empty build/ (19215 cells after one ECO round as q26; SIGNOFF PASS without --record: setup +11.6 ps and hold +4.0 ps as q26),0.000,0.000,0.003,0,0,,19215,bde6d7f,lockstep_and_clock_leaves.rst
f32,quadrant_final,synth to views from an empty build/ with leaf splits at 45 ps (splits 59/7/1 in rounds 1 to 3; netlist with each split buffer named as its net: sign-off errors in 7 groups and parasitics fails on 67 nets; 56.8% in the flow),-0.006,-0.006,0.005,0,0,,21959,bde6d7f,lockstep_and_clock_leaves.rst
k36,kalisz,synth to gds on l32 and q28 views (18551 cells after two ECO rounds as k35; not signed off again),0.000,0.000,0.009,0,0,,18551,bde6d7f,lockstep_and_clock_leaves.rst
f33,quadrant_final,eco from the route stage with split names mended (stopped in round 2: 45 more splits and 201 hold buffers; round-1 database: clocks alone 47.9 ps at TT; 56.60% utilization; flow hold -5.1 ps at FF),0.000,0.000,-0.005,0,0,,,407bc97,lockstep_and_clock_leaves.rst
f34,quadrant_final,eco of one full round with leaf splits then incremental rounds; views (SIGNOFF PASS with --record: TT clock slew 52.3 ps; misses its utilization target at 56.66% after the ECO),0.000,0.000,0.004,0,0,,21889,a6210aa,lockstep_and_clock_leaves.rst
f35,kalisz_final,swap on k36's routed database under f34's views; eco; clean; gds (whole sign-off with --record not ended when recorded: 20 checks passed; check-flat-final and measure-inputs-final pass),0.000,0.000,0.010,0,0,,18610,a6210aa,lockstep_and_clock_leaves.rst
