Runs 31 to 37: spare cells, the flow fixes that waited for a layout, and release 1.3
=====================================================================================

Release 1.3 makes the base layers ready for metal-only ECOs. A flow stage now puts a cluster of spare
cells at each point of a 24 um grid before global placement (specification, Spare cells), and the
layout carries the three flow fixes found since release 1.1: the functional SDC read after the
parasitics, the scan inputs' delay buffers derived again, and the memory LEFs in the GDS stage's
inputs. The RTL, ports, memory map, die, pin order, macro places and limits do not change; synthesis
gives the same 115,783 cells (115,772 as sign-off counts them). Runs 31 to 35 are layouts, every one
rebuilt from the floorplan on at eight threads in 5 to 8 minutes; run 36 is the whole sign-off of run
35's layout with ``--record``, and run 37 the release run from a clean clone.

Run 31: spare cells, the SDC after the parasitics, no scan-input delay buffers
------------------------------------------------------------------------------

Commits 7186ca8 and 41dbf6a. The spare-cell stage (``flow/spare_cells.tcl``, ``make spares``, between
the scan swap and global placement) found free segments for 89 clusters, 19 of them moved up to
1.6 um from their grid points off taps and macro halos, and skipped the 7 grid points over a macro or
its halo: 3,135 cells, 343.9 um2. Chain stitching counted 178 spare flip-flops outside the chains, and
both modes' constraint checks at that stage passed with them (every endpoint constrained, every
register clocked). A probe on run 26's stitched database had shown why the flip-flops' clocks must be
on a clock net: with its clock pin tied low, a spare flip-flop is the one line of ``check_setup``
("There is 1 unclocked register/latch pin"), while one on ``core_clk`` with a tied data input adds
none.

Every stage from the clock tree on now reads the functional SDC after its parasitics
(``flow/func_sdc.tcl``), and the two delay buffers after each core scan input are gone. The final
stage prints the worst hold at FF from the core clock's inputs. The layout closed at +61.4 ps setup
and +15.0 ps hold at FF (flow) with 140,900 cells. The spare-cell check put the farthest cell 29.2 um
from a cluster, in the channel between the two columns of state-table macros, where the column of grid
points at x = 60 um had no cluster.

Run 32: a cluster beside the macro where one fits; the tree with spare sinks
----------------------------------------------------------------------------

A grid point over a macro now gets its cluster at the nearest free place within 12 um, and only one
with none is left empty: 94 clusters (5 beside the state-table and transform macros, 2 grid points
empty), 3,312 cells, 363.5 um2, the farthest cell 23.4 um from a cluster. The layout closed at
+72.3 ps setup and +15.1 ps hold at FF (flow).

The spare flip-flops were sinks of the tree build, and the tree grew: 3,532 buffers and 9 levels, and
the project's port clock check failed against the published table, 363.2 ps mean insertion at SS on
the sequence link's registers against 305.4 ps (run 26), with 7 buffer stages instead of 6. The clock
tree stage run again on run 32's placed database with the 188 spare clock pins disconnected built
3,245 buffers and 8 levels, with the tree's latency from 167.5 to 393.1 ps at SS instead of 209.1 to
464.4 ps. A whole sign-off of run 32 was stopped once the layout changed; before that it passed
structure (7 of 7, the same 6 listed unread inputs as before), equivalence (6 of 6), placement, LVS
(7 of 7) and bench, so the spare cells need no entry in the sign-off configuration.

Runs 33 and 34: the spare flip-flops on a leaf net after the build
------------------------------------------------------------------

Run 33 took the spare clock pins off the clock net for the build and hung each on the nearest ungated
leaf net afterwards. Most registers sit behind clock gates, so the tree has only 83 ungated leaves: the
nearest lay 20.5 um from a spare for half of them and up to 124.3 um. The run was stopped at its ECO
stage. Run 34 (commit 316bc2a) takes the nearest leaf net of any kind, the output of a leaf buffer or
clock gate that clocks registers: 2,847 of them, at most 33.0 um from the leaf's driver. The tree has
3,245 buffers and 8 levels again. The layout closed at +42.8 ps setup at SS in the flow: one adder path
in ``u_stage_b.u_build_ml`` (``norm_copy[21]`` to ``key_x_wide[38]``) with 54 ps of clock skew
against it, on a leaf without a spare flip-flop. Fewer than ten endpoints lay below +60 ps.

