Runs 43 to 56: the 1066.7 MHz grade, and release 2.0
=====================================================

Release 2.0 closes the block at 1066.7 MHz (0.9375 ns) with release 1.4's function and signs the same layout off
at 800 MHz (specification, Release 2.0: the 1066.7 MHz grade). Every run below is from the branch that became
main, at eight threads, from an empty build folder unless it says otherwise.

The fold
--------

Commit 14319ad folds release 1.4 into the RTL. The folded ``rtl/`` was compared with release 1.4's patched copy:
the files under ``rtl/`` of commit c2ed0d6 with the whole of ``eco/rtl.patch`` applied, against the folded files::

    $ diff -r patched/rtl rtl
    diff -r patched/rtl/files.f rtl/files.f
    1,34c1,34
    < clock_gate.v            > rtl/clock_gate.v
    ...                       (the same 34 names, with and without the folder)

So every folded file equals the patched copy apart from the file list, which keeps the names that the locked
``tb/bench.mk`` reads. ``tb/`` with ``eco/bench.patch`` applied equals the locked bench apart from its ``pending``
file, which it does not hold, and sign-off's lock check passed (3 of 3 items) on the 1066.7 MHz configuration.
``make bench`` passed 12 of 12 runs on the folded tree at 0.9375 ns, and sign-off's design check passed 14 of 14
items without the allowance for ``seq_data[23:19]``.

Run 43: measurement at 0.9375 ns
--------------------------------

Commit 77fceeb: the folded RTL through synthesis, placement and the clock tree with release 1.4's flow, the
constraints at 1066.7 MHz and nothing else changed. Before the tree stage's repair, setup at SS read -27.5 ps on
151 endpoints; after it +18.4 ps, with hold at FF +14.2 ps and 136,499 cells. ``make endpoint-slack`` read every
endpoint (68,102) on the tree stage's database with placement parasitics, at SS in the functional mode:

==============  =========  =======  ===============  ===========
Class           Endpoints  Failing  Under +40 ps     Worst (ps)
==============  =========  =======  ===============  ===========
between units   44,134     0        33               +18.4
inside a unit   21,458     0        59               +28.1
gate enables    2,028      0        0                +113.7
from ports      253        0        0                +61.5
to ports        228        0        0                +68.4
port to port    1          0        1                +34.1
==============  =========  =======  ===============  ===========

By the unit of the endpoint (``scripts/endpoint_units.py``: the first two levels of its instance path), the units
whose worst endpoint lies under
+120 ps::

    unit (endpoint's)                endpoints  under40  worst_ps
    u_cost.u_merged_of                     237        4      18.4
    u_stage_b.u_build_ll                 14385       15      28.1
    u_cost.u_merged_ll                     237        1      30.3
    u_cost                                 738        6      30.8
    u_stage_b.u_build_ml                 15459       10      31.4
    u_stage_a.select                      3365       28      31.5
    u_cost.u_chunk_ml                      177        3      31.7
    u_stage_a.normalize_ml                3127        6      32.9
    u_block_ll                             566        3      33.1
    u_stage_b.u_build_of                  8335        4      33.4
    u_stage_a.normalize_ll                2330        3      33.5
    u_stage_b.u_desc_of                    463        2      33.8
    u_cost.u_chunk_ll                      177        1      33.9
    u_stage_a.normalize_of                2136        3      34.1
    (port)                                 229        1      34.1
    u_stage_b.u_streamer                  1518        2      37.7
    u_block_of                             566        0      42.3
    u_block_ml                             566        0      42.3
    u_cost.u_chunk_of                      177        0      48.2
    u_stage_b.u_desc_ll                    463        0      54.2
    u_stage_b.u_desc_ml                    463        0      59.0
    u_stage_b.u_transform_ll               312        0      60.2
    u_cost.u_merged_ml                     237        0      60.3
    u_splitter                             280        0      61.5
    u_stage_b.u_transform_ml               312        0      62.4
    u_stage_a                              454        0      65.7
    u_stage_a.divider                      148        0      66.5
    u_stage_b.u_ctrl                       157        0      72.9
    u_stage_b.u_transform_of               312        0      80.1
    u_cnt_core                             358        0      89.1
    u_chunk_ml                            3342        0     108.5
    u_intake                                46        0     111.1
    u_chunk_ll                            2271        0     113.3

The other units' worst endpoints lie at +133 ps or more (the single endpoints of the clock gates' enables among
them). The late endpoints spread over more than thirty unit pairs: ``u_block_of`` to ``u_cost.u_merged_of`` (+18.4 ps),
the builders' lanes (+28.1 ps in ``u_build_ll``), the cost estimator, stage A's price terms, the normalizers. The
registers' clock arrivals at SS spanned 397.0 to 421.5 ps, and the SRAM clock pins 427.8 to 452.3 ps. The worst
port input was the closing flag: ``seq_data[17]`` to ``u_splitter.pass_state[0]`` at +61.5 ps. The 20 worst paths
lost 14.8 to 42.7 ps to the tree (``scripts/clock_cost.py``: late launch less early capture less reconvergence
credit), and the worst path carried three hold buffers on a histogram register's output, ahead of its split into
the cost path and a macro's write data (sixth review, F2).

