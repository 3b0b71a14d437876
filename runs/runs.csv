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
