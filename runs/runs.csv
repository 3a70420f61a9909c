run,date,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,note
synth-d16,2026-12-20,702d145,synthesis,-40.0,-201.0,,,,11966,35154,TRACKER_DEPTH 16; ideal clocks before layout
synth-d32,2026-12-20,702d145,synthesis,-58.6,-169.0,,,,14690,54923,TRACKER_DEPTH 32 chosen; ideal clocks before layout
synth-d48,2026-12-20,702d145,synthesis,-42.0,-312.0,,,,18391,81032,TRACKER_DEPTH 48; ideal clocks before layout
place-1,2026-12-20,3a068a0,detailed placement,-54.3,-73.0,,,,,,cpl_ready into the completion buffer fill count
place-2,2026-12-20,9110884,detailed placement,32.5,0.0,,,,14783,55193,core 221.94 x 138.24 um at 52.00%
route-1,2026-12-20,9110884,routed and filled,91.8,0.0,6.3,0,0,,,flow's extracted timing; hold at FF
signoff-1,2026-12-20,7ad6cab,full sign-off,100.9,0.0,6.0,0,0,10443,68077,FAIL: crossings equiv rtl record; mutants row stale
route-2,2026-12-20,69050e4,routed and filled,107.5,0.0,5.7,0,0,,,macros kept on their group gate
signoff-2,2026-12-20,69050e4,full sign-off,118.3,0.0,5.5,0,0,10383,67568,FAIL: gatesim only (final netlist from random starts)
route-3,2026-12-20,23b96e7,routed and filled,95.0,0.0,6.2,0,0,,54937,valids masked by reset; gatesim 24 of 24
route-4,2026-12-20,d2163cb,routed and filled,95.0,0.0,6.2,0,0,,54926,make gds into the main build folder; equals route-3
signoff-3,2026-12-20,d2163cb,full sign-off,105.6,0.0,4.9,0,0,10314,67013,SIGNOFF PASS; 28 checks passed
ir-shifted-1,2026-12-20,d2163cb,power and ir only,,,,,,,,flush storm with both bump arrays shifted: VDD 1.83% VSS 1.97%
ir-shift-1,2026-12-20,fa3f64a,shift IR,,,,,,,,shift workload 25.7 mW at TT: worst 0.654% (shifted VDD); 0.817% at 1.25x
signoff-4,2026-12-20,42f32f5,make signoff from a clean clone,105.6,0.0,4.9,0,0,10314,67013,SIGNOFF PASS and all own scripts; equals signoff-3
route-5,2026-12-20,5ef5931,routed and filled,89.6,0.0,6.2,0,0,,55578,frozen RTL (ERRINJ cancel); flow's extracted timing
signoff-5,2026-12-20,4dcddbe,make signoff --record,107.9,0.0,5.9,0,0,10333,67061,SIGNOFF PASS and all own scripts; frozen RTL
ir-shift-2,2026-12-20,4dcddbe,shift IR,,,,,,,,within signoff-5: 25.6 mW; worst 0.660% (shifted VDD); 0.825% at 1.25x
ir-shifted-2,2026-12-20,4dcddbe,power and ir only,,,,,,,,flush storm with both bump arrays shifted: VDD 2.18% VSS 1.86%
early-placed-1,2026-12-21,4030d57,early check of the placement,,,,,,,,signoff --early on 4_dpl.def: constrained 26 of 26 (func shift capture) and sdc 30 of 30 pass
loops-1,2026-12-21,7959070,report of the one-cycle paths,194.0,,,,,,,route-5 at SS: chain walk 194.0 ps and tracker check 303.2 ps; FF 452.3 and 624.7 ps
handoff-1,2026-12-21,2bc45ef,hand-off views and checks,,,,,,,,views of route-5 as judged by signoff-5; model check FAIL at conn_ready setup (-10.8 ps SS); abstract and constraints pass
equivalence-stitched-0,2026-12-21,b865c02,equivalence of the stitched placement netlist,,,,,,,,former job: no answer after 19 min; 11087 registers unpaired
equivalence-stitched-1,2026-12-21,f681cbb,equivalence of the stitched placement netlist,,,,,,,,first core clock tick taken as power-up: equivalent in 13 s
equivalence-stitched-negative-1,2026-12-21,b876140,equivalence bad input,,,,,,,,one gate changed before u_ctx.conn_data[0]: found different in 129 s
check-stitched-1,2026-12-21,d2bfc4f,make check,,,,,,,,15 passed 0 failed in 764 s; stitched proof 15 s and its bad input 101 s
bench-review-1,2026-12-21,b2c0e0f,sign-off function check,,,,,,,,bench 16 of 16 (walk-order case failing on its own); coverage 98.741/99.687%; mutants 28/30 19/20
bench-workload,2026-12-21,eb61aff,sign-off function check,,,,,,,,intake 1.000 (was 1.091); storm512 0.456 descriptors per cycle; secded crossing failing on RTL 5ef5931 (5 of 14 offsets)
ir-storm512-1,2026-12-21,06adae3,power and ir only,,,,,,,,flush storm over 512 destinations 102.4 mW: VDD 1.95% VSS 1.86%
ir-storm512-2,2026-12-21,06adae3,power and ir only,,,,,,,,storm over 512 with both bump arrays shifted: VDD 2.18% VSS 1.91%
ir-storm64-1,2026-12-21,06adae3,power and ir only,,,,,,,,flush storm over 64 destinations 100.7 mW: VDD 1.96% VSS 1.89%
ir-storm64-2,2026-12-21,06adae3,power and ir only,,,,,,,,storm over 64 with both bump arrays shifted: VDD 2.19% VSS 1.94%
ir-shift-3,2026-12-21,d7a8bc9,shift IR,,,,,,,,28.85 mW with idle SRAMs at 0.3 mW each: worst 0.849% (shifted VDD); 1.062% at 1.25x
ir-align-1,2026-12-21,06adae3,own solves of 64 bump alignments,,,,,,,,storm over 512: VDD over 2.4% at 11 of 64 places; worst 19.35 mV at (18.75 18.75)
ir-align-2,2026-12-21,06adae3,power and ir only,,,,,,,,FAIL: bump arrays moved 18.75 um east and north: VDD 2.79%
ir-align-3,2026-12-21,06adae3,power and ir only,,,,,,,,FAIL: bump arrays moved 12.5 um east and north: VDD 2.40%
ir-align-4,2026-12-21,06adae3,power and ir only,,,,,,,,bump arrays moved 6.25 um west and south: VDD 1.85% VSS 2.36%
bench-latency-1,2026-12-21,a2ccfa8,bench and function checks,,,,,,,,latencies 8/8/18/15/18 cycles and core ready 306 to 315 cycles; bench 15 of 16 with sweeper failing on the old allowance as at 7645f58
signoff-6,2026-12-21,adee33e,make signoff --record (stopped),,,,0,0,,,FAIL ir: VSS 3.74% at a clock delay buffer in the top row; stopped during the clock audits; all other finished checks passed
ir-edge-1,2026-12-21,9f0f025,power and ir only,,,,,,,,edge rows kept free of logic: storm over 512 at 102.9 mW: VDD 1.63% VSS 2.02%
ir-edge-2,2026-12-21,9f0f025,power and ir only,,,,,,,,same with both bump arrays shifted by half a pitch: VDD 1.85% VSS 1.83%
ir-align-5,2026-12-21,9f0f025,power and ir only,,,,,,,,bump arrays moved 18.75 um east and north on the final layout: VDD 2.34% VSS 1.96%
signoff-7,2026-12-21,9f0f025,make signoff --record,114.0,0.0,6.6,0,0,10475,68332,SIGNOFF PASS and all own scripts; RTL with the walk end at the port and the ERRINJ crossing fix; edge rows free of logic
ir-align-6,2026-12-21,9f0f025,power and ir only,,,,,,,,bump arrays moved 12.5 um east and north on the final layout: VDD 1.96% VSS 2.13%
check-c3eebf0,2026-12-21,c3eebf0,make check,,,,,,,,17 passed 0 failed in 16 min 4 s beside the release run (12 min 33 s alone at d6aeee9)
release-1,2026-12-21,c3eebf0,make signoff --release from a clean clone,114.0,0.0,6.6,0,0,10475,68332,SIGNOFF PASS with the release bars and all own scripts; 169 figures equal to signoff-7
handoff-2,2026-12-21,c3eebf0,hand-off views and checks of release-1,,,,,,,,model within 1.38 ps at SS and FF on 1543 ports; abstract 1581 pins; SDC read-backs within 1.4 ps; all negatives rejected
check-539ed2b,2026-12-21,539ed2b,.ci/run on a fresh clone with an empty HOME,,,,,,,,17 passed 0 failed in 12 min 8 s
start-1,2026-12-21,f08250e,make release-1.0-start from a fresh clone (c3eebf0 rebuilt to GDS),,,,,,,,routed DEF and database equal to release-1's
pins-1,2026-12-21,96d1f1b,make gds with pins from the frozen table,,,,,,,,1581 pins placed from flow/pins.tsv; routed DEF equal to release-1's; abstract pins equal to the table
ir-sweep-1,2026-12-21,9f0f025,own solves of every bump alignment,,,,,,,,storm and shift at a 25 um y step: VDD storm cells 2.465% at (20.581 21.12); shift at most 0.99%
ir-sweep-2,2026-12-21,9f0f025,own solves of every bump alignment,,,,,,,,FAIL: storm at a 5 um y step: cells VDD 2.558% at (20.581 24.12) and VSS 2.661% at (43.061 3.88) with the layout tool's solver
ir-sweep-check-1,2026-12-21,9f0f025,own solves in OpenROAD,,,,,,,,VDD storm 2.474% at (20.581 24.12); VSS 2.384% at (43.061 3.88)
ir-solver-1,2026-12-21,7917c7d,own IR solves of the release-1 storm,,,,,,,,both solvers on identical inputs: deadline SRAM 26.58 mV in the layout tool against 10.78 mV in sign-off's solver; cells within 1.46 mV
ir-solver-2,2026-12-21,7917c7d,layout tool's grid deck in ngspice,,,,,,,,deck gives the tool's cells within 0.001 mV and each SRAM as its worst node; with sign-off's SRAM node it reads within 0.33 mV of sign-off's solver
ir-solver-3,2026-12-21,7917c7d,layout tool's deck of the shift workload,,,,,,,,SRAMs counted once: the deck draws 29.205 mW
ir-solver-4,2026-12-21,7917c7d,shift IR,,,,,,,,before: layout tool's solver; worst 5.92 mV 0.845% (shifted VDD) at the deadline SRAM
ir-solver-5,2026-12-21,7e35b77,own IR solve of the release-1 storm,,,,,,,,flow/ir_solve.tcl within 0.43 mV of sign-off at every pin
ir-solver-6,2026-12-21,7e35b77,shift IR,,,,,,,,after: OpenROAD's solver; worst 3.88 mV 0.554% (planned VSS); 0.693% at 1.25x; negative catches four damaged inputs
ir-solver-7,2026-12-21,7e35b77,own IR solve with a bad power table,,,,,,,,ir_solve.tcl stops on an instance the layout lacks
tables-1,2026-12-21,c25402e,integration tables from release-1's sign-off folder,,,,,,,,36 figures agree with the run's report to 0.001 ps; FF sessions given as SS refused
changes-1,2026-12-21,c25402e,hand-off views of release 1.0 compared with themselves,,,,,,,,abstract identical; 6202 timing tables per corner unchanged; moved pin and longer arcs found by the negative
tables-2,2026-12-21,66904a0,integration tables from signoff-8 (release 1.1 grid),,,,,,,,36 figures agree with the run's report to 0.001 ps; mean clk arrival 232.5 ps SS; storm drop VDD 1.16% VSS 1.63%
changes-2,2026-12-21,62807a8,hand-off views of release 1.1 against release 1.0,,,,,,,,abstract identical; largest model change 116.9 ps SS (tx_data[17] clock-to-output) and 52.7 ps FF
ir-sweep-3,2026-12-21,59d8314,IR sweep,,,,,,,,release 1.1 storm over every bump alignment: worst confirmed VDD 2.399% VSS 2.212% (0.2 um samples)
ir-sweep-check-2,2026-12-21,59d8314,IR solves,,,,,,,,release 1.1 storm VDD at dx 5.861 every 0.04 um: 2.403% at dy 23.68 after a 0.128 mV step
ir-sweep-4,2026-12-21,2c329bc,IR sweep,,,,,,,,release 1.1 both workloads: FAIL storm VDD 2.403% at (5.861 23.68); VSS 2.255%; shift 0.585%
ir-sweep-negative-2,2026-12-21,2c329bc,IR sweep,,,,,,,,release 1.0 storm VDD: failed as it must; worst confirmed 2.514% at (20.581 23.68)
mutants-seed-1,2026-12-21,c0d09d5,sign-off mutants seed 1,,,,,,,,FAIL all 25/30 83.3%; control 20/20; survivors 3 19 21 22 30
mutants-seed-2,2026-12-21,c0d09d5,sign-off mutants seed 2,,,,,,,,FAIL all 21/30 70.0%; control 100%; survivors 2 4 9 12 14 19 20 23 27
mutants-seed-1-a,2026-12-21,3125189,sign-off mutants seed 1,,,,,,,,FAIL all 25/30 83.3%; survivor 19 passes the first tracker case
mutants-seed-1-b,2026-12-21,f71bbd4,sign-off mutants seed 1,,,,,,,,PASS all 27/30 90.0%; control 20/20; survivors 21 22 30
mutants-seed-2-b,2026-12-21,dc368b9,sign-off mutants seed 2,,,,,,,,PASS all 27/30 90.0%; control 100%; survivors 2 12 19
mutant-cases-1,2026-12-21,dc368b9,make mutant-cases,,,,,,,,8 of 8 copies with a mutant fail their bench run
bench-mutants-1,2026-12-21,db02499,sign-off bench and coverage,,,,,,,,bench 16 of 16; coverage 98.763/99.695%; 231381 cycles in 5.2 s
audit-1,2026-12-21,7917c7d,sign-off timing checks,,,,,,,,uncommitted trial of the test clocks with set_sense; output hold failed by 5.8 ps in shift and capture; audits 20.5/26.7/27.6 min at SS
ir-grid-1,2026-12-21,7917c7d,own IR solves of the release-1 storm,,,,,,,,release 1.0's grid at 11 places: worst VDD 16.33 mV VSS 15.12 mV
ir-grid-2,2026-12-21,7917c7d,own IR solves of the release-1 storm,,,,,,,,edge straps added in the solver: worst VDD 15.57 mV VSS 13.27 mV
ir-grid-3,2026-12-21,7917c7d,own IR solves of the release-1 storm,,,,,,,,edge straps and M5 over the macros: worst VDD 11.88 mV VSS 11.60 mV
route-6,2026-12-21,29e2d68,routed and filled,83.0,0.0,6.0,0,0,,,release 1.1's first grid (edge straps; M5 over macros); flow's extracted timing
ir-route6-1,2026-12-21,29e2d68,sign-off power and ir on route-6,,,,,,,,VDD 1.1624% VSS 1.6324% at the planned bumps
frozen-1,2026-12-21,29e2d68,sign-off frozen check on route-6,,,,,,,,0 changes to pins; pin order; outline and M9 against release 1.0 rebuilt
signoff-8,2026-12-21,29e2d68,make signoff --record,96.5,0.0,6.0,0,0,10424,67992,SIGNOFF PASS 29 checks and all own scripts; route-6
ir-grid-4,2026-12-21,2c329bc,own IR solves of the route-6 storm,,,,,,,,VDD at (5.861 23.72): 16.68 mV; M7 at half resistance 15.68 mV
route-7,2026-12-21,7add905,routed and filled,102.1,0.0,5.6,0,0,,,M7 at 6.4 um per rail; 0 router violations; flow's extracted timing
signoff-9,2026-12-21,3c7badf,make signoff --record,114.5,0.0,5.6,0,0,10492,68664,SIGNOFF PASS 29 checks with frozen and goals and all own scripts; route-7; 122 min beside other runs; audits 33.0/76.7/82.0 min
ir-sweep-5,2026-12-21,0b34804,IR sweep,,,,,,,,route-7 both workloads over 9536 alignments: PASS; storm VDD 2.032% (5.861 23.68) VSS 2.306% (28.341 1.08); shift 0.584%
ir-worst-vdd-1,2026-12-21,3c7badf,sign-off ir with the sweep's feeds at (5.861 23.68),,,,,,,,PASS VDD 2.0324% VSS 1.6984%; route-7
ir-worst-vss-1,2026-12-21,3c7badf,sign-off ir with the sweep's feeds at (28.341 1.08),,,,,,,,PASS VDD 1.0129% VSS 2.3061%; route-7
handoff-3,2026-12-21,3c7badf,hand-off views and checks of signoff-9,,,,,,,,FAIL handoff-check-model: conn_ready SS setup -9.8 ps hold -8.0 ps (model pessimistic); FF within 0.9 ps; abstract and pins equal to release 1.0; SDC read-backs within 0.454 ps; negatives rejected
tables-3,2026-12-21,3c7badf,integration tables from signoff-9 (release 1.1 final layout),,,,,,,,36 figures agree with the run's report to 0.001 ps; mean clk arrival 233.4 ps SS; storm drop VDD 1.00% VSS 1.78%
power-r10-1,2026-12-21,c3eebf0,sign-off power and ir on release 1.0 rebuilt,,,,,,,,102.909 mW; VDD 1.6341% VSS 2.0156% as release-1; old side of changes-3
changes-3,2026-12-21,6983a67,hand-off views of release 1.1 (handoff-3) against release 1.0 rebuilt,,,,,,,,abstract identical; largest model change 130.6 ps SS (tx_data[17] clock-to-output) and 61.7 ps FF
drc-seed-1,2026-12-21,3c7badf,sign-off drc --seed 1,,,,,0,,,PASS on 65 windows; route-7; 1718 s
drc-seed-2,2026-12-21,3c7badf,sign-off drc --seed 2,,,,,0,,,PASS on 65 windows; route-7; 1999 s
drc-seed-3,2026-12-21,3c7badf,sign-off drc --seed 3,,,,,0,,,PASS on 65 windows; route-7; 2045 s
drc-seed-4,2026-12-21,3c7badf,sign-off drc --seed 4,,,,,0,,,PASS on 65 windows; route-7; 2195 s
drc-seed-5,2026-12-21,3c7badf,sign-off drc --seed 5,,,,,0,,,PASS on 65 windows; route-7; 1999 s
drc-seed-6,2026-12-21,3c7badf,sign-off drc --seed 6,,,,,0,,,PASS on 65 windows; route-7; 1578 s
drc-seed-7,2026-12-21,3c7badf,sign-off drc --seed 7,,,,,0,,,PASS on 65 windows; route-7; 1674 s
drc-seed-8,2026-12-21,3c7badf,sign-off drc --seed 8,,,,,0,,,PASS on 65 windows; route-7; 1757 s
drc-seed-9,2026-12-21,3c7badf,sign-off drc --seed 9,,,,,0,,,PASS on 65 windows; route-7; 1771 s
drc-seed-10,2026-12-21,3c7badf,sign-off drc --seed 10,,,,,0,,,PASS on 65 windows; route-7; 1735 s
check-347be30,2026-12-21,347be30,.ci/run on a fresh clone with an empty HOME,,,,,,,,19 passed 0 failed in 22 min 16 s beside the release run
ir-sweep-negative-3,2026-12-21,347be30,IR sweep,,,,,,,,release 1.0 storm VDD with the bar rounds: failed as it must; 35 confirmed over 2.4%; worst 2.514% at (20.581 23.68)
release-2,2026-12-21,b9d98a4,make signoff --release from a clean clone,114.5,0.0,5.6,0,0,10492,68664,SIGNOFF PASS with the release bars (30 passed) and all own scripts; 104 min 12 s; every figure equal to signoff-9 but a run time; audits 33.2/70.3/71.8 min
handoff-4,2026-12-21,b9d98a4,hand-off views and checks of release-2,,,,,,,,FAIL handoff-check-model: conn_ready SS setup -9.8 ps hold -8.0 ps as handoff-3; every other check and negative passes; views equal to handoff-3's but SPEF date and GDS bytes
handoff-model-1,2026-12-21,a13e966,hand-off views and model check of signoff-9's layout (copied build),,,,,,,,FAIL handoff-check-model as handoff-3: conn_ready SS setup -9.78 ps hold -7.95 ps; cause: the layout tool times gate inputs tied to one net as switching at once (OA332x1 _070826_ +9.5 ps); its worst func setup SS +105.838 ps with that and +114.510 ps without (sign-off +114.491)
handoff-model-2,2026-12-21,39e4b5f,hand-off views and checks of signoff-9's layout (copied build),,,,,,,,PASS every check and negative; conn_ready SS setup -0.08 ps hold +0.20 ps; every other port unchanged (within 1.78 ps SS and 0.87 ps FF); SDC LEF and netlist views unchanged; 97 s and 13 min 43 s
eco-synth-1,2026-12-21,94bc255,synthesis of the patched RTL,-51.5,,,,,14869,55951,first quiesce patch; 19 new registers (14281); 288 cone gates for 6 changed and 19 new registers
eco-1,2026-12-21,e9f5a1c,ECO stages 9_1_edit to 9_final on route-7,86.0,0.0,5.6,0,0,,,"layout tool timing; 305 patch cells, 52 + 6 repair buffers; 1002 nets rerouted (213 neighbours); 3 min 23 s from 9_2"
frozen-trial-1,2026-12-21,e02552a,sign-off frozen on 9_1_edit without exceptions,,,,,,,,FAIL placement 36 removed and clock_tree 40 (19 new flops and 21 moved sinks); fill and decap not counted; 221 s
frozen-trial-2,2026-12-21,e02552a,sign-off frozen on 9_1_edit with 76 exceptions,,,,,,,,PASS 7 of 7
four-state-eco-1,2026-12-21,a621c2f,make four-state-netlist on the first patched netlist,,,,,,,,FAIL host_ready unknown after configuration: a quiesce toggle edge seen before the APB reset loads an unknown QUIESCE; fixed by taking the toggle only once configured (review Q10); release 1.1's netlist passes
frozen-eco-1,2026-12-21,9fba2ab~3,sign-off frozen on eco-1 with every added and fill cell excepted,,,,,,,,FAIL listed: 1324 exceptions match no change; the exceptions now list only removed cells new flops and moved sinks
eco-2,2026-12-21,4171698,ECO stages 9_1_edit to 9_final with the power-up fix,95.6,0.0,5.6,0,0,,,"layout tool timing; 317 patch cells (298 gates 19 flops), 49 + 4 repair buffers, 36 removed, 496 fill displaced, 569 added; 1005 nets rerouted; 8 min 18 s from 9_1; an earlier try collided with a stray make of the own scripts and was discarded"
ir-shift-eco-2,2026-12-21,9fba2ab,make ir-shift on eco-2,,,,,,,,PASS 29.28 mW; planned VDD 0.385% VSS 0.459%; shifted VDD 0.440% VSS 0.423%
signoff-10,2026-12-21,9fba2ab,make signoff --record (release 1.2 ECO configuration),107.1,0.0,5.4,0,0,10528,68998,SIGNOFF PASS (30 passed) and all 9 own scripts; 95 min; func SS +107.1 ps; shift/capture SS +222.1 ps; hold +5.4 ps (shift/capture FF); storm 103.7 mW VDD 1.00% VSS 1.79%; cells added 370 removed 36 moved 0; 1041 nets rerouted; audits 91 min
check-07b4e32,2026-12-21,07b4e32,.ci/run on a fresh clone with an empty HOME,,,,,,,,20 passed 0 failed in 17 min 49 s in three lanes with the patched design's bench; load 15 to 37 beside the release run the IR sweep DRC draws and the hand-off checks
handoff-5,2026-12-21,9fba2ab,hand-off views and checks of signoff-10 (release 1.2 ECO layout),,,,,,,,PASS every check and negative; model within 1.78 ps SS and 0.87 ps FF on 1543 ports (conn_ready included); SDC read-backs within 2.444 ps; pins equal to release 1.0's table; abstract identical to release 1.1's; 16 min 18 s model check under load
ir-shifted-eco-1,2026-12-21,9fba2ab,sign-off ir with the arrays shifted by half a pitch on eco-2,,,,,,,,PASS VDD 1.2354% VSS 1.6834%; 27 min beside other runs
ir-sweep-6,2026-12-21,9fba2ab,IR sweep on the ECO layout (make ir-sweep IR_SWEEP_PROCS=6 with signoff-10's storm powers),,,,,,,,PASS 9536 alignments both workloads 214 confirmed; storm VDD 2.034% at (5.861 23.68) VSS 2.320% at (28.341 1.08); shift at most 0.585%; 99 min beside the release run
ir-worst-vdd-2,2026-12-21,9fba2ab,sign-off ir at ir-sweep-6's worst VDD place on the ECO layout,,,,,,,,PASS VDD 2.034% at (5.861 23.68); VSS 1.7109%; 21 min
ir-worst-vss-2,2026-12-21,9fba2ab,sign-off ir at ir-sweep-6's worst VSS place on the ECO layout,,,,,,,,PASS VSS 2.3199% at (28.341 1.08); VDD 1.0137%; 21 min
release-3,2026-12-21,87af4f3,make signoff --release from a clean clone (release 1.2),107.1,0.0,5.4,0,0,10528,68998,SIGNOFF FAIL on rebuilt only: build/eco/route/eru_eco_frozen.toml was not a prerequisite of make signoff (fixed after); 30 checks passed incl. lock and record (34 of 34); all 9 own scripts pass; release 1.1 DEF md5 8bd105e9 and ECO DEF md5 adbb6ea2 equal to the main build's; the exceptions made afterwards in the clone equal the committed file and rebuilt passes alone; 124 min 53 s
drc-eco-seed-1,2026-12-21,9fba2ab,sign-off drc --seed 1 on the ECO layout,,,,,0,,,PASS on 65 windows; eco-2; 1780 s
drc-eco-seed-2,2026-12-21,9fba2ab,sign-off drc --seed 2 on the ECO layout,,,,,0,,,PASS on 65 windows; eco-2; 1759 s
drc-eco-seed-3,2026-12-21,9fba2ab,sign-off drc --seed 3 on the ECO layout,,,,,0,,,PASS on 65 windows; eco-2; 1633 s
drc-eco-seed-4,2026-12-21,9fba2ab,sign-off drc --seed 4 on the ECO layout,,,,,0,,,PASS on 65 windows; eco-2; 1711 s
drc-eco-seed-5,2026-12-21,9fba2ab,sign-off drc --seed 5 on the ECO layout,,,,,0,,,PASS on 65 windows; eco-2; 1694 s
drc-eco-seed-6,2026-12-21,9fba2ab,sign-off drc --seed 6 on the ECO layout,,,,,0,,,PASS on 65 windows; eco-2; 1578 s
drc-eco-seed-7,2026-12-21,9fba2ab,sign-off drc --seed 7 on the ECO layout,,,,,0,,,PASS on 65 windows; eco-2; 1761 s
release-4,2026-12-22,dcc4223,make signoff --release from a clean clone (release 1.2),,,,,,,,stopped unfinished when the machine was shut down; its build folder and log were lost with the machine's build cache; when last read (about 28 min in) it had rebuilt both layouts with DEF md5s 8bd105e9 and adbb6ea2 and passed the 20 checks that had finished
drc-eco-seed-8,2026-12-22,4d109cf,sign-off drc --seed 8 on the ECO layout,,,,,0,,,PASS on 65 windows; release-5's ECO layout; 2434 s beside the release run (an earlier draw of seed 8 passed in 1197 s but its folder was lost)
drc-eco-seed-9,2026-12-22,4d109cf,sign-off drc --seed 9 on the ECO layout,,,,,0,,,PASS on 65 windows; release-5's ECO layout; 2533 s beside the release run
drc-eco-seed-10,2026-12-22,4d109cf,sign-off drc --seed 10 on the ECO layout,,,,,0,,,PASS on 65 windows; release-5's ECO layout; 1555 s beside the release run; default draw and seeds 1-10 cover 170 of the 206 ECO windows (52 of 52 with cells)
check-065c98e,2026-12-22,065c98e,.ci/run on a fresh clone with an empty HOME,,,,,,,,20 passed 0 failed; lanes 800 s; 13 min 24 s in all beside the release run's timing audits
release-5,2026-12-22,4d109cf,make signoff --release from a clean clone (release 1.2),107.1,0.0,5.4,0,0,10528,68998,SIGNOFF PASS: 31 checks passed (rebuilt lock and record 34 of 34 included) 3 not applicable; all 9 own scripts pass; release 1.1 DEF md5 8bd105e9 and ECO DEF md5 adbb6ea2; exceptions written equal the committed file; every recorded figure equal to signoff-10; empty build folder and bare environment; 108 min 21 s beside three DRC draws and CI
handoff-6,2026-12-22,4d109cf,make handoff and make handoff-check on release-5 (clean clone),,,,,,,,PASS every check and negative; model within 1.78 ps SS and 0.87 ps FF on 1543 ports (conn_ready setup -0.08 ps hold +0.20 ps); SDC read-backs within 2.444 ps; pins equal to release 1.0's table (1581 rows 0 differences); view checksums in runs/handoff-6-manifest.txt; 25 min 50 s in all (model check 638 s)
rebuild-1.0-1,2026-12-22,f47d98f,make release-1.0 (export of c3eebf0),,,,,,,,PASS routed DEF md5 b02b2b36 equals release 1.0's; inside signoff-fast-1's clone
rebuild-1.1-1,2026-12-22,722eca5,make release-1.1 (export of b9d98a4),,,,,,,,PASS routed DEF md5 8bd105e9 equals release 1.1's; 452 s
rebuild-1.2-1,2026-12-22,722eca5,make release-1.2 (export of 4d109cf),,,,,,,,PASS ECO DEF md5 adbb6ea2 equals release 1.2's; 1990 s beside other runs
bench-937-1,2026-12-22,298e8e8,sign-off bench at 1.066667 ns,,,,,,,,16 of 16; core ready 306 to 315 checked release by release
bench-0.98-1,2026-12-22,298e8e8,make bench-period PERIOD=0.98,,,,,,,,16 of 16; core ready 309 to 320
bench-fast-1,2026-12-22,298e8e8,sign-off bench at 0.914286 ns (eru_fast.toml),,,,,,,,16 of 16; core ready 312 to 323
function-937-1,2026-12-22,298e8e8,sign-off design bench coverage mutants (eru.toml),,,,,,,,coverage 98.78% / 99.70%; mutants 28 of 30 and 19 of 20
function-fast-1,2026-12-22,298e8e8,sign-off design bench coverage mutants (eru_fast.toml),,,,,,,,coverage 98.78% / 99.70%; mutants 28 of 30 and 19 of 20 (mutant 2 caught by the new stall case)
trial-fast-1,2026-12-22,a601739,routed and filled at 1.09375 GHz (GRADE=1094),-13.9,-13.9,5.9,0,0,,69198,trial with no change for speed; 5 min 29 s; only scan_in[14] to an APB register's SI fails; flow's extraction
early-fast-1,2026-12-22,f47d98f,sign-off --early on the trial's placement,,,,,,,,PASS lock placement exceptions constrained sdc (5 checks); 453 s
loops-fast-1,2026-12-22,f47d98f,make report-loops GRADE=1094,,,,,,,,chain walk +101.9 ps and tracker check +169.3 ps at SS; +324.9 and +502.6 ps at FF
paths-fast-1,2026-12-22,722eca5,make report-paths GRADE=1094,-13.9,-13.9,,,,,,functional paths +27.1 ps and up; cpl_ready +43.5 ps; tx_ready +50.5 ps; conn_ready +31.3 ps
signoff-fast-1,2026-12-22,f47d98f,make signoff-tree GRADE=1094 on a clone (trial layout),-15.9,-15.9,-5.1,0,0,10486,69198,"SIGNOFF FAIL: 24 passed; slack (scan_in[14] setup, 4 capture hold endpoints), record (no row yet), and bench coverage mutants gatesim on the old bench's core_reset; 120.6 mW storm; IR 1.17% / 1.38% planned; own scripts all pass; 114 min"
ir-places-fast-1,2026-12-22,4e5993c,make ir-places GRADE=1094 (solver at three alignments),,,,,,,,VDD 2.413% at ir-sweep-6's VDD place (over 2.4); VSS 1.872% at its VSS place; planned 1.166% / 1.382%
ir-fast-vdd-1,2026-12-22,f47d98f,sign-off ir at ir-sweep-6's VDD place (trial),,,,,,,,FAIL drop/VDD 2.4131% at _068039_ (207.873 2.97); VSS 1.1881%
ir-fast-vss-1,2026-12-22,f47d98f,sign-off ir at ir-sweep-6's VSS place (trial),,,,,,,,PASS drop/VSS 1.872% at _060107_; VDD 1.1766%
ir-scale-fast-1,2026-12-22,4e5993c,solver at the worst places with one layer's resistance scaled,,,,,,,,VDD 2.413% base; M7 half 2.204%; M5 half 2.286%; M6 half 2.345%; M8 0.9 2.370%; M7 and M5 half 2.090%
grid-trial-1,2026-12-22,1e4462f,routed and filled at 1.09375 GHz with the trial grid (M7 3.2 um M5 2.16 um per rail),-52.0,-52.0,6.1,0,0,,,"branch grid-trial-1; storm 120.14 mW; solver VDD 1.943% at ir-sweep-6's VDD place (2.413% before), VSS 1.416% at its VSS place; planned 1.012% / 1.169%; scan_in[14] -52.0 ps, functional paths +21.6 ps and up"
gatesim-fast-1,2026-12-22,298e8e8,sign-off gatesim on the trial's netlists at 0.914286 ns,,,,,,,,PASS 24 of 24 (synthesized and final netlists; three random starts and all ones)
merge-bench-1,2026-12-22,a601739,sign-off bench of the merged tree at 1.066667 ns (release 1.2's bench),,,,,,,,16 of 16; 242 s
check-b3452be,2026-12-22,b3452be,.ci/run on a fresh clone with an empty HOME,,,,,,,,"25 passed 0 failed; 1423 s beside other runs; equivalence lane longest (bench-fast 492 s, bench-period 390 s), so bench-period moved to the function lane"
check-a0fdffe,2026-12-22,a0fdffe,.ci/run on a fresh clone with an empty HOME,,,,,,,,25 passed 0 failed; 1241 s in all (20 min 41 s); bench-fast 461 s; signoff-function 705 s
ir-grid-vdd-1,2026-12-22,1e4462f,sign-off ir at ir-sweep-6's VDD place (grid trial),,,,,,,,PASS drop/VDD 1.9426% at u_chain.u_state_b1.u_macro; VSS 1.0079%
rebuild-1.1-2,2026-12-22,3946c47,make release-1.1 (export of b9d98a4) on a new host,,,,,,,,PASS routed DEF md5 8bd105e9 equals release 1.1's; 167 s beside signoff-1.2-1
rebuild-1.0-2,2026-12-22,3946c47,make release-1.0 (export of c3eebf0) on a new host,,,,,,,,PASS routed DEF md5 b02b2b36 equals release 1.0's; 153 s beside signoff-1.2-1
signoff-1.2-1,2026-12-22,3946c47,make signoff (release 1.2 rebuilt from 4d109cf and signed off with its own make),107.1,0.0,5.4,0,0,10528,,"SIGNOFF PASS eru_eco: 30 passed; N/A lock (export), antenna, levels, faults; ECO DEF md5 adbb6ea2; all 9 own scripts pass; figures equal to signoff-10; 2431 s"
signoff-1.1-1,2026-12-22,3946c47,make signoff-1.1 (release 1.1 rebuilt from b9d98a4 and signed off with its own make),114.5,0.0,5.6,0,0,10492,,"SIGNOFF PASS eru: 29 passed; N/A lock (export), antenna, rebuilt, levels, faults; all 8 own scripts pass; storm 103.1 mW; 2519 s"
signoff-fast-2,2026-12-22,3946c47,make signoff-tree GRADE=1094 on a clone (trial layout with the new bench),-15.9,-15.9,-5.1,0,0,10486,69198,"SIGNOFF FAIL eru_fast: 28 passed; failed slack (scan_in[14] setup, 4 capture hold endpoints) and record (no row); bench coverage mutants gatesim lock pass; DEF md5 8dbf2a97 as trial-fast-1; own scripts all pass; 2401 s"
check-5bb1a01,2026-12-22,5bb1a01,.ci/run on a fresh clone with an empty HOME,,,,,,,,25 passed 0 failed; 687 s beside signoff-fast-2; signoff-function 500 s; bench-fast 173 s
signoff-1.0-1,2026-12-22,3946c47,make signoff-1.0 (release 1.0 rebuilt from c3eebf0 and signed off with its own make),114.0,0.0,6.6,0,0,10475,,"SIGNOFF PASS eru: 28 passed; N/A lock (export), frozen, antenna, rebuilt, levels, faults; all 8 own scripts pass; figures equal to release-1; 2281 s"
check-aaa4fd8,2026-12-22,aaa4fd8,.ci/run on a fresh clone with an empty HOME,,,,,,,,25 passed 0 failed; 420 s with no other run; signoff-function 266 s; bench-fast 122 s
floors-fast-1,2026-12-22,242f2aa+,"signoff --only lock,design,bench,placement,goals on the 1.09375 GHz placed DEF",,,,,,,,"PASS lock, placement, design, bench 16 of 16, goals 18 of 18 (12 check floors); 114 s"
floors-937-1,2026-12-22,242f2aa+,"signoff eru.toml --only lock,design,bench,placement,goals on the same DEF",,,,,,,,"PASS lock, placement, design, bench 16 of 16, goals 18 of 18 (12 check floors); about 180 s"
place-fast-1,2026-12-22,8ebc7ba,make place GRADE=1094 (chains start on clk registers; M5 2.16 um and M7 3.2 um per rail),13.1,0.0,,,,,,"1 chain start moved off an APB register; floorplan check 13 of 13; placement estimates"
route-fast-1,2026-12-22,8ebc7ba,make gds GRADE=1094 (capture hold stage at FF),24.7,0.0,5.4,0,0,,69143,"DEF md5 50b74f8c; 270 capture hold buffers; grt +24.2 ps setup, no class under +20 ps; flow's extraction"
signoff-fast-3,2026-12-22,8ebc7ba,signoff run signoff/eru_fast.toml on route-fast-1,26.6,0.0,-0.55,0,0,10492,69143,"SIGNOFF FAIL eru_fast: 28 passed; failed slack (one shift/capture hold endpoint rxp_data[433] -0.55 ps at FF) and record; storm 120.75 mW; drop 1.012/1.167%; 2203 s"
route-fast-2,2026-12-22,fdbe9cf,make gds GRADE=1094 (routed test-mode hold margin 12 ps),24.7,0.0,10.6,0,0,,70587,"DEF md5 e6721076 from two builds; 1444 more hold buffers; flow's extraction"
ir-shift-fast-1,2026-12-22,fdbe9cf,make ir-shift GRADE=1094 on route-fast-2,,,,,,,,"PASS: shift drop at most 0.218% (VDD shifted), 0.201% (VSS planned) at own power; limit 2.4%"
signoff-fast-5,2026-12-22,682f1e5,signoff run signoff/eru_fast.toml --record on route-fast-2,26.6,0.0,3.1,0,0,10597,70587,"SIGNOFF PASS eru_fast: 29 passed; N/A antenna, rebuilt, levels, faults, record (44 rows written); storm 120.81 mW; drop 1.0127/1.167%; 1875 s"
sync-fast-1,2026-12-22,682f1e5,crossing paths into the synchronizers' first stages on route-fast-2 (func SS),,,,,,,,"34.8 to 56.4 ps from the launching clock; at least 580 ps of the 730 ps bound left; flow's extraction"
rebuild-1.2-2,2026-12-22,8ebc7ba+,make release-1.2 (export of 4d109cf) in a clone,,,,,,,,PASS routed DEF md5 adbb6ea2 equals release 1.2's; 614 s
handoff-13-1,2026-12-22,8ebc7ba+,make handoff and handoff-check GRADE=1094 on route-fast-1 (both grades' views),,,,,,,,"model abstract pins and their negatives pass (SS within 2.07 ps, FF 0.78 ps, 1547 ports, both grades); read-backs not judged (no sign-off report yet); 652 s"
handoff-13-2,2026-12-22,682f1e5+,make handoff and handoff-check GRADE=1094 on route-fast-2 (both grades' views),,,,,,,,"PASS model abstract pins sdc at 1.09375 GHz against signoff-fast-5 and all negatives incl. grades; FAIL sdc at 937.5 MHz: no eru_bin937 sign-off; grades' models identical; 739 s + 120 s"
ir-shift-r12-1,2026-12-22,4d109cf,make ir-shift on release 1.2's ECO layout rebuilt,,,,,,,,PASS 29.28 mW; 0.459% VSS planned; old side of changes-13-1
power-r12-1,2026-12-22,4d109cf,"sign-off --only power,ir on release 1.2 rebuilt",,,,,,,,103.66 mW; drop 1.7877% as signoff-10; old side of changes-13-1; 945 s
changes-13-1,2026-12-22,682f1e5+,make handoff-changes-1.3 (signoff-fast-5 against release-5),,,,,,,,"abstract identical; largest model change 256.5 ps SS (tev_ready clock-to-output) and 145.9 ps FF; 32 scan arcs moved from pclk to clk; grades' models equal; storm 120.8 against 103.7 mW"
handoff-937-1,2026-12-22,8ebc7ba+,"make gds, handoff and the model, abstract and pin checks GRADE=937",,,,,,,,"PASS; views and steps as before; model within 1.72 ps SS, 0.70 ps FF; read-backs not run (no sign-off of that layout); 547 s"
signoff-bin937-1,2026-12-22,682f1e5,signoff run signoff/eru_bin937.toml --record on route-fast-2 (937.5 MHz limits),179.0,0.0,3.1,0,0,10597,70587,"SIGNOFF PASS eru_bin937: 29 passed; N/A antenna, rebuilt, levels, faults, record (44 rows written); storm 103.83 mW; drop 0.871/1.003%; 2136 s"
loops-937-1,2026-12-22,682f1e5,make report-loops GRADE=1094 FUNC_SDC=constraints/eru_func.sdc on route-fast-2,,,,,,,,"chain walk +226.3 ps, tracker check +370.7 ps at SS; flow's extraction"
own-fast-1,2026-12-22,682f1e5,the nine own steps of make signoff-1.3 on route-fast-2,,,,,,,,"all 9 PASS: group skew at most 19.5 ps, floorplan 13 of 13, SLVT 2.82%, scan shift 16 chains, four-state, ir-shift and negatives"
ir-sweep-fast-1,2026-12-22,682f1e5,make ir-sweep GRADE=1094 (every bump alignment; storm of signoff-fast-5 and shift),,,,,,,,"PASS: storm VDD 1.943% at (5.861, 23.68), VSS 1.793% at (28.341, 49.76); shift at most 0.384%; 9358 alignments, 128 confirmed"
ir-worst-fast-vdd-1,2026-12-22,5058812,"signoff --only ir at the sweep's worst VDD place (5.861, 23.68) um",,,,,,,,"PASS drop/VDD 1.9429% at u_chain.u_state_b1.u_macro; 761 s"
ir-worst-fast-vss-1,2026-12-22,5058812,"signoff --only ir at the sweep's worst VSS place (28.341, 49.76) um",,,,,,,,"PASS drop/VSS 1.7924% at u_chain.u_state_b1.u_macro; 759 s"
check-682f1e5,2026-12-22,682f1e5,.ci/run on a fresh clone with an empty HOME,,,,,,,,"25 passed 0 failed; 606 s beside a sign-off start and a hand-off; layout steps at 1.09375 GHz, synth-equals-1.2 at 937.5 MHz"
check-5058812,2026-12-23,5058812,.ci/run on a fresh clone with an empty HOME,,,,,,,,"25 passed 0 failed; 527 s beside two --only ir runs and a hand-off check; signoff-function 345 s; bench-fast 156 s"
handoff-13-3,2026-12-23,5058812,make handoff and make handoff-check GRADE=1094 on route-fast-2,,,,,,,,"every check and negative passes; models within 2.06 ps (SS) of the block on 1547 ports; read-backs of both grades within 5 ps of signoff-fast-5 and signoff-bin937-1"
rebuild-1.0-3,2026-12-22,242f2aa,make release-1.0-start (export of c3eebf0),,,,,,,,PASS routed DEF md5 b02b2b36 equals release 1.0's
rebuild-1.1-3,2026-12-23,59d6304,make release-1.1 (export of b9d98a4),,,,,,,,PASS routed DEF md5 8bd105e9 equals release 1.1's; 152 s
release-13-1,2026-12-23,59d6304,make signoff SIGNOFF_FLAGS=--release on a clean clone (release 1.3 at both grades),26.6,0.0,3.1,0,0,10597,70587,"SIGNOFF PASS eru_fast: 30 passed and SIGNOFF PASS eru_bin937: 30 passed (lock and record compared); 9 own scripts pass; DEF md5 e6721076; figures equal signoff-fast-5 and signoff-bin937-1; 4213 s"
check-671c21c,2026-12-23,671c21c,.ci/run on a fresh clone with an empty HOME,,,,,,,,"25 passed 0 failed; 440 s with no other run"
bench-cases-1,2026-12-23,89ef369,bench with the four new cases on the RTL of 254902a (both grades' periods and 0.98 ns),,,,,,,,"each new case fails on every seed tried: COUNT read 0 without pslverr; epoch 1 not 2 after an APB reset in init; state_write_after_issue fails; slowest timeout 16542 cycles against 5222"
bench-rtl-1,2026-12-23,fb7908c,signoff run signoff/eru.toml --only design and bench (old bench on the repaired RTL),,,,,,,,"15 of 16: apb_reset fails only on design review D2's old expectation of epoch 1"
route-fast-3,2026-12-23,fb7908c,make gds GRADE=1094 from synthesis (RTL repairs),13.1,0.0,12.0,0,0,10531,69989,"DEF md5 afe268cf; 4 min 39 s; place -25.4 ps, grt -0.7 ps, final +13.1 ps; worst conn_ready +9.1 ps (report-paths); flow's extraction"
checks-fast-1,2026-12-23,fb7908c,signoff run signoff/eru_fast.toml --only design rtl structure crossings equiv slack clocks on route-fast-3,24.6,0.0,10.1,,,,,"PARTIAL: every check of the list passes; 33 min"
checks-fast-2,2026-12-23,fb7908c,signoff run signoff/eru_fast.toml --only the layout checks on route-fast-3,24.6,0.0,10.1,0,0,10531,69989,"every check passes but frozen (release 1.0's start not rebuilt yet); storm 119.74 mW"
bench-int-1,2026-12-23,186ad95,signoff run signoff/eru.toml --only design and bench (bench cases merged on the repaired RTL),,,,,,,,"every run passes; only the pending bench row is reported as unused"
bench-cases-2,2026-12-23,bf39ffb,bench of both configurations and seeds 1 to 4 at three periods on the repaired RTL,,,,,,,,"every run passes; 0 of 40 COUNT reads wrong; slowest host-load timeout 2741 to 3138 cycles against 5222"
signoff-fast-6,2026-12-23,1dce4cf+,make signoff SIGNOFF_FLAGS=--record on route-fast-3 (gatesim row removed),24.6,0.0,10.1,0,0,10531,69989,"SIGNOFF FAIL eru_fast: 28 passed; goals bench_checks_random 95012 against 126000; gatesim 24 of 24"
signoff-bin937-2,2026-12-23,1dce4cf+,the same make signoff under signoff/eru_bin937.toml,,,,0,0,10531,69989,"SIGNOFF PASS eru_bin937; own scripts all pass (own-fast-2); 73 min for both"
random-len-1,2026-12-23,1dce4cf,random run alone at seed 7 and seeds 1 to 3 with 6 8 10 14 18 windows at 0.914 and 1.067 ns,,,,,,,,"seed 7 at 0.914 ns: 95012 (repaired) against 140210 (old RTL); 18 windows: 160480 and 153537 checks"
signoff-fast-7,2026-12-23,dd34dba,make signoff SIGNOFF_FLAGS=--record on route-fast-3,24.6,0.0,10.1,0,0,10531,69989,"SIGNOFF PASS eru_fast: 29 passed; N/A antenna, rebuilt, levels, faults, record (44 rows written); storm 119.74 mW; drop 1.0134/1.1656%"
loops-fast-3,2026-12-23,dd34dba,make report-loops GRADE=1094 on route-fast-3,,,,,,,,"chain walk +84.0 ps, tracker check +176.0 ps at SS; flow's extraction"
loops-937-2,2026-12-23,dd34dba,make report-loops GRADE=1094 FUNC_SDC=constraints/eru_func.sdc on route-fast-3,,,,,,,,"chain walk +236.4 ps, tracker check +328.4 ps at SS; flow's extraction"
stage-fast-3,2026-12-23,dd34dba,make report-stage GRADE=1094 on route-fast-3,9.1,0.0,12.0,,,,69989,"group skew 11.1 10.0 23.1 18.1 ps SS, at most 14.1 FF; SLVT 2.71%; flow's extraction"
signoff-bin937-3,2026-12-23,dd34dba,the same make signoff under signoff/eru_bin937.toml (937.5 MHz limits),177.0,0.0,10.1,0,0,10531,69989,"SIGNOFF PASS eru_bin937: 29 passed; record rows written; storm 102.70 mW; drop 0.871/1.0017%; 62 min for both grades and the own scripts"
own-fast-3,2026-12-23,dd34dba,the nine own steps of make signoff-1.3 on route-fast-3,,,,,,,,"all 9 PASS: group skew, floorplan, SLVT 2.71%, scan shift 16 chains, four-state RTL and netlist, ir-shift and negatives"
handoff-13-4,2026-12-23,d9d012e,make handoff GRADE=1094 HANDOFF_RUN=signoff-fast-7 and make handoff-check GRADE=1094 on route-fast-3,,,,,,,,"every check and negative passes; models within 2.01 ps (SS) and 0.65 ps (FF) of the block on 1547 ports; read-backs against signoff-fast-7 and signoff-bin937-3"
check-d9d012e,2026-12-23,d9d012e,.ci/run on a fresh clone with an empty HOME,,,,,,,,"22 passed 1 failed: alive-late-negative (the late alive level no longer breaks the apb_reset run); 445 s beside handoff-check"
check-a0c0903,2026-12-23,a0c0903,.ci/run on a fresh clone with an empty HOME,,,,,,,,"22 passed 0 failed; 411 s"
check-4f245f7,2026-12-23,4f245f7,.ci/run on a fresh clone with an empty HOME,,,,,,,,"22 passed 0 failed; 468 s; documents only since ac9d037"
