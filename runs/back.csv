run,date,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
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