Run 35: setup repaired to the release target, the layout of release 1.3
-----------------------------------------------------------------------

Global route and the ECO round now repair setup below 55 ps, the specification's +50 ps release target
with 5 ps for routing, and the ECO round also runs when the routed design reads less than +50 ps
(commit 522a6c8). Stages of run 35 (flow figures, ps)::

    STAGE 8_cts          setup_wns_ps 46.8 hold_wns_SS_ps 32.9 hold_wns_FF_ps 14.8 cells 133650 cell_area_um2 23770 utilization_pct 53.2
    STAGE 9_global_route setup_wns_ps 82.1 hold_wns_SS_ps 38.6 hold_wns_FF_ps 15.0 cells 139448 cell_area_um2 24283 utilization_pct 54.2
    STAGE 10_route       setup_wns_ps 85.2 hold_wns_SS_ps 13.6 hold_wns_FF_ps 6.9  cells 139448 cell_area_um2 24283 utilization_pct 54.2
    ECO 2645 cells new, resized or moved, 324 nets to route again
    STAGE 12_final       setup_wns_ps 85.2 hold_wns_SS_ps 38.6 hold_wns_FF_ps 15.2 cells 141931 cell_area_um2 24468 utilization_pct 54.5
    TIMING core_clk inputs: hold at FF 21.6 ps

The final DEF's SHA-256 begins d99230c07ea40050. The spare-cell check passes: 94 clusters, 3,312
cells, 363.5 um2, 1.49% of the 24,468 um2 of standard cells (1.51% of the cells other than spares),
every standard cell within 23.4 um of a cluster, 6,364 spare inputs on 470 tie nets, 2,842 spare
outputs unconnected, the 188 flip-flops on 101 clock nets that reach ``core_clk``. The GDS stage of run
31 merged the memory LEFs on the first invocation in the empty build folder (its LEF list names them),
and a second invocation rebuilt nothing.

Run 36: the whole sign-off with ``--record``
--------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on run 35's build, started at commit 84c273c, eight jobs, 58
minutes with the own checks. The bench's new checks and the new writes of its ``ring_config`` run were
merged into the checkout 19 minutes into the run, so its bench and coverage checks ran on release
1.2's bench and its later function checks on the bench as it stood when each began; run 37 repeats
them all on the merged bench::

    PASS  structure    7 of 7 items passed, 79 s
    PASS  equiv        6 of 6 items passed, 234 s
    PASS  lvs          7 of 7 items passed, 572 s
    PASS  rtl          7 of 7 items passed, 1252 s
    PASS  crossings    8 of 8 items passed, 1490 s
    PASS  gatesim      24 of 24 items passed, 1498 s
    PASS  drc          3 of 3 items passed, 1865 s
    PASS  slack        36 of 36 items passed, 2102 s
    PASS  mutants      2 of 2 items passed, 2106 s
    PASS  power        4 of 4 items passed, 2180 s
    PASS  constrained  19 of 19 items passed, 2622 s
    PASS  clocks       16 of 16 items passed, 2623 s
    PASS  sdc          23 of 23 items passed, 2623 s
    PASS  ir           2 of 2 items passed, 2796 s
    PASS  routing      6 of 6 items passed, 3395 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fse_table_stage: 29 passed; not applicable: frozen, antenna, levels, faults, record
    own checks: 16 passed, 0 failed

Every sign-off check took the spare cells without an entry: equivalence and the rtl check compare only
registers of the design, structure finds no new constant output, unread input or undriven net, LVS
traces every spare pin, the constrained check finds no unclocked register, and crossings and the
clock checks see the spare flip-flops as core_clk registers with constant data. The project's own
checks count the spare flip-flops apart in the chain trace (188 outside 16 chains of 32,605 flops)
and in the floorplan check, and the spare-cell check passes with its self-test.