The 20 worst endpoints, with what the tree takes from each path (``scripts/clock_cost.py``)::

    slack  clock cost  start -> end (the 20 worst endpoints at SS, run 43)
    +18.4        42.6  u_block_of.count_inverted[7] -> u_cost.u_merged_of.logarithm_inverted[1]
    +24.2        42.7  u_block_of.count_inverted[7] -> u_cost.u_merged_of.logarithm_inverted[3]
    +26.1        42.6  u_block_of.count_inverted[7] -> u_cost.u_merged_of.logarithm_inverted[4]
    +28.1        35.5  u_stage_b.u_build_ll.key_x_wide[70] -> u_stage_b.u_build_ll.key_y_wide[128]
    +29.6        35.5  u_stage_b.u_build_ll.key_x_wide[70] -> u_stage_b.u_build_ll.key_y_wide[148]
    +30.3        15.9  u_cost.u_merged_ll.carry3[0] -> u_cost.u_merged_ll.term[23]
    +30.8        18.4  u_cost.chunk_sum_inverted[0] -> u_cost.chunk_total_terms[22]
    +31.0        14.8  u_cost.totals[5] -> u_cost.greater[31]
    +31.4        25.4  u_stage_b.u_build_ml.norm_copy[505] -> u_stage_b.u_build_ml.key_x_wide[158]
    +31.5        34.9  u_stage_a.select.price[2].cost.repeat_left_sum[0] -> u_stage_a.select.price[2].cost.repeat_price[29]
    +31.6        36.8  u_stage_b.u_build_ll.key_group_regs[1].keys[83] -> u_stage_b.u_build_ll.build_lane[3].symbol_4[1]
    +31.7        22.3  u_cost.u_chunk_ml.sum3[0] -> u_cost.u_chunk_ml.term[22]
    +32.0        21.8  u_stage_a.select.price[2].cost.repeat_price[1] -> u_stage_a.select.symbols[15]
    +32.0        22.1  u_stage_a.select.price[2].cost.repeat_price[1] -> u_stage_a.select.symbols[16]
    +32.1        21.9  u_stage_a.select.price[2].cost.repeat_price[1] -> u_stage_a.select.symbols[12]
    +32.4        18.1  u_stage_b.u_build_ml.mask_bit[13].live.bit_q -> u_stage_b.u_build_ml.skip_before[4]
    +32.4        20.0  u_stage_a.select.price[0].cost.repeat_left_carry[0] -> u_stage_a.select.price[0].cost.repeat_price[28]
    +32.6        26.9  u_stage_b.u_build_ml.build_lane[0].value_3_inverted[3] -> u_stage_b.u_build_ml.build_lane[0].symbol_4[2]
    +32.8        34.8  u_stage_a.select.price[2].cost.repeat_left_sum[0] -> u_stage_a.select.price[2].cost.repeat_price[23]
    +32.8        21.3  u_stage_b.u_build_ll.norm_copy[109] -> u_stage_b.u_build_ll.key_x_wide[118]

Run 44: the same flow to the routed layout
------------------------------------------

The same commit through routing, the ECO stage and the views. The flow read setup at +8.2 ps after global route's
repair, which aimed at +55 ps, and +15.4 ps on the final layout, with hold at FF +17.2 ps and 143,897 cells. Its
worst path was the through arc from ``seq_data[17]`` to ``seq_ready``, which the flow times without reconvergence
credit on the reference register's clock. Sign-off's slack and clock checks on this layout
(``--only slack,clocks``, 1,475 s for the slack check) read setup at SS at **+61.4 ps**, on
``u_stage_b.u_build_ml.key_y_wide[138]``: the unchanged flow already met the release target of +40 ps in sign-off.
The levers below were chosen from the flow's figures, before this reading came in.

