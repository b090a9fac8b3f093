run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,std_cells,taps,cell_area_um2,utilization_pct,note
place-01,f4b979b,detailed placement,17.7,0,-2.4 (ideal),,,34615,4139,,56.9,first full-size placement; SS with 5% OCV and ideal clocks
groute-trial-01,f4b979b,global route (trial),-43.9,-316,,0,,34615,4139,,,row-buffer macro select from al_valid misses after routing; counters +7 ps
place-02,f4b979b + crossing bounds at 500 ps,detailed placement,28.7,0,-2.2 (ideal),,,34601,4139,,,crossings held to 500 ps
place-03,888b17f,detailed placement,62.4,0,-2.3 (ideal),,,35138,4154,,,registered row-buffer ownership and counter step; worst paths now the raw-row outputs
bench-01,31c6f33,bench and mutants,,,,,,,,,,twelve runs pass in 17.4 s; mutants 28/30 and 19/20
bench-02,1d02c23,bench and mutants,,,,,,,,,,scan-mode capture check; mutants 29/30 and 19/20
bench-03,53bd3c7,bench and mutants,,,,,,,,,,second slave and IDLE/BUSY in the registers run; mutants 29/30 and 19/20; twelve runs in 21.9 s; survivors 29 and 102 not reachable from the ports
cts-01,c2cc41a,clock tree,45.9,0,14.4 SS / 5.0 FF,,,,,,,insertion 334.6 ps; skew 47.6 ps; offsets within 7.6 ps; hold buffers 2.77%; estimated parasitics
groute-01,e4f92b4,global route,54.1,0,22.2 SS / 4.9 FF,0,,,,,60,no overflow; 393 mm of wire; 0 antenna violations
droute-01,54392ce,detailed route and finish,,,,0,0,,,,60,routed clean; GDS streamed; insertion 310.0 ps; skew 36.1 ps; offsets within 10.7 ps; hold buffers 3.03%; signoff not run
signoff-01,ee2df9a,whole sign-off of droute-01,68.9,0,-3.9 FF func / -21.3 FF shift,0,0,,,6225.9,60.0,SIGNOFF FAIL: crossings unlisted; scan_out[0] net name; hold func FF and shift; rtl hreadyout/hresp; no record row
cts-02,677b28c + synth -nofsm,synthesis to clock tree,58.4,0,,,,,,,,placement +58.4 ps; the tree stage stopped three times in OpenSTA (segmentation fault); not landed
cts-03,7b7f2bb,synthesis to clock tree,53.9,0,19.4 SS / 5.0 FF,,,,,,60,state machine of ohp_ahb_regs kept; pessimism removal off while the schedule's clusters are hung; rtl 6 of 6 on the placed database
eco-01,677b28c,ECO repair and route,69.0,0,+3.0 FF func / +3.0 FF shift (estimated),,,,,,,repair in both modes; route stopped on DRT-1231 and the full reroute was lost with the machine
droute-02,7b7f2bb,global and detailed route and finish,54.4,0,11.7 SS / -4.2 FF,0,0,,,,60,twelve threads; 49 min 53 s; 312665 um and 405812 vias; ECO stage repairs the rest
eco-02,9a8a92b,ECO repair and full route,48.4,0,17.8 SS / 2.8 FF func (flow),0,0,,,,,repair in both modes at SS TT FF; incremental route stopped on DRT-1231; full route 57 min 51 s
signoff-02,d2cdaef,whole sign-off of eco-02,48.4,0,-1.1 FF shift (TNS -3.0) / +2.8 FF func,0,0,33021,,6349.5,,SIGNOFF FAIL: hold shift FF 5 endpoints; frozen except added after (4 of 4); pending rtl row removed
eco-03,52e6b55,ECO repair (8 ps) and full route,56.2,0,+1.8 FF shift / +5.7 FF func (signoff timing),0,0,,,,,hold margin 8 ps; 10 ps stopped on RSZ-0064 at +3.5; route 1 h 19 min beside another route; hold buffers 6.43%
signoff-03,df7af9e,make signoff from a clean clone (flow of 52e6b55),56.2,0,+1.8 FF shift / +5.7 FF func,0,0,33021,,6437.9,61.1,SIGNOFF PASS 29 passed; 3 h 26 min 38 s; own checks pass; hold buffers 6.43%
capture-01,7f0c7b5,capture-mode timing of the signoff-03 layout,513.7,0,+1.8 FF capture,,,,,,,capture meets setup and hold at SS TT FF; hresetn synchroniser entry limited to func; fails without scan_en's case analysis
handoff-01,7d07118,hand-off SDC read-back on the signoff-03 layout,,,,,,,,,,plain OpenSTA equals sign-off within 0.01 ps in func shift capture at SS TT FF once the clock gates' GCLK condition is dropped at run time
hold-01,9cd77d4,hold buffers of signoff-03 by class,,,,,,,,,,scan shift 2696; core_clk/hclk pairs on scan_clk 1560; input ports 947; functional core_clk 476; 414.0 um2 6.43%
eco-04,85a8336,ECO rounds with incremental route (release-1.0 build),54.4,0,+6.5 FF func/shift/capture (session),,0,,,,,7584 of 43086 nets routed (1900 for pin access); no DRT-1231; route 50 min 25 s; round 2 changed nothing
release-1.0,12796a9 / 85a8336,make signoff from a clean clone (release 1.0),54.4,0,+6.5 FF func/shift/capture,,0,33021,,6461.9,61.2,SIGNOFF PASS 29 passed; --release at 5b53c15 30 passed (record 16/16); 4 h 4 min; read-back within 0.01 ps; hold buffers 6.78%
cts-04,d125cb6 (trial; see record),clock trees (trial on the release-1.0 global placement),10.0,0,+5.1 FF (estimate),,,,,,,chains by bank 50 crossings; tree-stage hold buffers 1379 against 2817; scan_clk delay of one BUFx2 halves the capture hold deficit; fanout chains cost setup; rx offset clusters did not settle
eco-05,e5e11ec,replay of eco-04 round 1 shift and capture sessions,,,+3.1 FF shift replay after fix (-20.5 before),,,,,,,594 capture endpoints: 529 from nets changed earlier timed without wire and 65 from the shift reference taken with the gates closed
candidate-01,202d516,make signoff from a clean clone (first release 1.1 candidate),60.9,0,+6.9 FF func/shift/capture,0,0,33021,,6496.5,61.3,SIGNOFF FAIL 26 passed: grid and ir on the scan_clk delay buffer's unconnected supply pins (fixed in 7ee766a; grid and ir pass on a connected copy; IR 1.55% VDD); 3 h 34 min; hold buffers 3027 3.40%; own checks and read-back pass; first start stopped at global route (rx offset did not settle)
cts-05,0de6c95 (trials; see record),clock trees on candidate-01 placement (three trials),71.3 (trial A),0,+5.0 FF (estimate),,,,,,,TTI accept and capture banks clocked after the snapshot bank by chains behind their gates; tree-stage hold buffers 1719 to 1034 (trial A) and 1236 (trial C; first repair only); at global route 1931 to 1096 (trial A); offsets moved after the macros hang (0de6c95)
candidate-02,92af101,make signoff from a clean clone (release 1.1; supply fix 7ee766a),60.1,0,+6.9 FF func/shift/capture,0,0,33021,,6496.5,61.3,SIGNOFF PASS 28 passed; own checks and read-back pass; IR 1.55% VDD; hold buffers 3027 3.40%; 4 h 21 min beside candidate-03; --release PASS 30 groups and record 16 of 16
candidate-03,0de6c95,make signoff from a clean clone with the TTI bank offsets (stopped in ECO round 2),73.3 (round-2 repair session),0,+7.3 FF (round-2 repair session),,,,,,,hold buffers 1238 at the tree stage / 1292 at global route / 2355 (2.66%) after ECO round 1 against 1722/1931/3027; functional class 257; own offset check on 7_1_route fails tti_accept by 15.6 ps (limit 15); round 2 repaired one slew net; stopped 21 min into its route; no sign-off
tim-mode-01,9d1a2f7 (first version; see record),TIM_MODE ECO on candidate-02's 7_eco: patch and placement; stopped in the patch's route,,,,,,,,,,196 cells added 191 swept 0 moved; 878 nets; design review E1 (input ports' own nets reused) and E2 (base rounds at 8 ps would reroute about 3500 nets); no timing or sign-off
tim-mode-02,9d1a2f7 + port-net fix (see record),TIM_MODE ECO: patch and repair at 8 ps before the route; stopped,,,,,,,,,,879 nets; placement estimate of the 419 reused nets read -8.3 ps hold at FF on the snapshot copy and 50 hold buffers went in; reused nets keep their extraction and the margin is 6 ps from run tim-mode-03
tim-mode-03,9d1a2f7 + fixes of tim-mode-02 (see record),TIM_MODE ECO: repair at 6 ps with reused nets extracted; sign-off logic checks on the repaired database; stopped in route,,,+6.0 FF (repair session),,,,,,,2 hold buffers; equiv and rtl fail on hrdata[4] (a near-constant net matched a different one); frozen fails on one AND4x1 sized and moved by repair_design; reuse needs 64 patterns of each value and start cells stay dont_touch from run tim-mode-04
tim-mode-04,9d1a2f7 + fixes of tim-mode-03 (see record),TIM_MODE ECO: every start cell dont_touch through the repair; stopped in the first repair session,,,,,,,,,,RSZ-3009: the hold repair inserts no buffer beside a dont_touch cell
tim-mode-05,as tim-mode-04 with only the drivers of changed nets dont_touch,TIM_MODE ECO: stopped in the first repair session,,,,,,,,,,RSZ-3009 again on the accept bank flop driving the hold path; from tim-mode-06 the flags serve only a slew repair in the placement step and are cleared before the repair sessions
tim-mode-06,2849fdc,TIM_MODE ECO: slew repair of the changed nets in the placement step; logic checks on the repaired database; stopped in route,,,+6.0 FF (repair session),,,,,,,frozen passes (0 moved); equiv and rtl fail on hrdata[4]: a TTI word gate enable shared the signature of a cone net; ambiguous signatures not reused and the registers proved by SAT from run tim-mode-07
tim-mode-07,2506547 (rounds: 012792b),TIM_MODE ECO on candidate-02's 7_eco: proved patch and route; sign-off of the routed patch before its rounds,60.7,0,+6.4 FF func/shift/capture,,0,42400,,6499.9,61.4,SIGNOFF FAIL 27 passed: electrical (5 pins of 2 nets at 190 ps; round 1 sizes them) goals (nets_rerouted 1339 against 1330) record (no ECO row yet); equiv frozen drc lvs pass; 212 added 191 removed 0 moved; eco.sh round 1 stopped on RSZ-0074 and the rounds run as later rounds from 012792b
bench-02,4720b0d,bench on the RTL before each mend,,,,,,,,,,45629d5 fails all 12 runs (descrambler); b7b8024 fails acquire and low_rate; 3cf7f70 fails acquire; 4720b0d passes 17 of 17; dwell bench fails 3 of 5 on the held dwell
candidate-04,2426f7c (sign-off at 6a27333),release 1.2 full run: make eco and make signoff --record,36.1,0,+7.1 FF func/shift/capture,0,0,41823,,6468.8,61.2,SIGNOFF FAIL 28 passed: clocks port_skew/func/SS/core_clk 48.3 ps against 44.4 (5 capture registers of dec_corr_uncorr on a leaf fed by a long-wire buffer); hold buffers 2413 (2.72%)
candidate-04 round 3,e87a066,port-register leaf move as a last ECO round,-100.5,-1284.1,+27.8 SS,,,,,,,stopped: leaf 162 came 9 ps earlier where 20 were expected and round 3's hold repair buffered the dec_corr_uncorr port paths (15 buffers on bit 6); round 4 repair_timing stopped on signal 11; reverted by c135a68
candidate-05,58c06e7 (placement at 5223903; sign-off at 7462259),release 1.2 full run with the port-register offsets of the tree stage: make eco and make signoff --record,66.8,0,+7.3 FF shift/capture,0,0,41839,,6469.6,61.2,SIGNOFF PASS 29 groups; port-register skew core_clk 20.2/20.4/20.7 ps SS/TT/FF (18 registers hung at the mean at the tree stage); hold buffers 2426 (2.73%)
bench-03,e0aeb0e,bench on the RTL before and after the hunt mask,,,,,,,,,,9b5e20c fails acquire with 2 mismatches one frame late; c7599f7 passes 17 of 17; mutants 29/30 and 19/20; coverage 99.4% lines 98.3% branches
candidate-06,7f90eab and a2709ef (placement at c7599f7; sign-off at a2709ef),release 1.3 full run with the hunt mask: offset chains from the tree net driver and trimmed in the ECO rounds,68.9,0,+6.0 FF shift/capture,0,0,42304,,6505.7,61.4,SIGNOFF PASS 29 groups; --release 30 at f9d863b; offsets within 8.6 ps; port-register skew 27.5/23.7/23.4 ps; hold buffers 2762 (3.10%); first two starts failed in the offset chains
bench-04,13f2049,bench on faults of the MFAS match count and the PN-11 adder,,,,,,,,,,72065b0 passes all three patches; 13f2049 fails acquire (3060 AIS words for 2040) and defects (255 case; 256 case with the out-of-range part as zero); mutants 29/30 and 19/20; coverage 99.4% lines 98.3% branches; twelve runs in 20.2 s
candidate-07,72065b0 (layout) and 39c2de6 (sign-off),release 1.3 layout laid again for the bench of 13f2049,68.9,0,+6.0 FF shift/capture,0,0,42304,,6505.7,61.4,SIGNOFF PASS 28 groups (lock N/A in the clone); --release 30 at 39c2de6; every figure equal to candidate-06; runs/signoff.csv unchanged; gatesim 24/24 with the new cases
