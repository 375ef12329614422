run,date,rtl,stage_reached,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cells,cell_area_um2,utilization_pct,record
1,2026-12-20,first full file list (196573 synthesized cells),floorplan,,,,,,,,,runs/01_macro_names.rst
2,2026-12-20,second revision (164540 synthesized cells),scan stitching,,,,,,,,,runs/02_chain_end.rst
3,2026-12-20,second revision (164540 synthesized cells),detailed placement,3.3,0.0,-4.5,0.100,,195214,28835,59.5,runs/03_first_placement.rst
4,2026-12-20,third revision (160621 synthesized cells),detailed placement,-7.1,-7.3,-4.9,,,191295,28218,52.9,runs/04_placed_outline.rst
5,2026-12-20,third revision (160621 synthesized cells),global routing (overflow),42.6,0.0,15.0,247222,,193851,28648,53.6,runs/05_scan_order_congestion.rst
6,2026-12-20,196d93b and working tree (159274 synthesized cells),GDS; sign-off stopped at 75 min,69.7,0.0,7.5,1,313,171512,26189,49.8,runs/06_first_routed.rst
7,2026-12-20,404642c (159811 synthesized cells),GDS; sign-off stopped before power and LVS,70.2,0.0,10.4,3,0,171790,26256,49.9,runs/07_grid_vias_ports.rst
8,2026-12-20,bb6ef86 (138029 synthesized cells),detailed placement,-15.3,-27.5,-9.1,,,144330,24179,46.7,runs/08_entry_gates.rst
9,2026-12-20,d933fec (138604 synthesized cells),GDS; whole sign-off FAIL (IR drop 5.5%),54.1,0.0,9.7,2,0,154743,25573,56.4,runs/09_routed_current_rtl.rst
10,2026-12-20,d933fec (138604 synthesized cells),GDS; whole sign-off PASS,51.7,0.0,12.5,6,0,154752,25573,56.4,runs/10_grid_pitch_whole_signoff.rst
11,2026-12-21,4883b29 (138083 synthesized cells),GDS; sign-off slack and clocks PASS (sign-off figures),84.0,0.0,11.1,6,0,153550,25390,56.0,runs/11_split_cancel_hold.rst
12,2026-12-21,4883b29 (138083 synthesized cells),GDS; hold margin 20 ps at global route; not kept (flow figures),74.2,0.0,13.1,6,0,160987,25949,57.0,runs/11_split_cancel_hold.rst
13,2026-12-21,4883b29 (138083 synthesized cells),GDS; ECO hold target 15 ps (flow figures),69.9,0.0,12.8,6,0,156179,25585,56.4,runs/11_split_cancel_hold.rst
14,2026-12-21,d933fec (138604 synthesized cells),GDS; sign-off IR PASS at 1.69% VDD and 2.08% VSS (flow figures),41.5,0.0,8.0,8,0,154733,25573,56.4,runs/14_macro_supply.rst
15,2026-12-21,4883b29 (138083 synthesized cells),GDS; whole sign-off PASS with --record; release 1.0 SIGNOFF PASS with --release,83.1,0.0,14.3,6,0,156178,25585,56.4,runs/15_release.rst
16,2026-12-21,4883b29 (138083 synthesized cells),no layout; power and cells of release 1.0 read from run 15 (85.28 mW at TT; 26.23 mW standard cells),83.1,0.0,14.3,6,0,156178,25585,56.4,runs/16_power_baseline.rst
17,2026-12-21,4883b29 (138083 synthesized cells),GDS and views; core inset one row at north and south; own checks 14 of 14 (flow figures),66.1,0.0,10.9,4,0,156657,25659,56.6,runs/17_core_inset.rst
18,2026-12-21,c89f147 (120799 synthesized cells),GDS; sign-off slack SS +108.8 ps and FF hold +15.7 ps; power ERROR and equiv FAIL: 416 scan enables inverted by the repair,108.8,0.0,15.7,3,0,141577,24565,54.7,runs/18_clock_gating.rst
19,2026-12-21,502efe6 (119203 synthesized cells),final stage stopped: 192 scan enables inverted (scan_en nets held from repair),,,,3,0,,,,runs/18_clock_gating.rst
20,2026-12-21,d9e11ee (115783 synthesized cells),final stage stopped: 224 scan enables inverted (setup repair with scan_en held),,,,3,0,,,,runs/18_clock_gating.rst
21,2026-12-21,d9e11ee (115783 synthesized cells),GDS and views; scan_en tree mended after each repair; own checks 14 of 14; equivalence of the final netlist proved (flow figures),49.7,0.0,16.3,3,0,135804,23836,53.4,runs/18_clock_gating.rst
22,2026-12-21,d9e11ee (115783 synthesized cells),whole sign-off of run 21's layout rebuilt (same DEF): electrical FAIL (scan_en root slew 0.95 ns); coverage ERROR (simulator fault); mutants OPEN 25 of 30; stopped after power (sign-off slack),55.5,0.0,13.4,3,0,135804,23836,53.4,runs/22_release_1_1.rst
23,2026-12-21,d9e11ee (115783 synthesized cells),final stage stopped: one SRAM clock gate output at 320.2 ps slew (scan_en tree repaired for slew),49.3,0.0,16.1,3,0,135860,23842,53.4,runs/22_release_1_1.rst
24,2026-12-21,d9e11ee (115783 synthesized cells),GDS and views; whole sign-off with --record: SIGNOFF OPEN (mutants pending); 38.68 mW at TT; release 1.1,65.7,0.0,10.5,3,0,134547,23737,53.2,runs/22_release_1_1.rst
25,2026-12-21,d9e11ee (115783 synthesized cells),GDS and views; one buffer after each core scan input; sign-off slack check alone: hold at FF +12.1 ps (scan_in[12]),66.0,0.0,12.1,3,0,134565,23737,53.2,runs/22_release_1_1.rst
26,2026-12-21,d9e11ee (115783 synthesized cells),clean clone of e023fce; two buffers after each core scan input; whole sign-off with --record: SIGNOFF OPEN (mutants pending); release 1.1,65.8,0.0,14.4,3,0,134549,23734,53.2,runs/22_release_1_1.rst
27,2026-12-21,d9e11ee (115783 synthesized cells),run 26's layout rebuilt at d7ef85f (same DEF); DRC draws with seeds 2 to 8 (397 of 580 windows with run 29's); sdc check alone without its note; the scan inputs' hold cause found,58.0,0.0,15.2,3,0,134549,23734,53.2,runs/27_release_1_2.rst
28,2026-12-21,d9e11ee (115783 synthesized cells),sign-off function checks of the bench with two phases: bench and coverage PASS; mutants 27 of 30 and 20 of 20 (failing only on its stale pending row),,,,,,,,,runs/27_release_1_2.rst
29,2026-12-21,d9e11ee (115783 synthesized cells),whole sign-off of run 27's layout with --record: SIGNOFF PASS (29 checks); own checks 14 of 14,65.8,0.0,14.4,3,0,134549,23734,53.2,runs/27_release_1_2.rst
30,2026-12-21,d9e11ee (115783 synthesized cells),clean clone of 0fd0499 (same DEF); whole sign-off with --release: SIGNOFF PASS (30 checks); own checks 14 of 14; release 1.2,65.8,0.0,14.4,3,0,134549,23734,53.2,runs/27_release_1_2.rst
31,2026-12-22,d9e11ee (115783 synthesized cells),GDS and views; 89 spare clusters (3135 cells); functional SDC read after the parasitics; no scan-input delay buffers; farthest cell 29.2 um from a cluster,61.4,0.0,15.0,3,0,140900,24381,54.3,runs/31_release_1_3.rst
32,2026-12-22,d9e11ee (115783 synthesized cells),GDS and views; 94 spare clusters (3312 cells); spare flip-flops as tree sinks: 3532 clock buffers and 9 levels; whole sign-off stopped after structure equiv placement lvs bench PASS,72.3,0.0,15.1,1,0,140078,24382,54.3,runs/31_release_1_3.rst
33,2026-12-22,d9e11ee (115783 synthesized cells),spare flip-flops on the nearest ungated leaf (83 leaves; up to 124 um away); stopped at the ECO stage,,,,,,,,,runs/31_release_1_3.rst
34,2026-12-22,d9e11ee (115783 synthesized cells),GDS and views; spare flip-flops on the nearest leaf net (at most 33 um); 3245 clock buffers and 8 levels; setup +42.8 ps in the flow,42.8,0.0,15.2,1,0,141889,24449,54.5,runs/31_release_1_3.rst
35,2026-12-22,d9e11ee (115783 synthesized cells),GDS and views; setup repaired to 55 ps at global route and in the ECO round; the layout of release 1.3,85.2,0.0,15.2,1,0,141931,24468,54.5,runs/31_release_1_3.rst
36,2026-12-22,d9e11ee (115783 synthesized cells),whole sign-off of run 35's layout with --record: SIGNOFF PASS (29 checks); own checks 16 of 16,90.5,0.0,14.8,1,0,141931,24468,54.5,runs/31_release_1_3.rst
37,2026-12-22,d9e11ee (115783 synthesized cells),clean clone of c3b69e2 (same DEF as run 35); whole sign-off with --release: SIGNOFF PASS (30 checks); own checks 16 of 16; release 1.3,90.5,0.0,14.8,1,0,141931,24468,54.5,runs/31_release_1_3.rst
38,2026-12-22,d9e11ee with eco/rtl.patch (116351 synthesized cells),ECO layout: 75 spares; snapshot bits on one named leaf 28 um from their spares; hold at FF +11.5 ps in the flow; 164 nets rerouted,85.3,0.0,11.5,,0,141931,24468,54.5,runs/38_release_1_4.rst
39,2026-12-22,d9e11ee with eco/rtl.patch (116351 synthesized cells),ECO layout of release 1.4: flip-flops on the spare nearest a permitted leaf driver; 166 nets released and 2 moved by the router; 0 router markers,85.4,0.0,15.2,,0,141931,24468,54.5,runs/38_release_1_4.rst
40,2026-12-22,d9e11ee with eco/rtl.patch (116351 synthesized cells),whole sign-off of run 39's layout on the ECO configuration with --record: SIGNOFF PASS (30 checks); frozen 0 cells changed and 168 nets rerouted; own checks 16 of 16,91.0,0.0,14.9,,0,141931,24468,54.5,runs/38_release_1_4.rst
41,2026-12-22,d9e11ee with eco/rtl.patch (116351 synthesized cells),clean clone of 6874e63 (same DEFs as runs 35 and 39); whole sign-off of the ECO configuration with --release: SIGNOFF PASS (31 checks); own checks 16 of 16; release 1.4,91.0,0.0,14.9,,0,141931,24468,54.5,runs/38_release_1_4.rst
42,2026-12-22,d9e11ee with eco/rtl.patch (116351 synthesized cells),ECO configuration with nets_rerouted at most 211 (400 at 6874e63); rebuilt layouts equal runs 35 and 39; frozen check alone: PASS 8 of 8 with 168 nets rerouted; with goals: 168 within 211,,,,,,,,,,runs/38_release_1_4.rst
43,2026-12-22,77fceeb folded release 1.4 (0.9375 ns),measurement: synthesis placement and tree at 0.9375 ns with release 1.4's flow; every endpoint met after the tree's repair; 93 under +40 ps over 30 unit pairs; closing flags +61.5 ps,18.4,0.0,14.2,,,136499,24005,53.7,runs/43_release_2_0.rst
44,2026-12-22,77fceeb folded release 1.4 (0.9375 ns),routed with the unchanged flow; flow +15.4 ps on the through arc; sign-off slack check +61.4 ps at SS; 12983 hold buffers (75% on scan hops),15.4,0.0,17.2,1,0,143897,24662,54.8,runs/43_release_2_0.rst
45,2026-12-22,0745d00 (0.9375 ns),SLVT in setup repair: global route +2.1 ps after hold repair took back setup; final +27.0 ps; 3698 SLVT cells,27.0,0.0,17.0,1,0,144020,24649,54.8,runs/43_release_2_0.rst
46,2026-12-22,0745d00 with flow/scan_order.tcl (0.9375 ns),scan chains ordered by leaf after the tree (tree and global route only): hops between leaves 20467 to 4349; global route +29.4 ps,29.4,0.0,15.0,1,,134086,23882,53.4,runs/43_release_2_0.rst
47,2026-12-22,as run 46,global route's hold repair given the setup margin of 55 ps: the same +29.4 ps; not kept,29.4,0.0,15.0,1,,134086,23882,53.4,runs/43_release_2_0.rst
48,2026-12-22,9dec474 splitter terms on take_close (0.9375 ns),layout with the RTL change; SLVT repair and scan order: final +55.4 ps; 6623 hold buffers; closing flags +107.5 ps; equivalence with release 1.4's RTL proved,55.4,0.0,14.8,1,0,138163,24180,54.0,runs/43_release_2_0.rst
49,2026-12-22,b296e50 and c3b69e2 (releases 1.1 and 1.3),trace of release 1.3's 4072 extra hold buffers: global route ran before the SDC was read (about 3250) and the tree database (about 620),,,,,,,,,runs/43_release_2_0.rst
50,2026-12-22,9eef798 (0.9375 ns),global route reads the SDC first: 1480 hold buffers at that stage against 2863; final +28.3 ps on the through arc and +65.6 ps on register paths; 5678 hold buffers,28.3,0.0,17.1,2,0,137218,24113,53.9,runs/43_release_2_0.rst
51,2026-12-22,90d096f (0.9375 ns),layout of release 2.0: spare flip-flops on core_clk leaves only (run 50 had two on a ring_clk leaf); final +28.5 ps on the through arc and +65.6 ps on register paths; spare-cell check passes,28.5,0.0,17.1,2,0,137202,24111,53.9,runs/43_release_2_0.rst
52,2026-12-22,9dc4f44 (0.9375 ns),whole sign-off of run 51 at 1066.7 MHz with --record killed by the machine's memory before its verdict (every finished check passed; setup +74.0 ps; hold +16.7 ps); own checks 16 of 16,74.0,0.0,16.7,,0,137202,24111,53.9,runs/43_release_2_0.rst
53,2026-12-22,35ee9b7 (1.25 ns),whole sign-off of run 51 at 800 MHz with --record: SIGNOFF PASS (29 checks); 39.03 mW; IR 0.76% and 1.16%,166.9,0.0,16.7,,0,137202,24111,53.9,runs/43_release_2_0.rst
54,2026-12-22,35ee9b7 (0.9375 ns),whole sign-off of run 51 at 1066.7 MHz with --record: SIGNOFF PASS (29 checks); 42.31 mW; IR 0.81% and 1.19%; own checks 16 of 16; DRC draws 384 of 580 windows,74.0,0.0,16.7,,0,137202,24111,53.9,runs/43_release_2_0.rst
55,2026-12-22,e6a203d clean clone (0.9375 ns),release run of the 1066.7 MHz configuration beside run 56: killed by the machine's memory after 12 checks had passed; own checks 16 of 16,,,,,,137202,24111,53.9,runs/43_release_2_0.rst
56,2026-12-22,e6a203d clean clone (1.25 ns),release run of the 800 MHz configuration: SIGNOFF PASS with --release (30 checks; record comparison passed),166.9,0.0,16.7,,0,137202,24111,53.9,runs/43_release_2_0.rst
57,2026-12-23,a0dbea2 (0.9375 ns),layout of release 2.1: the three mends at the ports laid out with release 2.0's flow; final +48.5 ps on the through arc and +73.8 ps on register paths; 6377 hold buffers; spare-cell check passes,48.5,0.0,16.9,,,140256,24392,54.4,runs/57_release_2_1.rst
58,2026-12-23,a0dbea2 with 7e49310 (0.9375 ns),whole sign-off of run 57 at 1066.7 MHz with --record: SIGNOFF PASS (29 checks); 42.19 mW; IR 0.80% and 1.28%; mutants 26 of 30 and 20 of 20,77.9,0.0,16.9,,0,140256,24392,54.4,runs/57_release_2_1.rst
59,2026-12-23,d5cee34 (0.9375 ns),bench gatesim coverage and mutants with --record on the final bench: 4 of 4 checks passed; coverage 2034 of 2034 lines and 896 of 897 branches; mutants 26 of 30 and 20 of 20,,,,,,,,,runs/57_release_2_1.rst
60,2026-12-23,d5cee34 (1.25 ns),sign-off checks of the 800 MHz configuration that give figures with --record (15 checks passed; drc lvs equiv rtl gatesim coverage mutants and crossings left to the release run); 38.93 mW; IR 0.75% and 1.16%,188.0,0.0,16.9,,,140256,24392,54.4,runs/57_release_2_1.rst
61,2026-12-23,d2f352a clean clone (0.9375 ns),release run of the 1066.7 MHz configuration: cut off when the machine shut down after its checks up to sdc had passed; no verdict,,,,,,,,,runs/57_release_2_1.rst
62,2026-12-23,6f7a390 (0.9375 ns),bench gatesim coverage and mutants on the bench with reset_first_take: cut off when the machine shut down before mutants; no verdict,,,,,,,,,runs/57_release_2_1.rst
63,2026-12-23,70fcd34 clean clone (0.9375 ns),release run of the 1066.7 MHz configuration: SIGNOFF PASS with --release (30 checks; record comparison passed); layout rebuilt byte for byte; mutants 27 of 30 and 20 of 20; own checks 16 of 16,77.9,0.0,16.9,,0,140256,24392,54.4,runs/57_release_2_1.rst
64,2026-12-23,70fcd34 clean clone (1.25 ns),release run of the 800 MHz configuration after run 63: SIGNOFF PASS with --release (30 checks; record comparison passed); mutants 27 of 30 and 20 of 20,188.0,0.0,16.9,,0,140256,24392,54.4,runs/57_release_2_1.rst
65,2026-12-24,053595c clean clone (0.9375 ns),release run of the 1066.7 MHz configuration for release 2.2 (bench phase of_log5_majority): SIGNOFF PASS with --release (30 checks; record comparison passed); layout rebuilt byte for byte; mutants 27 of 30 and 20 of 20; own checks 16 of 16,77.9,0.0,16.9,,0,140256,24392,54.4,runs/65_release_2_2.rst
66,2026-12-24,053595c clean clone (1.25 ns),release run of the 800 MHz configuration after run 65: SIGNOFF PASS with --release (30 checks; record comparison passed); mutants 27 of 30 and 20 of 20,188.0,0.0,16.9,,0,140256,24392,54.4,runs/65_release_2_2.rst