The new tests of the bench were checked before their merge by sign-off's function checks on their own
commit c1862cb (four jobs): bench 16 of 16, coverage 2,009 of 2,009 lines and 870 of 871 branches,
mutants 27 of 30 and 20 of 20 in control logic, with the same three survivors as release 1.2. The
release run (run 37) repeats them on the merged bench.

Hold on the core clock's inputs, the flow beside sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst hold at FF from a core_clk input to a register is the same path in both: ``scan_in[11]``,
its two hold buffers and port buffer, to the scan input of
``u_stage_a.select.price[0].cost.repeat_left_carry[11]``. The flow's reading is its final stage's
(``flow/final.tcl``: both corners, the final database, the SPEF, then the functional SDC). Sign-off's
figure is its own (``timing/func/FF/sta.tsv``); the column beside it repeats the path in a session of
the router with sign-off's FF parasitics and its effective SDC of mode func at FF, in ns, one corner
loaded (ps):

====================================  ======================================  ======================================
Figure                                Flow, final stage                       Sign-off's parasitics and SDC
====================================  ======================================  ======================================
reference register of the budgets     ``u_build_ll.entry[288].position[6]``   ``u_build_ml.norm_copy[295]``
its clock arrival, early              169.05                                  172.13
data arrival at the scan input        225.32                                  227.82
capture clock at the flop, late       193.15                                  196.39
uncertainty, hold time                8.00, 1.78                              8.00, 1.71
slack                                 +22.39                                  +21.71 (sign-off: +21.64)
====================================  ======================================  ======================================

The two readings lie 0.75 ps apart; the registers that launch the budgets, chosen each on its own
parasitics, arrive within 3.1 ps of each other. On run 26 the flow's final stage, which read its SDC
before the SPEF, put its worst input-to-register path (``seq_data[12]`` to ``u_intake.in_of[0]``) at
+29.57 ps, where sign-off read +17.50 ps: 12.1 ps apart. The flow's line at 12_final, +21.6 ps, is the
through path from ``seq_data[18]`` to ``seq_ready``, an output hold check that sign-off reads at
+51.5 ps: at the output the flow takes no reconvergence credit for the reference register's clock
path, which both ends of the path share, and so reads it lower.

The two delay buffers after each core scan input are not put back: without them sign-off's hold at
FF on the scan inputs is +21.64 ps at worst (``scan_in[11]``), against the release target of +12.5 ps,
and the flow now repairs those inputs on the same reading. The comment in ``flow/cts.tcl`` says so.

Before and after
~~~~~~~~~~~~~~~~

============================================  ===============================  ===============================
Figure                                        Run 26 (releases 1.1, 1.2)       Run 35, sign-off of run 36
============================================  ===============================  ===============================
synthesized cells (sign-off)                  115,772                          115,772
placed cells, of them spare                   134,549, none                    141,931, 3,312
cell area, of it spare                        23,734 um2                       24,468 um2, 363.5 um2 (1.49%)
utilization, routed                           53.2%                            54.5%
setup at SS, sign-off                         +65.8 ps                         +90.5 ps
hold at FF, sign-off                          +14.4 ps                         +14.8 ps
power on the workload run at TT               38.68 mW                         38.70 mW (spare cells 0.016)
IR drop, VDD and VSS                          0.76%, 1.15%                     0.76%, 1.15%
hold buffers in the routed netlist            10,234                           14,306
delay buffers after the core scan inputs      30                               none
clock tree buffers (core_clk, ring_clk)       3,286, 18                        3,245, 17
port register skew at SS                      20.2 ps                          21.2 ps
core_clk inputs' hold at FF, flow             +29.6 ps                         +22.4 ps
core_clk inputs' hold at FF, sign-off         +17.5 ps                         +21.6 ps
============================================  ===============================  ===============================

