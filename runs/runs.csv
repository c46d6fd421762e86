run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
cts_stock,working tree after 0c27950,cts,-2.137,-74.3,,,,3552021,stock tree; core insertion 5.35 ns at ss; east inputs timed against mgmt-clocked core registers
cts_own_tree,working tree after 0c27950,cts,0.000,0.0,,,,3571888,pre-tree hook; core insertion 3.47 ns builder / 4.25 ns clock report (estimates)
route_final,working tree after 0c27950,final,1.35,0.0,,175,0,3573228,flow SDC figures; router 0 violations; antenna 0
signoff_full,working tree after 0c27950,signoff,-4.759,-9.051,-3.919,,,3573228,func setup: lockup latch to SCD across clocks; shift hold: scan_in against 4.45 ns mgmt tree; core insertion 4.013 ns at ss; bench does not build
signoff_decks1,working tree after b334831,signoff,,,,,0,3573228,drc lvs and routing only; all passed; no fix needed
cts_trunk_trial,working tree after 6af1b45,cts,,,,,,,core trunk placed by script; not adopted; core 4.185 ns insertion and 1.396 ns skew at ss with sign-off parasitics against 4.013 and 0.390
signoff_timing2,working tree after 6af1b45,signoff,0.969,0.0,0.076,,,3567235,lockup links bounded and scan_in padded; shift hold +0.134 ns at ff; electrical failed on one 0.505 ns slew
signoff_full2,working tree after 6af1b45,signoff,1.167,0.0,0.008,,,3569333,slack passed; electrical failed on 2 slews (0.563 ns worst); core insertion 4.755 ns at ss; drc lvs routing mutants still running when recorded
eco_slew,working tree after 200be1a,eco,1.167,0.0,0.008,,0,,2 inverters resized and 10 buf_16 repeaters; electrical slack frozen routing antenna passed; worst slew 0.449 ns outside the clock tree; drc lvs and the other checks not run
eco_own_rules,f62a180,eco,1.167,0.0,0.008,,,,own extraction with the kit's maximum-RC rules; 2 resized and 8 repeaters; electrical slack frozen passed
cts_top_metal,working tree after 2295e69,eco,1.222,0.0,0.043,,,,clusters of 100 within 300 um and clock trunks on met4 and met5; core insertion 4.063 ns skew 0.349 at ss with sign-off parasitics against 4.741 ns; slack electrical frozen clocks corners passed; drc lvs not run on this layout
signoff_pass1,layout of 2295e69,signoff,1.166,0.0,0.008,,0,836174,full run on a rebuilt layout with the hole fill; SIGNOFF PASS 30 passed; one met4 hole filled; core insertion 4.741 ns with own extraction
signoff_final,layout of 612503e,signoff,1.222,0.0,0.043,,0,835361,full run with --record; SIGNOFF PASS 30 passed; core insertion 4.063 ns skew 0.349 ns at ss; recorded in runs/signoff.csv
link_drop_timing,layout of 612503e,netlist timing run,,,,,,,ss_100C_1v60 SDF with timing checks; 186 of 186 steps pass; on the layout of 2295e69 one step of 191 failed on the second link-down synchronizer stage
link_drop_timing_corners,layout of 612503e run from c15c916,netlist timing run,,,,,,,ss_100C_1v60 and ff_n40C_1v95 SDF on ports 0 and 3 with express and preemptable frames; 5 of 8 runs pass; 3 at ss_100C_1v60 fail on the second link-down synchronizer stage
handoff_sdc,layout of 612503e,handoff,1.222,,0.043,,,,plain SDC per corner in func and one in shift; read back in OpenROAD to 0.1 ps per path group; equal to the sign-off figures; make handoff 1617 s
handoff_models,layout of 612503e,handoff,,,,,,,Liberty per corner against the block at zero slew and load; setup hold and latency equal to 0.1 ps; output maxima up to 7.6 ps later in the model; core_clk marked as SRAM estimate
cts_gates_high,layout of f9cfa6a,signoff,1.255,0.0,0.126,,,,lane gates on early taps and NAND-NAND clock mux; core insertion 3.409 ns skew 0.473 ns at ss; electrical fails (one trunk slew 0.528 ns; reg_wdata[19] port buffer)
bench_budget_cases,f3d9810,bench,,,,,,,page_waste own_long_frame and express_wait on the round-robin turn rule; 41 52 and 17 frames dropped; BENCH FAIL
bench_budget_cases_pressure,043fca0,bench,,,,,,,buffer-pressure priority; 0 frames dropped in all three runs; peak pages 54 48 41 on port 0
integ_layout,bced889 in a scratch worktree,signoff --only,0.930,0.0,0.104,,,,first layout of the final RTL; electrical failed on a clock gate feed at 0.68 ns and on scan_out[7] without a port buffer; core tree 3.922 ns
signoff_release,6b254fd from a fresh clone,signoff,0.930,0.0,0.104,,0,864298,make signoff with --record; SIGNOFF PASS 29 passed 5 not applicable; core tree 3.922 ns skew 0.435 ns at ss (clock report fails); power 157.23 mW
signoff_release_bars,6b254fd from a fresh clone,signoff --release,0.930,0.0,0.104,,0,864298,release bars on the release layout; SIGNOFF PASS 30 passed 4 not applicable; record 62 of 62 figures unchanged; 69 min
cts_set_leaves_run2,working tree after 5252a5d,signoff --only,1.252,0.0,0.094,,,,set leaves (clkbuf_16 20 within 175 um) and no gate tap on the root; core tree 3.612 ns skew 0.442 at ss; 1397 hold cells
cts_set_leaves_run3,working tree after 5252a5d,signoff --only,1.176,0.0,0.128,,,,run 2 with the non-default rule on every trunk level and gates aimed 0.13 ns early; core tree 3.612 ns skew 0.541 (west copies latest)
cts_set_leaves_run4,34ab87d (same scripts in the working tree),signoff --only,1.076,0.0,0.127,,,,run 3 with clkinv_16 gate feeds; core tree 3.497 ns skew 0.460 at ss; 1403 hold cells; ECO DEF equal to the release 1.1 build
signoff_release11,34ab87d from a fresh clone,signoff,1.076,0.0,0.127,,0,857912,make signoff with --record; SIGNOFF PASS 30 passed 4 not applicable (lock ran); core tree 3.497 ns skew 0.460 ns at ss (clock report passes); power 161.02 mW; 80311 placed cells
signoff_release11_bars,34ab87d from a fresh clone,signoff --release,1.076,0.0,0.127,,0,857912,release bars on the release 1.1 layout; SIGNOFF PASS 31 passed 3 not applicable; record 62 of 62 items unchanged; 76 min
signoff_rebuilt11,9ce0b00 (working tree with the shared sign-off settings),signoff,1.076,0.0,0.127,,0,857912,release 1.1 layout rebuilt from the frozen files (ECO-stage DEF b26a084b as released); signoff/frer.toml SIGNOFF PASS 31 passed 3 not applicable
eco_trial_rtl,working tree after 9ce0b00,functional eco,,,,,,,seven trials of the ECO stage on a trial RTL change; see eco_arbiter.rst section 2
functional_eco_run1,f3a6c49 (stage of the working tree),functional eco,0.27,,,2992,,,66 changed and 52 new registers; one untouched net at 0.55 ns after three passes
signoff_eco_run1,run 1 layout,signoff,0.522,0.0,0.126,,0,871912,27 passed; failed electrical (0.567 ns slew) equiv and rtl (passed[3] missed by 512 uniform patterns)
functional_eco_run3,ea8ec30,functional eco,,,,,,,four pins of untouched nets at 0.50 to 0.51 ns after three passes; stage failed
functional_eco_run4,b69cc4f,functional eco,,,,,,,67 changed and 52 new registers; two nets over the 5 % margin resized by the finishing step; worst slew slack +0.026 ns; 0 of 17115 inputs differ
rebuild_eco12,b69cc4f from a fresh clone,functional eco,,,,,,,release 1.1 ECO DEF b26a084b and ECO DEF 86ad1850 netlist 5a784a9a equal to the working tree's; 43 min
signoff_eco12,ECO layout of b69cc4f (DEF 86ad1850),signoff,,,,,,,signoff/frer_eco.toml: failed routing and lvs (two li1 shorts at the resized rebuffer5374) and 19 checks passed; core tree 3.501 ns skew 0.460 ns at ss (1 ps over); scan shift and reset checks pass; see signoff_eco12.rst
rebuild_all_13,e91eee1 working tree,functional eco,,,,,,,empty build folder; make functional-eco rebuilt release 1.1 and the ECO in 20 min on 8 threads; ECO DEF 86ad1850 netlist 5a784a9a as before
functional_eco_run4_rebuilt,b69cc4f scripts on the release 1.1 database,functional eco,,,,2836,12,,run 4 and its finishing step rebuilt for comparison; 1648 cells added by repair; 5 hold cells; finishing step router report 12 violations (route_check fails on it)
signoff_eco_run5a,working tree before 36e2e61 (leaf rule on post-edit arrivals),signoff,,,,,,,frer_eco.toml full run; every check passed but routing and lvs which failed only on their stale pending rows for the run 4 shorts
functional_eco_run5,36e2e61,functional eco,0.21,,0.14,2318,0,,global placement of the new cells; 1390 cells added by repair; 2 hold cells; router 0 violations and 0 unreached pins; DEF 06d758f4 equal in a fresh clone of 7da6738
signoff_release12,3ce169d from a fresh clone,signoff,0.410,0.0,0.126,,0,869491,make signoff with --record; frer_eco.toml SIGNOFF PASS 31 passed and frer.toml SIGNOFF PASS 30 passed; core tree 3.497 ns skew 0.460 ns at ss; power 161.54 mW; 81952 placed; see signoff_release12.rst
eco_handoff12,7da6738 clone (ECO DEF 06d758f4),handoff,,,,,,,make eco-handoff; 14 of 14 views; models within 11.4 ps at ss_100C_1v60; 1309 s
signoff_release12_bars,3ce169d from a fresh clone,signoff --release,0.410,0.0,0.126,,0,869491,release bars on the release 1.2 ECO layout; SIGNOFF PASS 32 passed 2 not applicable; record 462 of 462 items unchanged; 67 min
ci17,3ce169d from a fresh clone,ci,,,,,,,.ci/run with an empty HOME beside sign-off runs; 9 passed 0 failed; 14 min
power_census,layout of 3ce169d,census,0.410,0.0,0.126,,,869491,make power-census on the release 1.2 ECO layout with its sign-off outputs; power groups add to 161.537 mW; 726 of 1503 hold and delay cells removable together with 0.10 ns left; 5284 gates downsizable alone to the smallest size
power_eco_run1,working tree after ab1667f,power eco,,,,,,,one set of RC rules and a 0.05 ns hold margin; 837 hold cells out; shorter-delay step in bisection stopped after 5 min
power_eco_run3,working tree after ab1667f,power eco,0.182,,0.047,,0,,8954 gates resized; after routing func ss setup and shift ff hold under their floors; stage failed
power_eco_run5,bfe4737,power eco,0.218,,0.089,,0,,rules per corner; margins 0.16 ss and 0.07 ff; 784 hold cells out; 187 shorter delay cells; 8916 gates resized; 18397 nets routed; 0 router violations
power_eco_run6_signoff,bfe4737,signoff --only timing layout logic decks project,0.369,0.0,0.039,,0,843610,slack equiv routing antenna lvs drc and power passed (160.99 mW); electrical failed on 16 SRAM data pins over 0.5 ns and scan_out[7] without a buffer; frozen failed on resized names in except
power_eco_run15,c855fd9,power eco,0.214,,0.090,,0,,slew at every pin of changed nets and the 5 % final margin on every net; port SRAM and near-limit nets held; 740 hold cells out; 182 shorter delay cells; 8214 gates resized; 17645 nets routed; 0 router violations
signoff_release13,c855fd9 from a fresh clone,signoff,0.442,0.0,0.056,,0,846000,make signoff with --record; frer_power.toml SIGNOFF FAIL 29 passed; goals failed on cell area 846000 against at most 845574 um2; power 161.02 mW; 743 hold cells; frer_eco.toml SIGNOFF PASS 30 passed; core tree 3.478 ns skew 0.447 ns at ss
power_link_drop13,c855fd9 from a fresh clone,netlist timing run,,,,,,,make power-link-drop-timing; 20 of 20 runs pass (ports 0 to 3 and ports 0 and 2 at once; both kinds; both corners); 2137 s with the corners side by side
power_handoff13,layout of the c855fd9 clone,handoff,,,,,,,make handoff-compare handoff-figures on the power ECO database; 14 of 14 views; models within 11.1 ps at ss_100C_1v60; 2142 s
ci19,c855fd9 from a fresh clone,ci,,,,,,,.ci/run with an empty HOME beside the release build; 10 passed 0 failed; about 16 min
power_trace23,release 1.2 layout,timing trace,0.213,,,,,,worst func ss setup path with the stage's own extraction +0.213 ns against +0.409 ns with sign-off's SPEF (+0.410 at sign-off)
power_margins23,release 1.2 layout,measure,0.4086,,0.1285,,,,make power-margins; stage over sign-off at most 0.036 ns setup and 0.012/0.008/0.006 ns hold (ss/tt/ff) on the 1000 worst endpoints per view
power_trial23_1,working copy,power ECO stage,,,,,,,failed: final slew check -0.017 ns on a net with no change within four levels; 483 antenna take-backs (204 antenna buffers); 44 diodes
power_trial23_2,working copy,power ECO stage,,,,,,,failed: final slew check -0.030 ns on net3429 whose load was resized; 87 antenna take-backs; 1 diode
power_trial23_3,ca2e97c working copy,power ECO stage,0.186,,0.030,0,0,844103,passed; 837 hold cells out; 8855 resized; 61 slew and 87 antenna take-backs; 1 diode; DEF md5 7033f6f9
release13b,ca2e97c from a fresh clone,signoff,0.188,,0.028,0,0,844103,make signoff: frer_eco PASS 31; frer_power PASS 31; frer PASS 30; --release frer_power PASS 32; clock report MISS core tree 3.505 ns at ss
power_link_drop13b,ca2e97c from a fresh clone,netlist timing run,,,,,,,make power-link-drop-timing; 24 of 24 runs pass (ports 0 to 3; ports 0 and 2; ports 1 and 3 lag -3; both kinds; both corners)
power_handoff13b,layout of the ca2e97c clone,handoff,,,,,,,make -o eco handoff-compare handoff-figures; 14 of 14 views; models within 11.1 ps at ss_100C_1v60
ci20,ca2e97c from a fresh clone,ci,,,,,,,.ci/run with an empty HOME beside the release build; 10 passed 0 failed; 14 min
fix_eco_run1,working copy after f24b559,fix eco,,,,,,,stopped: whole cones spread at density 0.7 moved the FIFO write selects a median 70 um (up to 982 um)
fix_eco_run2,working copy after f24b559,fix eco,-1.76,,,,0,,failed: history SRAM data paths; the recovery decision's whole cone rebuilt away from its SRAMs
fix_eco_run3,working copy after f24b559,fix eco,-2.44,,,,0,,stopped: old mark at the decision adds a gate on a path with +0.03 ns in the stage's extraction
fix_eco_run4,working copy after f24b559,fix eco,-0.68,,,,0,,failed: state SRAM write select; a cell took the SRAM's origin 480 um from its pin
fix_eco_run5,working copy after f24b559,fix eco,-0.34,,,,0,,failed: a reused inverted scan_mode net driven 700 um away
fix_eco_run6,f24b559,fix eco,0.05,,0.28,,0,,passed the stage (DEF 5a6d8c9a); sign-off FAIL on electrical (1.17 ns slew on an inverted scan_mode net) and frozen (5 diode names)
fix_eco_run7,working copy after f24b559,fix eco,-0.08,,,,0,,failed: scan controls free during repair added 1186 cells
fix_eco_run8,working copy after f24b559,fix eco,0.07,,,,0,,failed: a rerouted net 0.3 ps over the final slew margin once the fill was placed
fix_eco_run9,b49dc79,fix eco,0.12,,0.28,,0,,passed; DEF 4a5bdc0b; 1487 gates and 36 registers added; 592 cells added by repair; 4029 nets routed
verify_clone_f24b559,f24b559 from a fresh clone,make fix-eco,,,,,,,releases 1.1/1.2/1.3 rebuilt byte for byte (b26a084b 06d758f4 7033f6f9); stopped before the fix stage
ci_fix,b49dc79 from a fresh clone,ci,,,,,,,.ci/run with an empty HOME beside other runs; 12 passed 0 failed; 22 min
fix_eco_run10,5984246,fix eco,0.02,,,,0,,passed the stage (DEF eb5db3e6); core clock mux select left alone; sign-off FAIL on electrical (inv_1 rebuffer1449 drove 387 um of wire at 0.897 ns)
fix_eco_run11,working copy after 5984246,fix eco,,,,,0,,stopped by the stage: two rerouted nets at 0.487 and 0.476 ns within the final slew margin after four repair passes
fix_eco_run12,a9e3421,fix eco,0.08,,,,0,,passed; DEF 9b2e6d6c; 1489 gates and 36 registers added; 608 cells added by repair; 4051 nets routed; six repair passes
ci_core_tree,4e9f0c7 from a fresh clone,ci,,,,,,,.ci/run with an empty HOME beside other runs; 12 passed 0 failed; 18 min
