run,date,commit,stage,clk_core_wns_ps,clk_xbar_wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,cells
synth_16ch,2026-12-24,5098922,synthesis,,,,,,,18570,66824
place_16ch,2026-12-24,5098922,detailed placement,61.6,185.4,0,,,,,
synth_8ch,2026-12-24,46d5bf2,synthesis,,,,,,,16769,52514
place_8ch,2026-12-24,5110343,detailed placement,93.8,186.1,0,,,,18139,53471
cts_8ch_stock,2026-12-24,0929758,clock tree (stopped before repair),,,,,,,,
cts_8ch_default_clusters,2026-12-24,0929758,clock tree (hold repair RSZ-0060),,,,,,,,
cts_8ch,2026-12-24,0929758,clock tree and repair,-46.3,133.5,-127.1,-109.4,,,19370,66425
grt_8ch,2026-12-24,0929758,global route (GRT-0116),,,,,770,,19370,66425
place_a,2026-12-24,pre-ce13e3f,detailed placement,106.5,,0,,,,18305,
cts_a,2026-12-24,pre-ce13e3f,clock tree and repair (16902 hold cells),,,,,,,,
grt_a,2026-12-24,pre-ce13e3f,global route (stopped at iteration 15),,,,,9916,,,
cts_d,2026-12-24,pre-ce13e3f,clock tree and repair,-48.8,,-3380.4,-8.7,,,,
cts_b,2026-12-24,pre-ce13e3f,clock tree and repair,-49.3,,-2383.9,9.0,,,,
grt_b,2026-12-24,pre-ce13e3f,global route (stopped at iteration 20),,,,,78,,,
cts_e,2026-12-24,pre-ce13e3f,clock tree and repair (gates cloned),-0.1,,-0.1,6.7,,,,
cts_f,2026-12-24,ce13e3f,clock tree and repair,17.0,,0,7.9,,,,
grt_c,2026-12-24,6ae40f0,global route stage (stopped in repair),,,,,69,,,
grt_c,2026-12-25,fa5f5fd,global route stage (GRT-0116),,,,,69,,,
grt_c,2026-12-25,09d6642,global route stage (EST-0005),,,,,69,,,
grt_e,2026-12-25,2a61746,global route,,,,,69,,19032,
place_b,2026-12-24,ce13e3f,detailed placement,,,,,,,,
route_e,2026-12-25,2a61746,detailed route,,,,,,2,19032,
final_e,2026-12-25,2a61746,final report and GDS,-821.8,,-19022.4,-133.3,,2,19032,62921
cts_g,2026-12-25,4d1d880,clock tree and repair (M5 clock wire estimate; 6878 hold cells),,,,-2.15,,,,
grt_g,2026-12-25,4d1d880,global route,,,,,0,,,
eco_g,2026-12-25,a293b9f,ECO on the global routes (534 slew buffers and 6818 hold cells),-206.4,,-5213.0,-82.7,,,,
route_g,2026-12-25,a293b9f,detailed route (stopped at iteration 2 with 23063 violations to free memory),,,,,,,,
cts_clean_a,2026-12-25,a293b9f,clock tree and repair (9626 hold cells),32.1,,0,-1.2,,,,
grt_clean_a,2026-12-25,a293b9f,global route,,,,,0,,,
eco_clean_a,2026-12-25,a293b9f,ECO on the global routes (689 slew buffers and 285 hold cells),-150.2,,,-2.3,,,,
clean_a,2026-12-25,a293b9f,make signoff from a clean clone (10550 s),-235.7,,-15200,-13.1,0,0,9480.5,66361
cts_clean_b,2026-12-25,8314d9c,clock tree and repair (11492 hold buffers),8.1,,0,-4.2,,,,
grt_clean_b,2026-12-25,8314d9c,global route,-351.4,,-2155.7,,3,,,
eco_clean_b,2026-12-25,8314d9c,ECO on the global routes (setup +11.1 after its repair; 3500 hold cells),-157.5,,,-23.0,,,,
clean_b,2026-12-25,45aab10,make signoff from a clean clone (23179 s; 1 router violation),-237.4,,-7022,-15.4,3,1,9826.6,72319
route_eco_r,2026-12-25,d3e7435,ECO on clean_b's routed database (repairs; routing ended by the out-of-memory killer),10.0,,,10.0,,,,
grt_tF,2026-12-25,db43dca,global route of leaf equalization at the 97th percentile on clean_b's placement (9149 tree-stage hold cells),-279.3,,-2105.5,-42.0,2,,,70816
grt_tree1,2026-12-25,db43dca,global route of leaf equalization at the 90th percentile on clean_b's placement (8327 tree-stage hold cells),-230.2,,-1737.1,-38.6,2,,,69429
route_eco_all,2026-12-26,c6fc8d9,ECO on clean_b's routed database with kept nets' guides (router stopped at 30% of its first pass with 1102298 violations),10.0,,,10.0,,,,
route_eco_changed,2026-12-26,c6fc8d9,ECO on clean_b's routed database with kept nets' guides cleared (router stopped at 40% of its first pass with 1104357 violations),10.0,,,10.0,,,,
gcd_route_eco_held,2026-12-26,024fb15,ECO on the platform's gcd test block with kept nets held as special wires (270 nets routed; 0 router violations),,,,9.7,,0,,
route_eco_held_cb,2026-12-26,024fb15,ECO on clean_b's routed database with kept nets held as special wires (ended by the out-of-memory killer at 10% of the router's first pass; 0 violations until then),10.0,,,10.0,,,,
cts_clean_c,2026-12-26,c6fc8d9,clock tree with leaf equalization and repair (8327 hold buffers),-2.4,,,-6.7,,,,
grt_clean_c,2026-12-26,c6fc8d9,global route,-319.5,,,,0,,,
eco_clean_c,2026-12-26,c6fc8d9,ECO on the global routes (setup +10.6 after its repair; 1425 hold cells),-140.9,,,-13.3,,,,
clean_c,2026-12-26,c6fc8d9,make signoff NUM_CORES=12 from a clean clone (18888 s; 0 router violations),-172.2,,-1892,-16.2,0,0,9586.6,67815
route_eco_clean_c,2026-12-26,024fb15,ECO on clean_c's routed database with kept nets held as special wires (repairs; routing ended by the out-of-memory killer at 60% of its first pass),10.7,,,10.0,,,,
route_eco_ce2,2026-12-26,024fb15,ECO on clean_c's routed database with kept nets held as special wires run alone on 14 threads (router between 27 and 54 violations from pass 18 to pass 41; stopped at 4 h 26 min),10.7,,,10.0,,,,
mutants_7b1b73b,2026-12-26,7b1b73b,signoff function checks on 3 threads (mutants pass; survivors 26 27 28 90 105 110; mutant 94 caught),,,,,,,,
route_eco_cf,2026-12-26,d8b8383,ECO with the clock step on clean_c's routed database (57 leaf delay cells out; 2 port registers moved; 0 of 1760 outside 30 ps on estimates; stopped before routing),10.2,,,10.0,,,,
ci_d8b8383,2026-12-26,d8b8383,.ci/run in a clean clone on eight threads beside a detailed routing (9 of 9 passed; 2436 s),,,,,,,,
ci_cb3ca9b,2026-12-26,cb3ca9b,.ci/run in a clean clone on eight threads beside a sign-off run on three (9 of 9 passed; 2199 s),,,,,,,,
signoff_cc,2026-12-26,7b1b73b,second sign-off with --record on clean_c's results on three threads (stopped in the capture constraint audit after 2 h 38 min; no record written; gatesim 24 of 24 and mutants pass),,,,,,,,
route_eco_cg,2026-12-26,7b446a8,ECO stage (7b446a8's script with router markers every fifth pass) with a whole detailed reroute on clean_c's routed database on 12 threads (0 router violations after 13 passes in 2 h 10 min; stage 2 h 22 min; then an extraction dropped the patch wires; 86 slew misses behind hold cells in the macro field),-86.3,,,-11.5,,,,
signoff_cg,2026-12-26,7b446a8,whole sign-off of run route_eco_cg's final database on 12 threads (stopped after 46 min: routing DRC and LVS fail on the missing patch wires; setup -91.8 ps at SS on 55 endpoints; hold -11.5 ps at FF; 86 slew pins at SS),-91.8,,-1671,-11.5,,,,
route_eco_cj,2026-12-26,74c8ab0,ECO stage with hold cells moved beside their loads and no extraction after routing on clean_c's routed database on 14 threads (estimates after legalization; router at 3 violations from about pass 25 to pass 49 on M2 beside u_lookup.u_desc_ram; not ended at landing),-0.9,,,10.0,,,,
ci_7dff4f8,2026-12-26,7dff4f8,.ci/run in a clean clone on eight threads beside a tree stage on twelve (9 of 9 passed; 900 s; function 202 s; flow through detailed placement 798 s; early 92 s),,,,,,,,
mutants_a6da68d,2026-12-26,a6da68d,signoff run --only bench and mutants on the working tree of a6da68d on three threads (bench 16 of 16; mutants 2 of 2: 27 of 30 and 19 of 20 caught; survivors 26 27 28 105),,,,,,,,
route_eco_ca,2026-12-26,7dff4f8,ECO stage with the extraction in a process of its own and ROUTE_ECO_REROUTE = all on this session's routed database (identical to clean_c's) on 14 threads (track assignment over all nets; 31478 then 2553 router violations; stopped at the third pass with DRT-1231 on an unchanged flop's D pin; 27 min; no database),,,,,,,,
base_8ch_e,2026-12-26,91bb63b,synthesis to detailed routing in an empty build folder on twelve threads (identical to clean_c: 8327 hold cells at the tree; 1425 in the ECO on the global routes; 33197 then 0 router violations; place 11 min; tree 15 min; global route 9 min; detailed route 50 min 47 s),,,,,0,0,,
eco_full,2026-12-26,790a140,ECO stage with ROUTE_ECO_REROUTE = full on this session's routed database on twelve threads then the final stages (0 router violations after 20 passes; routing 2620 s; stage 50 min 53 s; 35.5 GB),,,,,,0,,
signoff_eco_full,2026-12-27,790a140,whole sign-off with --record of run eco_full's final database on twelve threads (SIGNOFF FAIL only on the stale pending rows of clocks electrical and record; slack open: setup -64.4 ps at SS on 32 endpoints; hold -16.0 ps at FF on 13; 28 min),-64.4,,-822,-16.0,,0,9649.6,68863
eco_vt,2026-12-27,9bcb1d6,final stages with the threshold swaps of flow/final_eco.tcl on run eco_full's routed database (217 cells to SLVT; 5 one flavour slower; setup +2.7 ps at SS on the flow's extraction),2.7,,,-16.0,,0,,
signoff_eco_vt,2026-12-27,9bcb1d6,whole sign-off with --record of run eco_vt's final database on twelve threads (SIGNOFF OPEN: 27 passed; open slack on hold only: -16.0 ps at FF on 11 endpoints; setup +13.8 ps at SS; 32 min),13.8,,0,-16.0,,0,9649.6,68863
ci_9bcb1d6,2026-12-27,9bcb1d6,.ci/run in a clean clone on eight threads beside a whole sign-off on twelve (9 of 9 passed; 1481 s),,,,,,,,
handoff_eco_vt,2026-12-27,b92aca3,make handoff from run eco_vt's final database on four threads (13 views and the manifest; SDC reference pins and mean clock arrivals renewed),,,,,,,,
ci_7ccd6b9,2026-12-27,7ccd6b9,.ci/run in a clean clone on eight threads alone (9 of 9 passed; 1191 s; flow through detailed placement 1061 s),,,,,,,,
hold_eco_a,2026-12-27,c5071a5,trial of flow/hold_eco.tcl on run eco_vt's final database (margin 10 ps; 127 delay cells; 1352 nets routed; every net kept its guides: track assignment over all nets and 5809 router violations after the first pass; stopped in the second),,,,-16.0,,5809,,
hold_eco_b,2026-12-27,c5071a5,trial as hold_eco_a with margin 5 ps and the wired nets' guides held off (23 cells; 196 nets; 1986 then 287 and 230 violations and 179 from the fifth pass on between supply rails and clock nets with the non-default rule; stopped at the ninth pass),,,,-16.0,,179,,
hold_eco_c,2026-12-27,c5071a5,trial as hold_eco_b with the non-default rule held off for the routing (23 cells; 193 nets; 0 violations after 7 passes in 1039 s; flow timing hold +5.5 ps at FF and setup +2.5 ps at SS on the new extraction),2.5,,,5.5,,0,,
eco_hold,2026-12-27,4802554,final stages (make do-finish and make final) on the routed database of this build folder with the hold cells of flow/hold_eco.tcl after the threshold swaps (217 to SLVT; 5 slower; 23 delay cells and 193 nets routed in 1199 s with 0 violations; flow timing hold +5.5 ps at FF and setup +2.5 ps at SS; stage 24 min),2.5,,,5.5,,0,,
signoff_eco_hold,2026-12-27,4802554,whole sign-off with --record of run eco_hold's final database on four threads beside a detailed routing (SIGNOFF OPEN: 27 passed; open slack on hold in shift at FF only: -0.67 ps on 3 response port registers; func and capture hold +3.9 ps at FF; setup +14.0 ps at SS; 68 min); project scripts: scan shift 24 of 24; four-state 14 of 14; check_targets 4 passed 3 failed (clock tree),14.0,,0,-0.67,,0,9651.1,68886
handoff_eco_hold,2026-12-27,57b2120,make handoff from run eco_hold's final database on two threads (13 views and the manifest; SDC reference arrivals within 0.1 ps of eco_vt's; pin positions unchanged),,,,,,,,
ci_ee4e8d2,2026-12-27,ee4e8d2,.ci/run in a clean clone on three threads beside the routed-database ECO stage of another build on twelve (9 of 9 passed; 1777 s),,,,,,,,
clean_d,2026-12-27,29f1a89,make route in a clean clone of c5071a5 on twelve threads (stopped once in the tree stage and resumed; routed database bit for bit that of eco_vt and eco_hold) then make signoff NUM_CORES=12 SIGNOFF_ARGS=--record at ee4e8d2 and again at 29f1a89 (final report 23 min with 217 swaps and 33 delay cells; 317 nets routed in 1285 s to 0 violations),2.5,,,5.2,0,0,,
signoff_clean_d,2026-12-27,29f1a89,whole sign-off with --record of run clean_d's final database from make signoff on twelve threads (SIGNOFF PASS: 27 passed; lock N/A in the clone; setup +14.8 ps at SS; hold +4.5 ps at FF; 33 min); scan shift 24 of 24; four-state 14 of 14; check_targets 4 passed 3 failed (clock tree),14.8,,0,4.5,0,0,9651.6,68896
handoff_clean_d,2026-12-27,29f1a89,make handoff from run clean_d's final database in the clone on four threads (13 views and the manifest),,,,,,,,
occ_reset,2026-12-27,e4914c8,clock controller bench with the sequencer held idle while test_mode is low (Verilator and Icarus on the RTL and on a synthesized netlist: 2391 passed each; the old RTL fails 17 and run clean_d's final netlist 19 in Icarus),,,,,,,,
mutants_278648e,2026-12-27,278648e,signoff bench and mutants on the working tree with the first-pass turn check (bench 16 of 16; mutants 2 of 2; 28 of 30 caught over all modules and 19 of 20 in control; survivors 26 28 105),,,,,,,,
balance_clean_d,2026-12-27,738188d,flow/clock_balance.tcl alone on run clean_d's routed database and extraction (4 delay buffers out; 40 branch moves; 65 edits; every sink predicted inside 278 to 342 ps but six S1 row leaves at up to 343.6 ps; 40 s),,,,,,,,
tree_a_cts,2026-12-27,d2b8fec,tree stage on the placement of the new controller RTL (macros aimed 45 ps ahead; 820 leaf pad cells; 8244 hold cells; clk_core leaves 419.0 to 497.5 ps at SS on placement estimates against 390.6 to 457.6 in clean_d),,,,,,,,
tree_a_grt,2026-12-27,13bde6f,global routing of tree_a and the global-route ECO without hold cells (overflow 3; setup +8.1 ps at SS; hold -136.9 ps at FF left to the routed ECO; clk_core registers 313.8 to 528.4 ps at SS on the global routes),8.1,,,-136.9,3,,,
ci_13bde6f,2026-12-27,13bde6f,.ci/run in a clean clone on three threads beside a detailed routing (8 of 9: the place step found the new test_mode synchronizers' D pins unconstrained; 1106 s),,,,,,,,
ci_b0bcc60,2026-12-27,b0bcc60,.ci/run in a clean clone on three threads beside a detailed routing (9 of 9 passed; 1161 s),,,,,,,,
balance_d,2026-12-27,159c529,ECO ahead of the fill cells with the routed clock balance on a copy of run clean_d's routed database (65 clock edits; 850 hold buffers; 11957 nets rerouted in 2123 s to 0 violations; check_targets on its result: clk_core skew 82.9 ps and insertion 272.4 to 355.2 ps; clk_xbar 292.7 to 330.3 ps; port registers +22.7 ps),-24.4,,,9.8,,0,,68984
balance_d2,2026-12-27,082a639,as balance_d with the clock gates moved as branch heads (45 clock edits; 815 hold buffers; 11328 nets rerouted in 2026 s to 0 violations; check_targets: clk_core skew 118.9 ps and insertion 270.3 to 389.2 ps; port registers +70.0 ps; clk_xbar 293.4 to 330.1 ps),,,,,,0,,68934
balance_d3,2026-12-27,c0e782f,as balance_d with a repeater at the tap for a macro buffer moved beyond 30 um (44 clock edits; 849 hold buffers; 11616 nets rerouted in 2168 s to 0 violations; check_targets: clk_core skew 95.3 ps and insertion 255.4 to 350.7 ps with registers 286.7 to 350.7 ps and the mirror's high half at 255.4 ps early; clk_xbar 292.9 to 330.5 ps; port registers +24.8 ps; tag SRAM read and compare +70.0 ps at SS),,,,,,0,,68973
ci_a9024c7,2026-12-27,a9024c7,.ci/run in a clean clone on three threads beside a routed ECO on ten and the release run's placement on twelve (9 of 9 passed; function 302 s beside place 732 s; early sign-off 209 s),,,,,,,,
balance_d4,2026-12-27,a9024c7,ECO ahead of the fill cells on a copy of run clean_d's routed database with ROUTE_ECO_REROUTE = changed (86 clock edits; 849 hold buffers; 11130 nets routed with 60549 wired nets held: 42909 then 2522 violations and a stop on DRT-1231 in the third pass; 29 min),,,,,,,,
clean_e,2026-12-27,a9024c7,release build: make signoff in a clean clone of a9024c7 stopped in the final report on DRT-1231 in the hold ECO's routing; resumed at fb16ce2 with the routing's restart and stopped at 3515 violations; on the routed and filled database: check_targets clk_core skew 95.4 ps and insertion 277.1 to 372.5 ps (545 registers after 350 ps; mirror hold group 447); macros 278.2 to 331.8 ps; clk_xbar 278.8 to 325.1 ps; port registers +25.1 ps; setup -224.8 ps at SS after 20 SLVT swaps on nine response inputs; hold -7.4 ps at FF before the hold ECO,-224.8,,,-7.4,5,0,,68234
ci_6042889,2026-12-27,6042889,.ci/run in a clean clone on three threads alone on the machine (9 of 9 passed; function 307 s beside place 716 s; early sign-off 207 s),,,,,,,,
ci_ece03b8,2026-12-28,ece03b8,.ci/run in a clean clone on three threads beside a detailed routing on twelve (9 of 9 passed in 1779 s; function 546 s; early sign-off 404 s),,,,,,,,
ci_acbf438,2026-12-28,acbf438,.ci/run in a clean clone on eight threads alone on the machine (9 of 9 passed in 1112 s; function 242 s; place 988 s; early sign-off 110 s),,,,,,,,