The power figure is sign-off's; ``scripts/power_breakdown.py`` splits it as before (clock 4.25 mW,
sequential 1.92, combinational 0.72, macros 31.81, leakage 1.47 within them), and the spare cells'
rows of ``power/instances.tsv`` sum to 0.016 mW, 0.015 mW of it the flip-flops' clock pins.

The routed netlist holds 4,072 more hold buffers than run 26's. Before repair at global route, hold at
FF read -29.8 ps with 425 failing endpoints (run 26: -6.8 ps, 5), mostly register-to-register paths in
the table builders and paths into the state-table macros; run 32, with the same SDC order, read
-4.3 ps with 14. The difference follows the tree of each run and was not traced further; the hold
buffers take 0.061 mW in the power split.

Run 37: release 1.3 from a clean clone
--------------------------------------

A clean clone of commit c3b69e2 in ``/work``, beside the locked limits, with ``build`` a link to an
empty folder, ran ``make signoff`` (every stage, the GDS and the views, then sign-off with
``--release``, then the own checks), eight threads and jobs, 54 minutes in all. Every stage repeated
run 35's figures, and the final DEF equals run 35's byte for byte (SHA-256 d99230c07ea40050...). The GDS
stage's first invocation merged the 16 memory LEFs of the memory list; ``make gds`` run again in the
clone rebuilt nothing. Sign-off::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  bench        16 of 16 items passed, 282 s
    PASS  coverage     3 of 3 items passed, 562 s
    PASS  rtl          7 of 7 items passed, 1019 s
    PASS  mutants      2 of 2 items passed, 1687 s
    PASS  routing      6 of 6 items passed, 2873 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS fse_table_stage: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks: 16 passed, 0 failed

Its figures equal run 36's: setup +90.5 ps at SS, hold +14.8 ps at FF, 38.70 mW, IR drop 0.76% on VDD
and 1.15% on VSS, port register skew 21.2 ps at SS, shift setup +910.8 ps. On the merged bench:
coverage 2,009 of 2,009 lines and 870 of 871 branches (the else arm at ``rtl/streamer.v:78``), mutants
27 of 30 and 20 of 20 in control logic, with the survivors 6, 28 and 30 of release 1.2, each with its
reason in the verification plan. ``make bench`` passes 12 of 12 with the two checks inside the design
(ring write arrival at most 51 core_clk cycles, in ring_config, against 68; the closest histogram read
17 cycles after its symbol's write-back, in mark_after_split).

DRC draws
~~~~~~~~~

Sign-off's DRC deck runs on 116 of the die's 580 windows a run; runs 36 and 37 draw the same 116.
Draws with ``--seed`` 2 to 8 on run 35's build, each with its own ``--out`` (``--only drc``, three
jobs, two at a time beside the other runs), all passed; ``scripts/drc_windows.py`` counts the windows
that the record's draw and the draws up to each seed cover together:

====  =======================================  ===================
Seed  Result                                   Windows together
====  =======================================  ===================
--    run 36's draw: PASS, 3 of 3              116
2     PASS, 3 of 3 items, 1,379 s              191
3     PASS, 3 of 3 items, 1,366 s              258
4     PASS, 3 of 3 items, 1,418 s              301
5     PASS, 3 of 3 items, 1,299 s              338
6     PASS, 3 of 3 items, 1,240 s              364
7     PASS, 3 of 3 items, 1,246 s              382
8     PASS, 3 of 3 items, 1,275 s              397
====  =======================================  ===================

397 of 580 windows were checked at least once; the other 183 were checked only by the router's own
check and sign-off's routing check (0 violations).

CI
~~

CI (``.ci/run``, empty HOME) ran on a clean clone of commit b628f1e: 8 of 8 steps passed in 14
minutes. The steps are the model and its fault self-test, the project's bench with its two checks
inside the design (12 of 12), sign-off's function checks (lock, design, bench, coverage, mutants), the
flow through scan stitching with the floorplan check (188 spare flip-flops outside 16 chains of 32,605),
the own checks on its netlist and DEF (13 of 13; the spare-cell check reads 1.61% of the placed cell
area there, before the tree and repair buffers), equivalence of its netlist with the RTL (proved), and
the early sign-off.