The layout held 12,983 hold buffers. ``scripts/hold_causes.py`` counted them by cause:

==============================  ======  =======  =====
Cause                           Chains  Buffers  Share
==============================  ======  =======  =====
scan hop                        8,351   9,761    75.2%
port input                      9       59       0.5%
macro input                     161     496      3.8%
register to register, 2 leaves  94      142      1.1%
through logic to a register     728     1,121    8.6%
other (a flop output into       542     1,404    10.8%
logic, or SI and logic both)
==============================  ======  =======  =====

Almost every scan hop that needed hold delay joined two leaves (9,597 buffers). The chains are stitched by
location before the tree exists, so a chain crossed from one leaf to another every few flops.

Run 45: SLVT in setup repair
----------------------------

Commit 0745d00 lets the setup repair of the tree stage, of global route and of the ECO stage take SLVT logic
cells. The tree stage reached +23.0 ps (run 43: +18.4). At global route, setup read +10.7 ps before repair and
+2.1 ps after it: the hold repair that follows the setup repair took the slack back, on buffers that sit on flop
outputs shared with setup-critical logic. The ECO stage brought the final layout to +27.0 ps, hold at FF +17.0 ps,
144,020 cells, 3,698 of them SLVT and 13,122 hold buffers (74.6% on scan hops).

Run 46: scan chains ordered by leaf
-----------------------------------

``flow/scan_order.tcl`` on run 45's placed database, through the tree stage and global route only. Once the tree is
built, each chain keeps its flops, its first and its last flop, and takes the flops in between leaf by leaf::

    SCAN order by leaf: 23883 SI pins moved in 16 chains; hops between leaves 20467 before, 4349 after;
                        2 unloaded buffers removed

Global route's repair then reached +29.4 ps (run 45: +2.1 ps), with 134,086 cells against 141,501 at the same
stage. The flow's worst path was again the through arc, at +26.7 ps before its last stage.

Run 47: hold repair told to keep the setup margin
-------------------------------------------------

The same start as run 46, with global route's hold repair given ``-setup_margin 55``. It read the same +29.4 ps and
the same cell count, so the option was not kept.

Run 48: the layout of release 2.0
---------------------------------

Commit 9dec474: the folded RTL with the splitter's change (specification, Release 2.0, RTL changes), SLVT in setup
repair and the scan order by leaf, from an empty build folder (6 minutes 2 seconds to the views). Each chain's hops
between leaves fell from 20,269 to 4,292. The flow read:

=================================  =========  =========  ====================================
Stage                              Setup      Hold (FF)  Cells
=================================  =========  =========  ====================================
tree, before repair                -46.3 ps   -43.6 ps   132,118
tree                               +20.9 ps   +14.4 ps   133,582
global route                       +9.0 ps    +15.0 ps   136,486 (worst: the through arc)
detailed route                     +1.8 ps    +12.0 ps   136,486
ECO stage, final                   +55.4 ps   +14.8 ps   138,163
=================================  =========  =========  ====================================

Every class of endpoint met +55 ps on the routed layout with its extracted parasitics (``make endpoint-slack`` on
the final database): between units +56.9 ps, inside units +55.4 ps, from ports +56.7 ps (``tbl_ready``), the through
arc +60.8 ps, gate enables +145.2 ps, to ports +127.1 ps. The registers' clock arrivals at SS span 298.6 to
344.0 ps on the routed tree. The 20 worst paths lose 4.5 to 56.0 ps to the tree, the most on port paths, which the
flow times without reconvergence credit.

