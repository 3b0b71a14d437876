run,date,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
synth1,2026-12-25,synthesis,-1.81,-430.08,,,,1362439,55008,MAC_COLUMNS 12 with four control units stood in; ideal-clock slack of core_clk; ring_clk missed by the stand-in ring station
synth2,2026-12-25,synthesis,-1.62,-209.25,,,,1282784,48404,MAC_COLUMNS 8 and the whole RTL; ideal-clock slack of core_clk; the layout estimate meets core_clk by 0.10 ns
place1,2026-12-25,placement,0.147,0,,,,878204,53273,first CI run from a clean clone; slack of the placed stage report; area is standard cells with scan
eq1,2026-12-25,equivalence,,,,,,,,direct proof of the placed netlist undecided after 280 s; split into RTL to synthesized and synthesized to placed (14 s)
rtl1,2026-12-25,placement,,,,,,,48971,sign-off rtl check on the placed netlist: 30 of 8063 registers paired wrongly through the fitter's ascending delay-line arrays; passes with [LINE_LENGTH-1:0] in a scratch copy
gatesim1,2026-12-25,placement,,,,,,,,sign-off gatesim on the placed scratch build: 17 of 24 items; corereset hangs on the placed netlist alone in the two-state simulation and passes in the four-state one
synth3,2026-12-25,synthesis,-1.55,,,,,1295406,49158,CI build after the control and bench fixes; ideal-clock slack of core_clk (depth CORDIC); the layout estimate meets core_clk by 0.08 ns
place3,2026-12-25,placement,0.223,0,,,,,54204,CI run with mutants in 382 s; core_clk +0.454 ns outside the Gray bits; Gray buses 0.791 ns slowest bit and 0.073 ns spread
rtl2,2026-12-25,placement,,,,,,,49158,sign-off rtl check: the delay line declared [LINE_LENGTH-1] still pairs 32 registers wrongly; [LINE_LENGTH-2:0] passes in a scratch copy
back-cts1,2026-12-25,cts,0.063,0,0.100,,,990855,58668,trees net by net: core_clk skew 1.16 ns and port window 0.85 ns; gated trees unbalanced
back-cts2,2026-12-25,cts,0.141,0,0.100,,,936807,56229,tree from the ports: balanced (skew 0.25 ns) but buffers added inside the trunk; insertion 2.77 ns
back-cts3,2026-12-25,cts,0.083,0,-0.427,,,933697,55844,trunk held: slices 0.45 ns apart (skew 0.72 ns); lanes late in shift; hold repaired in func only
back-cts4,2026-12-25,cts,0.132,0,0.100,,,944056,56631,slices balanced at the taps; test clocks from the net into the middle node; both modes repaired
back-route1,2026-12-25,route,0.161,0,0.100,381,0,945613,56848,suggested layer adjustments overflow at the lane fence's west edge; 301 tracks already on the placed design
back-route2,2026-12-25,route,0.150,0,-0.034,0,0,953658,57970,hold missed on extracted wires (ring station); repaired after routing; hold figure is before that repair
back-final1,2026-12-25,finish,0.842,0,0.103,0,0,953658,57970,sign-off: 31 trunk nets partly annotated (named like their buffers); 13 ports without buffer
back-final2,2026-12-25,finish,0.315,0,0.103,0,0,954975,58144,sign-off layout and timing checks pass (10 of 10) and DRC with extra rules and LVS pass; figures are sign-off's
back-final3,2026-12-25,finish,0.145,0,0.102,0,0,965798,58471,newest netlist and placement through every stage; router's figures
back-final4,2026-12-25,finish,-0.016,-0.016,0.108,0,0,958050,57744,integrated flow with the tree's slew aim at 0.20 ns: one lane FIFO path misses setup at sign-off's slow corner; figures are sign-off's
back-final5,2026-12-25,finish,0.801,0,0.112,0,0,967249,58320,slews held under 1 ns before setup repair: layout and timing checks, DRC without extra rules and LVS pass at sign-off; figures are sign-off's
signoff1,2026-12-25,signoff,0.794,0,0.107,0,0,961948,57956,first make signoff from a clean checkout: 23 checks pass; record pins shorted by their port buffers fail structure equiv rtl gatesim power ir
signoff2,2026-12-25,signoff,0.794,0,0.107,0,0,961948,57954,second make signoff: every sign-off check passes but two stale pending rows; own clock-tree check misses core_clk insertion 2.926 ns and lane_clk0 skew 0.572 ns
back-cts5,2026-12-25,finish,0.202,0,0.116,0,0,,,trunk buffer every 800 um and no buf_2 in the trees: core_clk 2.575 ns and 0.453 ns skew with OCV; lane skew 0.272 ns at most; router's figures
signoff3,2026-12-25,signoff,0.899,0,0.115,0,0,,58163,SIGNOFF PASS from a clean checkout; every own check passes; core_clk 2.575 ns insertion and 0.453 ns skew with OCV
correlation1,2026-12-25,finish,0.899,0,0.115,0,0,,58163,third sign-off's database timed by the flow against sign-off: former model off by up to 0.371 ns (core setup) and 2.318 ns (shift setup); sign-off's extraction and Liberty bring every register endpoint within 0.002 ns
eco1,2026-12-25,eco,0.453,0,0.064,0,0,963920,56967,routing without its repair leaves hold at -0.047 ns; the ECO stage adds 88 hold buffers in one round; sign-off's slack and electrical checks pass; on a clean routed layout it changes nothing
gatesim2,2026-12-25,placement,,,,,,,,corereset hang of gatesim1 located: a bench of 6a45b91 read case files of 8316fba written during the run and held core_rst_n low for 65539 ring cycles; with matching files both netlists pass at 6a45b91 and 5bf7319 and 621106d; the bench watchdog is off from all ones
signoff4,2026-12-25,signoff,0.453,0,0.064,0,0,963920,56967,dry run of make signoff from a clean checkout of 478b596: every check passes but lvs where Magic stopped on signal 11 reading the GDS; lvs alone passes when run again on that build
release1,2026-12-25,signoff,0.453,0,0.064,0,0,963920,56967,release 1.0 from a clean checkout of 839df44: make ci passes; make signoff SIGNOFF PASS and every own check passes; signoff --release SIGNOFF PASS with nothing open; make handoff passes
drc-extra1,2026-12-25,drc,,,,,0,,58163,the kit's extra rules (862 rules) on the third sign-off's GDS: no marker in 86 minutes
drc-extra2,2026-12-25,drc,,,,,0,963920,56967,the kit's extra rules (862 rules) on the release geometry: no marker in 82 minutes
eco1-probe,2026-12-25,signoff,0.453,0,0.064,0,0,963938,56969,first full sign-off of functional ECO 1 on the development build with the RTL patch alone: every check passes but record (no row yet); the copy was rewritten once during the run with equal contents
eco2,2026-12-25,eco,0.453,0,0.064,0,0,963938,56969,functional ECO 1 on release 1.0's final database: two sg13g2_nor2b_1 gates in the drop counters' cone; no cell moved or resized; 6 nets routed again (one a neighbour); equiv and rtl pass against the patched copy; frozen and goals pass
release1_1,2026-12-25,signoff,0.453,0,0.064,0,0,963938,56969,release 1.1 from a clean checkout of b5784d3: make ci passes (591 s); make signoff SIGNOFF PASS for release 1.0 (29) and ECO 1 (30) and every own check passes on both
drc-extra3,2026-12-25,drc,,,,,,963938,56969,the kit's extra rules on the ECO's GDS with 2 jobs as one deck: timed out after 180 minutes with no verdict
drc-extra4,2026-12-25,drc,,,,,0,963938,56969,the kit's extra rules on the ECO's GDS with 8 jobs: no marker in 82 minutes
release1-rebuild,2026-12-25,signoff,0.453,0,0.064,0,0,963938,56969,make release1_1: commit b5784d3 cloned and signed off again; both final DEFs equal the release 1.1 run's; SIGNOFF PASS for wfp (28) and wfp_eco1 (29) and every own check passes
grade125-trial,2026-12-25,finish,0.068,0,0.049,0,0,963163,57407,release 1.1 RTL at 8.0 ns on a die 12 um wider: placed timing met with ideal clocks; routed worst core path the fitter's shared tap into the product; core_clk 2.386 ns and 0.486 ns skew
channel-tap,2026-12-25,finish,0.383,0,0.083,0,0,969521,57595,each fitter channel with its own tap register; worst core path now the lane 3 FIFO head; memory read +0.502 ns; core_clk 2.473 ns and 0.521 ns skew
tree-bound,2026-12-25,finish,0.033,0,0.086,0,0,,,tree builder bound 0.10 ns: skew 0.426 ns but insertion 2.558 ns and memory read +0.338 ns; not kept
tree-taps16,2026-12-25,finish,0.376,0,0.064,0,0,,,16 trunk taps: skew 0.538 ns, insertion 2.542 ns; not kept
tree-macro,2026-12-25,finish,0.228,0,0.089,0,0,,,macro clock pins delayed to the earliest register: skew 0.444 ns, insertion 2.475 ns, memory read +0.528 ns; kept
closure-dry,2026-12-25,signoff,0.032,0,0.067,0,0,981266,59572,first make signoff at 8.0 ns from a clean clone of 5ceb927 with the outline fixed: SIGNOFF PASS for wfp125 and wfp (28 each); own clock tree check fails on lane_clk0 skew 0.547 ns; worst core path the solver's operand select
solver-select,2026-12-25,finish,0.280,0,0.071,0,0,972671,57842,solver operand select registered beside the multiplier: worst core path now the surface finder; memory read +0.516 ns
lane-branches,2026-12-25,finish,0.035,0,0.069,0,0,980694,59262,lane clock gate branches balanced after the tree: lane skews 0.125 to 0.219 ns; worst core path the fitter's tap copy into the product
tap-onehot,2026-12-25,finish,0.094,0,0.067,0,0,973006,57848,fitter tap copies one-hot: the product path leaves the paths under 0.25 ns; worst core path the lane 3 FIFO head
repair-margins,2026-12-25,finish,0.376,0,0.069,0,0,979809,58269,setup repaired to +0.25 ns at placement and +0.20 ns after the tree: memory read +0.559 ns, record outputs +1.224 ns, core_clk 2.485 ns and 0.403 ns skew
release2,2026-12-25,signoff,0.377,0,0.069,0,0,979809,58269,release 2.0 from a clean clone of ca65c8f: make ci passes (391 s); make signoff SIGNOFF PASS for wfp125 (29) and wfp (29) with every own check passing at both periods; --release SIGNOFF PASS (30 each); make handoff passes; func setup +1.072 ns at 8.695 ns
drc-extra5,2026-12-25,drc,,,,,0,979809,58269,the kit's extra rules (862) on release 2.0's GDS with 8 jobs beside the sign-off runs: no marker in 70 minutes
release2-rebuild,2026-12-25,signoff,0.377,0,0.069,0,0,979809,58269,make release2_0 from commit ca65c8f in a clone: SIGNOFF PASS wfp125 (28) and wfp (28) with every own check passing; figures equal release 2.0's
tests21-r20,2026-12-25,bench,,,,,,,,release 2.1 cases on release 2.0's RTL at 8.0 and 8.695 ns: limits corereset lanefault skew fail for their new scenarios and rate ringreset for STATUS bit 21 (15 of 21 items); with the 2.1 RTL 21 of 21
spares-4t,2026-12-25,finish,0.061,0,0.049,0,0,997944,60104,first layout with 58 spare groups on release 2.0's RTL with 4 threads (0.153 ns without spares at 4 threads); floorplan eq structure crossings timing clock_tree scan_shift pass
close21-a,2026-12-25,finish,0.160,0,0.033,0,0,,58750,release 2.1 RTL and spares with 8 threads; hold into the memories +0.080 ns
close21-b,2026-12-25,signoff,0.119,0,0.072,0,0,996031,59379,SRAM hold guard 0.10 ns: memory hold +0.187 ns; make signoff SIGNOFF PASS wfp125 (29) and wfp (29) with every own check passing
close21-c,2026-12-25,timing,0.221,0,0.072,0,0,996044,59379,routed setup repair aim +0.20 ns: solver multiplier +0.118 -> +0.174 ns in the flow; sign-off timing only
release21,2026-12-25,signoff,0.221,0,0.072,0,0,996044,59379,release 2.1 from a clean clone of 307a8f5: make ci passes (424 s); make signoff SIGNOFF PASS for wfp125 (29) and wfp (29) with every own check passing; make handoff passes with the spare list; func setup +0.916 ns at 8.695 ns
drc-extra6,2026-12-25,drc,,,,,0,996031,59379,the kit's extra rules (862) on closure layout b's GDS with 6 jobs beside the closure and release runs: no marker in 70 minutes
drc-extra7,2026-12-25,drc,,,,,0,996044,59379,the kit's extra rules (862) on release 2.1's GDS with 6 jobs beside the release runs: no marker in 69 minutes
rebuild21,2026-12-26,signoff,0.221,0,0.072,0,0,996044,59379,make release2_1: commit 307a8f5 signed off again under both grades; final DEF sha256 6fcf73f3... as recorded
gate1,2026-12-26,cts,,,,,,,,sequencer depth unit and register bank gated; tree stage estimate 55.8 mW against 63.7 for release 2.1; core_clk 2.394 ns 0.405 ns
gate1b,2026-12-26,cts,,,,,,,,the tree builder's own gate copies: none of 170 gates copied
gateA,2026-12-26,cts,,,,,,,,every unit gated; gates copied per 250 um run (30 copies): estimate 48.26 mW core_clk 2.401 ns 0.427 ns
gateB,2026-12-26,cts,,,,,,,,every unit gated; no copies: estimate 48.08 mW core_clk 2.397 ns 0.434 ns
gate-a,2026-12-26,signoff-partial,0.183,0,0.078,0,0,,54257,gates copied per trunk slice: 34.242 mW at 125 MHz; core_clk 2.519 ns 0.540 ns
gate-b,2026-12-26,signoff-partial,0.185,0,0.078,0,0,,54544,core branches balanced (5 buffers) and flags word free: 34.726 mW; core_clk 2.386 ns 0.380 ns; equiv against release 2.1 130 registers undecided
gate-c,2026-12-26,signoff-partial,0.202,0,0.039,0,0,,54536,netlist built like release 2.1's operators: 34.652 mW; core_clk 2.576 ns 0.398 ns; equiv against release 2.1 with patience 8 92 registers undecided; sign-off rtl failed to read the RTL (arrays on several clocks)
release22,2026-12-26,signoff,0.298,0,0.090,0,0,972442,56244,release 2.2 from a clean clone of 90d6a19: make signoff SIGNOFF PASS wfp125 (29) and wfp (29) with every own check passing; 34.851 mW at 125 MHz and 32.110 mW at 115 MHz
part125,2026-12-26,eco,0.298,0,0.090,0,0,972442,56244,metal change of RANGE_SCALE's reset on release 2.2's final database in the development tree (c8b19f8): 10 inverters moved and 30 nets rerouted on Metal1 to Metal4 with no cell changed; SIGNOFF PASS wfp125_part (30) with 34.850 mW
release23,2026-12-26,signoff,0.298,0,0.090,0,0,972442,56244,release 2.3 from a clean clone of 0768235: make signoff SIGNOFF PASS wfp125 (29) and wfp (29) and wfp125_part (30) with every own check passing; release 2.2's DEF byte-identical; --release SIGNOFF PASS for all three
capture22,2026-12-26,signoff,0.298,-3.415,-0.078,0,0,972442,56244,release 2.2's final layout timed in the new capture mode (--only timing): 50 ring-to-register-bank hold misses at the fast corner; test clock spread 1.011 ns slow
capture24a,2026-12-26,layout,0.245,0,0.044,0,0,969719,55808,ring test tap behind four balance buffers and hold repair with the capture mode loaded; every timing item of sign-off passes at 8.0 ns; test clock spread 0.608 ns slow; taken
capture24b,2026-12-26,layout,0.256,0,0.025,0,0,977575,56444,six balance buffers on the ring test tap; timing passes but the worst hold falls to scan_in[15] into lane 3 and the test clock spread rises to 0.717 ns; not taken
release24,2026-12-26,signoff,0.245,0,0.044,0,0,969719,55808,release 2.4 from a clean clone of f142243: make signoff SIGNOFF PASS wfp125 (29) and wfp (29) and wfp125_part (30) with the capture mode and every own check passing; --release SIGNOFF PASS for all three; make release2_3 rebuilt both release 2.3 DEFs byte for byte
abstract_access,2026-12-26,handoff,,,,,0,,,pin access and chip feed of release 2.4's abstract at 88c0886: 201 of 201 nets routed with no marker and no opening needed; 304 VDD and 266 VSS crossings joined; same on the 125 MHz part; four bad inputs fail
views25,2026-12-26,handoff,,,,,0,,,timing views of release 2.4 against flat timing at 37ab775: as they were (instance not derated) 1746 of 3582 comparisons fail (outputs up to 0.33 ns optimistic); with the instance derated 0.95/1.05 and shift and capture views added 10224 comparisons pass on both parts; four bad inputs fail
release25,2026-12-26,signoff,0.245,0,0.044,0,0,969719,55808,release 2.5 from a clean clone of 4faca48: make signoff SIGNOFF PASS wfp125 (29) wfp (29) wfp125_part (30) with every own check; --release SIGNOFF PASS for all three; make handoff and make part_handoff with the view check (10224 comparisons each) and the pin access and feed checks passed; both final DEFs release 2.4s
deskew26,2026-12-27,rtl,,,,,,,,lane deskew mend at eddf12a: words beyond a shot on lanes 2 and 3 discarded and no header skip at a shot drop; the new rate and lanefault tests fail on release 2.5's RTL (7 and 19 errors) and pass on the mend at 8.0 and 8.695 ns; make bench both grades with 18 of 20 control mutants and make part_bench pass
layout26a,2026-12-27,signoff,0.119,0,0.062,0,0,968670,55847,layout of the mended RTL from a clean clone of 4663ec4: SIGNOFF PASS wfp125 (29) and wfp (29) with every own check; the 125 MHz part's metal change stopped on bit 1 (bits 1 6 12 13 14 without an inverter of their own); not released
part26a,2026-12-27,layout,,,,,0,,,metal change on a copy of layout26a with bits 1 6 12 13 14 on spare inverters: FAIL def_changes on Metal5 and Via4 (u_reg_bank.range_scale[6] taken onto Metal5 to a reader); with the ECO stage routing that net below Metal5 the change passes with 0 cells changed and 40 nets rerouted
release26,2026-12-27,signoff,0.119,0,0.062,0,0,968670,55847,release 2.6 from a clean clone of 1cbc8dc: make signoff SIGNOFF PASS wfp125 (29) wfp (29) wfp125_part (30) with every own check; --release SIGNOFF PASS for all three; make handoff and make part_handoff FAIL on the view check (22 comparisons at 0.6 pF on three ring outputs) with every other check passing; the extra DRC rules timed out at 180 minutes on the release GDS
eco27,2026-12-27,eco,0.119,0,0.062,0,0,,55856,ECO stage of b52b625 on a copy of release 2.6's routed database: 21 output port drivers below sg13g2_buf_4 resized (3 sg13g2_buf_2 ring outputs and 18 sg13g2_buf_1) with no router marker; sign-off --only timing of wfp125 unchanged; view check of the 115 MHz part PASS (10224 comparisons 0 failing worst 7.4 ps)
release27,2026-12-27,signoff,0.119,0,0.062,0,0,968817,55847,release 2.7 from a clean clone of b52b625: make signoff SIGNOFF PASS wfp125 (29) wfp (29) wfp125_part (30) with every own check; --release SIGNOFF PASS for all three; make handoff and make part_handoff PASS with file lists (view check 0 failing on both parts); extra DRC 862 rules no marker on both parts' GDS; make since21 69 undecided as on release 2.6