The closing flags (G2 of the plan's review) read +107.5 ps from ``seq_data[18]`` and +108.0 ps from ``seq_data[17]``
into the splitter's registers, and +60.8 and +61.4 ps to ``seq_ready``.

Hold buffers fell to 6,623 (run 44: 12,983; release 1.4: 14,306):

==============================  ======  =======  =====
Cause                           Chains  Buffers  Share
==============================  ======  =======  =====
scan hop                        2,656   3,286    49.6%
port input                      10      51       0.8%
macro input                     177     472      7.1%
register to register, 2 leaves  75      112      1.7%
through logic to a register     1,242   1,561    23.6%
other                           329     1,141    17.2%
==============================  ======  =======  =====

Of the scan hops that still need delay, 3,055 buffers join two leaves (the hops between leaf groups of a chain)
and 172 lie on one leaf. SLVT cells are 9,419 of the cells (6.8%, limit 28%).

Equivalence of release 1.4's RTL with the new netlist. The splitter's change keeps the function, which
equivalence with release 1.4's folded RTL (commit 14319ad) proves: the equivalence checker's job of the project
(``tools/``), with that RTL as the reference and run 48's stitched netlist (``build/flow/6_scan_chains.v``) as the
candidate, ended equivalent (exit 0), with the 11 macros compared at their pins.

The bench passed 12 of 12 runs at 0.9375 ns and at 1.25 ns on the changed RTL.

Run 49: where release 1.3's extra hold buffers came from
--------------------------------------------------------

Release 1.3's routed netlist holds 14,306 hold buffers, 4,072 more than release 1.1's (10,234), which no record had
traced. Release 1.1 was rebuilt from its commit b296e50 in a clone of its own at four threads (4.5 minutes); it gave
exactly the recorded 10,234. ``scripts/hold_causes.py`` on both layouts:

==============================  ===========  ===========  ======
Cause                           Release 1.1  Release 1.3  Change
==============================  ===========  ===========  ======
scan hop                        8,664        10,726       +2,062
port input                      14           31           +17
macro input                     234          427          +193
register to register, 2 leaves  92           68           -24
through logic to a register     598          1,488        +890
other                           632          1,566        +934
total                           10,234       14,306       +4,072
==============================  ===========  ===========  ======

Both layouts have 32,589 scan hops, of which 20,218 and 20,310 join two leaves, on 2,860 and 2,847 leaf nets, so
the hops did not change; more of the same hops failed hold. The stage logs put the difference in global route:

===============  ===========  ===========
Stage            Release 1.1  Release 1.3
===============  ===========  ===========
clock tree       5,980        6,125
global route     1,824        5,698
ECO stage        2,429        2,483
===============  ===========  ===========

and the stage's hold before repair read -6.8 ps at FF on 5 endpoints for release 1.1 and -29.8 ps on 425 for
release 1.3, from trees that both read +14.8 ps. Global route alone was then run again on each release's tree
database. Each reproduced its count (1,824 and 5,698). Release 1.3's script with the setup margin of release 1.1
(10 ps for 55) gave 5,958, and release 1.1's with 55 gave 1,823, so the margin is not the cause. Release 1.1's
script on release 1.3's tree gave 2,447: release 1.3's script reads the SDC only after the first global route
(commit 7186ca8), so the router routes the clock nets as plain signals, and the hold repair after it sees
estimated clock wires that make the leaves' skew larger (on one macro clock path, 85.9 ps through a leaf stage
against 39.0 ps with the SDC read first). That order accounts for about 3,250 of the 4,072; the changed tree
database (spare cells, the tree stage's changes) for about 620; the tree and ECO stages for the rest. Commit
9eef798 reads the SDC before the first global route too, and keeps the second reading on the routes' parasitics.

Run 50: the SDC read before global route
----------------------------------------

On run 48's tree, global route with the SDC read first read hold at FF at -3.7 ps on 2 endpoints before repair
(run 48: -25.6 ps on 103; release 1.3: -29.8 ps on 425) and setup at +14.9 ps (run 48: -9.9 ps), put in 1,480 hold buffers instead of 2,863, and
reached +60.9 ps of setup after repair, against +9.0 ps.

Run 51: the layout of release 2.0
---------------------------------

Run 50's layout failed the project's spare-cell check: the tree stage had hung two spare flip-flops
(``spare_c3r11_dff_0`` and ``_1``) on the nearest leaf net, which was a ring_clk leaf by the ring node, and the
spares belong on the core clock's tree. The stage now takes only the leaves of core_clk registers (commits
4fe9a50 and 90d096f; the first matched the registers by their timing names and found only 115 of the leaves,
which put a spare 116.3 um from its leaf's driver, so it was stopped and the second matches them by the database's
names). Run 51 hangs the 188 spare flip-flops on the nearest of 2,867 core_clk leaf nets, at most 28.4 um from the
leaf's driver, and is otherwise run 50 to the stage: the same figures up to global route, and

=================================  =========  =========  ====================================
Stage                              Setup      Hold (FF)  Cells
=================================  =========  =========  ====================================
tree                               +20.9 ps   +14.4 ps   133,582
global route                       +60.9 ps   +15.0 ps   135,104
detailed route                     +64.9 ps   +10.3 ps   135,104
ECO stage, final                   +28.5 ps   +17.1 ps   137,202 (worst: the through arc)
=================================  =========  =========  ====================================

The ECO stage mends hold at FF from +10.3 to +17.1 ps and the hold repair's buffers take the through arc from
``seq_data[17]`` to ``seq_ready`` to +28.5 ps in the flow's timing, which gives that path no reconvergence credit
on its reference register's clock (the 20 worst register paths start at +65.6 ps). The spare-cell check passes
(94 clusters, 3,312 cells, 1.51% of the standard-cell area, every cell within 23.38 um of a cluster), and the chain
trace finds 16 chains with 32,614 scan flops, lengths 218 to 2,160, and the 188 spare flops outside them.
``make check-views`` reads the views against both grades' budgets with 0 mismatches; ``make check-port-clocks``
passes against the regenerated table (seq 316.6 ps, desc 313.0 ps, tbl 315.7 ps mean at SS). This is the layout
that the whole sign-off runs below take.

``make endpoint-slack`` on run 51's routed database with its SPEF: between units +64.9 ps, inside units +73.8 ps,
from ports +81.6 ps, gate enables +147.1 ps, to ports +135.6 ps, and the through arc +28.4 ps without reconvergence
credit. The closing flags (G2) read +81.6 ps from ``seq_data[17]`` and +82.0 ps from ``seq_data[18]`` into the
splitter's registers, and +28.4 and +29.3 ps to ``seq_ready`` in the flow's timing. The registers' clock arrivals at
SS span 295.9 to 340.6 ps, and the 20 worst paths lose 0.4 to 50.5 ps to the tree.

Run 52: the first whole sign-off at 1066.7 MHz, killed by the machine's memory
------------------------------------------------------------------------------

``SIGNOFF_ARGS=--record make signoff`` on run 51's layout (commit 9dc4f44), at eight jobs. Every check that
finished passed: lock, rebuilt, size, structure, design (14 items, no allowance for ``seq_data[23:19]``), placement,
equiv, bench (16 items), coverage, lvs, crossings, grid, gatesim (24 items), rtl, drc (the default draw), mutants,
power, macros, parasitics, electrical, slack (36 items), corners, exceptions, constrained, clocks, sdc and ir. Its
timing reports read setup at SS at +74.0 ps and hold at FF at +16.7 ps in the functional mode. After 55 minutes,
with the 800 MHz configuration's whole run and two DRC draws started beside it, the machine ran out of memory and
killed the sign-off process (14.8 GB resident) before it wrote its verdict and report, so the run has no verdict,
no figures and no record; its remaining checks (routing, levels, goals, faults, record) did not run. The project's
own checks, which ``make signoff`` runs after it, passed 16 of 16 on run 51's layout, the port-clock check against
the regenerated table among them. From here on one whole sign-off runs at a time, with at most the DRC draws beside
it.

Runs 53 and 54: whole sign-off of run 51's layout with ``--record``
--------------------------------------------------------------------

Both from commit 35ee9b7 (run 51's layout and views; the later commits change documents and records only), one
after the other, with DRC draws beside them. Run 53: ``signoff run signoff/fse_table_stage.toml -j 6 --record``
(the 800 MHz configuration), 71 minutes. Run 54: ``SIGNOFF_ARGS=--record SIGNOFF_JOBS=6 make signoff``
(the 1066.7 MHz configuration, then the project's own checks), 68 minutes. Both wrote their figures to
``runs/signoff.csv``::

    run 53: SIGNOFF PASS fse_table_stage: 29 passed; not applicable: frozen, antenna, levels, faults, record
    run 54: SIGNOFF PASS fse_table_stage_1067: 29 passed; not applicable: frozen, antenna, levels, faults, record
            own checks: 16 passed, 0 failed

Before and after, against release 1.4 (run 41, 800 MHz):

======================================  ====================  ====================  ====================
Figure                                  Release 1.4, run 41   Run 54, 1066.7 MHz    Run 53, 800 MHz
======================================  ====================  ====================  ====================
core_clk period                         1.25 ns               0.9375 ns             1.25 ns
setup at SS, worst                      +91.0 ps              +74.0 ps              +166.9 ps
setup at SS, register paths             --                    +74.0 ps              +283.6 ps
setup at SS, through arc to seq_ready   --                    +79.4 ps              +166.9 ps
hold at FF                              +14.9 ps              +16.7 ps              +16.7 ps
port register skew (SS)                 21.1 ps               15.0 ps               15.0 ps
shift mode setup at SS                  +910.6 ps             +644.5 ps             +957.0 ps
workload power at TT                    38.70 mW              42.31 mW              39.03 mW
leakage                                 --                    1.61 mW               1.61 mW
IR drop, VDD and VSS                    0.76%, 1.15%          0.81%, 1.19%          0.76%, 1.16%
synthesized cells (sign-off's count)    116,351 (patched)     118,799               118,799
placed cells                            141,931               137,202               137,202
hold buffers                            14,306                5,678                 5,678
SLVT cells                              0                     10,222 (7.45%)        10,222 (7.45%)
utilization, routed                     54.5%                 53.9%                 53.9%
wire length                             --                    918,445 um            918,445 um
coverage, lines and branches            2,016/2,016, 874/875  2,025/2,025, 890/891  2,025/2,025, 890/891
mutants, all and control                27/30, 20/20          27/30, 20/20          27/30, 20/20
close to descriptor, worst              386                   386                   386
bench sequences per kcycle              1,000                 1,000                 1,000
DRC violations                          0                     0                     0
======================================  ====================  ====================  ====================

The worst setup path at 1066.7 MHz is ``u_stage_a.pass_counts[2]`` to ``u_stage_a.normalize_ll.sum1_inverted[11]``
(+74.0 ps); the closing flags' path ``seq_data[17]`` to ``u_splitter.count_bank[2]`` lies above it at SS (the flow read it
at +81.6 ps, run 51; sign-off names it as the worst register path at FF, +296.8 ps, and at SS at 800 MHz, +283.6 ps),
and the through arc to ``seq_ready`` reads +79.4 ps. Hold at FF is least on a scan hop inside ``u_stage_b.u_desc_ll`` (+16.7 ps). The block's own
power (standard cells and the macros' Liberty clock power) is 14.81 mW at 1066.7 MHz, 13.9 pJ a sequence, against
14.0 pJ for release 1.4 at 800 MHz; of the 42.31 mW, 1.61 mW is leakage, 1.42 mW of it in the macros' Liberty
views and 0.123 mW in the SLVT cells (``scripts/leakage_by_vt.py``).

DRC. Run 53's draw (the default) and draws with ``--seed`` 2 to 7 on run 51's layout, each ``signoff run
signoff/fse_table_stage_1067.toml -j 3 --only drc --seed N`` with its own ``--out``, all passed with 0 violations,
116 windows each; together they checked 384 of the 580 windows (``scripts/drc_windows.py``), against at least 376.

Runs 55 and 56: release runs from a clean clone
-----------------------------------------------

A clean clone of commit e6a203d (the run records and recorded figures of runs 53 and 54 included), with an empty
build folder and the locked limits beside it. ``make signoff`` rebuilt run 51's layout from the committed files in
about 6 minutes to the same DEF, byte for byte (SHA-256 6424e64dd63f9207...), then ran the 1066.7 MHz
configuration with ``--release`` at four jobs (run 55); ``make signoff-800`` started four minutes later in the same
clone, once the layout stood, at four jobs (run 56).

Run 56 (800 MHz)::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS fse_table_stage: 30 passed; not applicable: frozen, antenna, levels, faults

with the figures of run 53 (setup at SS +166.9 ps on the through arc and +283.6 ps on register paths, hold at FF
+16.7 ps, 39.03 mW, IR drop 0.76% and 1.16%), within the record comparison's 2%. It took 87 minutes beside run 55.

Run 55 (1066.7 MHz) passed lock, rebuilt, size, structure, design, crossings, equiv, placement, coverage, bench, rtl
and grid, and was then killed by the machine's memory: its sign-off process held 22.5 GB when the kernel stopped it,
with run 56's process at about 15 GB beside it. Each whole run's own process grows to that size near its end, so two
whole runs do not fit in the machine's 47 GB side by side. ``make signoff`` went on to the project's own checks,
which passed 16 of 16 on the clone's layout. The release run at 1066.7 MHz from a clean clone therefore stays open;
it is to be run alone. Run 54, from the same commit's layout and configuration, is its whole run with ``--record``.
