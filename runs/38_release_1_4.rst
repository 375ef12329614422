Runs 38 to 41: link status registers as a metal-only ECO, and release 1.4
==========================================================================

Release 1.4 adds LINK_STATUS and REVISION (interface document, Registers and Link status) by a change of metal
only on release 1.3's routed layout (specification, ECO of release 1.4). The base RTL and flow scripts stay as they
are: make rebuilt run 35's layout from them to the same DEF (SHA-256 d99230c0...) at eight threads in 3 minutes 55
seconds. The patch is applied to a copy and synthesized apart, in 29 seconds, and the ECO stage maps the change onto
the spare cells of release 1.3. Runs 38 and 39 are ECO layouts, run 40 the whole sign-off of run 39's layout with
``--record``, and run 41 the release run from a clean clone.

Run 38: the first ECO layout
----------------------------

Commit 792c8cd's script, with each snapshot bit on the leaf of ``u_cnt_core.snapshot[79]``. The netlist comparison
passed first (nine new registers, none removed, the read path's three registers gaining only their copy bits, 48
end points with a changed support proved equal). The script took 75 spares, moved the nine registers' clocks to
their named nets, stitched them into chains and rerouted 164 nets with 0 router markers, in under a minute. The
flow read setup at +85.3 ps and the new logic's hold at FF at +22.3 ps, but the worst hold at FF fell from +15.2 to
+11.5 ps, below the +12.5 ps target::

    Startpoint: u_cnt_core.snapshot[68]$_DFF_P_    Endpoint: u_cnt_core.snapshot[26]$_DFF_P_  (SI)
      173.8   clock network delay (propagated)        launch
      207.9   clock network delay (propagated)        capture
       11.5   slack (MET)

The choice by the mean place of a cell's neighbours had put the snapshot bits at x = 82 um, 28 um from the driver
of their leaf at (112.4, 285.3). The longer leaf raised its registers' arrival by a few picoseconds, which the scan
path into one of them, from a register on another leaf of the same gate, lost in hold. The fix is in the choice,
not in the timing: a flip-flop now takes the free spare flip-flop nearest the driver of one of its permitted clock
nets, and that net, and the snapshot and copy bits may take any leaf of their group (the snapshot's clock gate,
the ring's counter copy on ``ring_clk``).

Run 39: the layout of release 1.4
---------------------------------

The flags took the two spare flip-flops of cluster c3r10, 5 um from the port register's leaf driver, and one of
c2r10; the snapshot bits took cluster c4r11's pair on the gate's leaf 1 and one of c5r11 on its leaf 5; the copy
bits took ring_clk leaves 13 and 6. The script released 166 nets (75 new, 34 tie nets, 10 clock nets, 5 scan
enable nets, 42 other base nets) and the router moved two more beside the new wires, ``_000352_`` and
``_045100_``: 168 nets in all, against the bound of 211. It left 0 router markers::

    ECO 75 spares used, 9 registers stitched into chains, 75 new nets
    ECO 166 nets to route again
    ROUTE 0 router markers left
    STAGE eco setup_wns_ps 85.4 setup_tns_ps 0.0 hold_wns_SS_ps 38.6 hold_wns_FF_ps 15.2 ...
    TIMING new logic: setup at SS 346.4 ps, hold at FF 40.3 ps

Setup through the new logic is worst from the sequence link into a flag (sign-off, run 40: ``seq_data[7]`` to
the ML flag, +347.8 ps at SS), and hold at FF from a port into a flag (``seq_data[2]`` to the LL flag, +38.9 ps),
so the ports' new buffers and the compares give the path more than the 50 ps that the design review (E2) asked
for, and no spare buffer was added for hold. The read path's worst setup is the ring's valid input into
``ring_out_data[2]`` (+4,450.5 ps at SS, against a 4.5 ns input budget).

The nine registers went into five chains, each after a register on its own clock net:

=========  ==============  ==============  =====================================================
Chain      Release 1.3     Release 1.4     New registers
=========  ==============  ==============  =====================================================
4          2,159 inverted  2,160 same      the reserved-bit flag
5          2,160 same      2,162 same      the LL and ML flags
7          2,159 inverted  2,161 inverted  snapshot bits 80 and 81
8          2,160 same      2,161 inverted  snapshot bit 82
15         215 inverted    218 same        the three copy bits (ring_clk)
=========  ==============  ==============  =====================================================

The netlist comparison, the equivalence of the ECO netlist with the patched synthesis, the rtl check with the
patched RTL and the frozen check all passed on this layout before the whole run (runs of ``--only`` on a scratch
configuration, whose figures are not used).

Run 40: whole sign-off of run 39's layout with --record
-------------------------------------------------------

Commit 6874e63's tree before its record, ``make signoff SIGNOFF_ARGS=--record`` at eight threads: every stage was
up to date, so the run started at sign-off; 40 minutes 44 seconds in all::

    PASS  frozen       8 of 8 items passed, 280 s
    PASS  equiv        6 of 6 items passed, 348 s
    PASS  rtl          7 of 7 items passed, 1086 s
    PASS  mutants      2 of 2 items passed, 1612 s
    PASS  clocks       16 of 16 items passed, 1812 s
    SIGNOFF PASS fse_table_stage_eco: 30 passed; not applicable: antenna, levels, faults, record
    own checks: 16 passed, 0 failed

Frozen: base_layers, pins, pin order, outline, M8, M9, V7 and V8 with 0 changes; 0 cells added, removed, moved or
resized; 168 nets rerouted. Equivalence proved 32,628 of 32,628 next states against the patched synthesis. The rtl
check proved 32,527 of 32,628 against the patched RTL and left 101 compare points, the top bits of the normalizers'
sums as on release 1.3, to 64 random runs of 20,000 cycles. Coverage 2,016 of 2,016 lines and 874 of 875 branches;
mutants 27 of 30 and 20 of 20, with release 1.3's three survivors (the ML histogram's forwarded value bit 9, the
LL description packer started without an LL table, the OF histogram's read address bit 5). The electrical check
found no port that meets logic without a buffer, so the five new port buffers serve ``seq_data[23:19]`` as sign-off
requires.

Run 41: release 1.4 from a clean clone
--------------------------------------

A clean clone of commit 6874e63 in a folder of its own, with ``build/`` empty and the locked files beside it,
``make signoff`` at eight threads, beside two DRC draws of three threads each: 54 minutes 58 seconds in all. The
base flow rebuilt run 35's DEF (SHA-256 d99230c07ea40050...), and the ECO stage, after the same netlist comparison,
rebuilt run 39's layout to the same DEF (SHA-256 085cea2829325f1b...)::

    ECO 75 spares used, 9 registers stitched into chains, 75 new nets
    ECO 166 nets to route again
    ROUTE 0 router markers left
    SIGNOFF PASS fse_table_stage_eco: 31 passed; not applicable: antenna, levels, faults
    own checks: 16 passed, 0 failed

The record check compared the run's figures with those that run 40 wrote, and every figure equals run 40's.

Before and after
----------------

=========================================  ========================  ==========================================
Figure                                     Release 1.3 (run 37)      Release 1.4 (run 41; run 40 where marked)
=========================================  ========================  ==========================================
spares used, spares left                   0, 3,312                  75, 3,237 (9 clusters)
nets rerouted                              (base)                    168 (166 released, 2 moved by the router)
cells added, removed, moved, resized       (base)                    0, 0, 0, 0
setup at SS                                +90.5 ps                  +91.0 ps
hold at FF                                 +14.8 ps                  +14.9 ps
port register skew at SS                   21.2 ps                   21.1 ps (766 port registers)
workload power at TT                       38.70 mW                  38.70 mW
IR drop, VDD and VSS                       0.76%, 1.15%              0.76%, 1.15%
scan flops and chain lengths               32,605; 2,159 to 2,160,   32,614; 2,159 to 2,162, ring chain 218
                                           ring chain 215
worst path through the new logic           (none)                    setup +347.8 ps at SS, hold +38.9 ps at
                                                                     FF, both from the link into a flag (run 40)
synthesized cells (sign-off's count)       115,772                   116,351 (the patched synthesis)
=========================================  ========================  ==========================================

The routed cell count (141,931), cell area (24,468 um2) and utilization (54.5%) do not change, since no cell is.
The patched synthesis counts 579 cells more than the base's, which sign-off's size check reads from
``files.synth``; the layout holds the base's cells and the spares.

Earlier releases
----------------

The README's table keeps releases 1.3 and 1.4; the columns of the earlier releases moved here as they stood:

==================================  ==============================  =========================  ==============================  ==============================  ==================
Target                              Limit                           Release 1.0 (run 15)       Release 1.1 (run 26)            Release 1.2 (run 30)            Source
==================================  ==============================  =========================  ==============================  ==============================  ==================
Whole sign-off, both modes          SIGNOFF PASS                    SIGNOFF PASS, --release    SIGNOFF OPEN (mutants)          SIGNOFF PASS, --release         sign-off
core_clk setup, routed              0 ps at SS, 5% OCV              +83.1 ps (SS)              +65.8 ps (SS)                   +65.8 ps (SS)                   sign-off
core_clk hold, routed               0 ps at SS, TT and FF           +14.3 ps (FF)              +14.4 ps (FF)                   +14.4 ps (FF)                   sign-off
Scan shift at 100 MHz               0 ps                            setup +1,028.7 ps          setup +938.1 ps                 setup +938.1 ps                 sign-off
Skew at the port registers          5% of the period (62.5 ps)      14.5 ps (SS)               20.2 ps (SS)                    20.2 ps (SS)                    sign-off
Static IR drop                      3% per rail, 2.5 mW a macro     1.72% VDD, 2.11% VSS       0.76% VDD, 1.15% VSS            0.76% VDD, 1.15% VSS            sign-off
DRC, LVS, routing                   no error beyond stock blocks    0                          0                               0                               sign-off
Throughput                          1000 sequences per kcycle       1000                       1000                            1000                            sign-off
Close to descriptor valid           400 cycles                      386 worst, 321 ml53        386 worst, 238 workload         386 worst, 238 workload         sign-off
Mark after a split                  no stall                        0 stall cycles             0 stall cycles                  0 stall cycles                  sign-off
Coverage                            90% lines and branches          100%, 100%                 100%, 99.9%                     100%, 99.9%                     sign-off
Mutants                             85% of all, 70% of control      28 of 30, 20 of 20         25 of 30, 20 of 20              27 of 30, 20 of 20              sign-off
SRAM macros                         14, none 128x64                 11                         11                              11                              memory map
Cells                               50,000 estimated                138,072 synthesized        115,772 synthesized             115,772 synthesized             sign-off
Power on the workload run           none (release 1.1: 76.75 mW;    85.28 mW at TT             38.68 mW at TT                  38.68 mW at TT                  sign-off, estimate
                                    release 1.3: 40.0 mW)
SLVT share                          28%                             0%                         0% of 134,549                   0% of 134,549                   own check
Utilization, routed                 54% at the start                56.4%                      53.2%                           53.2%                           flow
Outline                             1.5:1, long west edge           192.888 x 289.440 um       same                            same                            sign-off
Pins                                west: link, descriptor,         as required                as required                     as required                     own check
                                    stream; north: ring, clocks
Scan chains                         every chain shifts              16 chains, 33,688 flops    16 chains, 32,605 flops         16 chains, 32,605 flops         own check
Control outputs after reset         known                           known                      known                           known                           own check
Spare cells                         1% to 2% of the cell area,      none                       none                            none                            own check
                                    every cell within 30 um
==================================  ==============================  =========================  ==============================  ==============================  ==================

DRC draws
---------

Each sign-off run checks the DRC deck on a draw of 116 of the die's 580 windows (runs 40 and 41 draw the same
116). Draws with ``--seed`` 2 to 20 on run 39's layout, each in a folder of its own at three threads, all passed
with 0 violations; each took 19 to 25 minutes, two or four side by side. ``scripts/drc_windows.py --changed``
counts the windows that they checked, and the windows that hold the ECO's changed wiring: every point of the 168
nets whose routing differs from run 35's, 49 windows along the north edge from x = 0 to 135 um and down the
channel at x = 29 to 39 um. The record's draw alone checked 8 of those 49.

===============  ======  ==========  ====================  =====================
Draws            Result  Violations  Windows checked       ECO windows checked
===============  ======  ==========  ====================  =====================
run 40           pass    0           116                   8 of 49
seeds 2 to 8     pass    0           396 of 580 (union)    40 of 49
seeds 9 to 12    pass    0           439                   42
seeds 13 to 16   pass    0           465                   44
seeds 17 to 20   pass    0           479 of 580 (82.6%)    48 of 49
===============  ======  ==========  ====================  =====================

The union passes the target of 376 windows after seed 7 (381). The one window with ECO wiring that no draw
checked is (3, 22), x = 28.9 to 38.6 um and y = 219.6 to 229.5 um, which a reset net of the core crosses on its way
to the flags; there the router's own check (0 markers) and sign-off's routing and LVS checks (0 shorts, 0 opens,
0 rule violations over the whole layout) stand for the deck. Each draw also reported 54,293 to 57,538 markers in
the 12 rules that stock blocks break too, which sign-off does not judge.

CI
--

CI now runs release 1.4's function checks besides release 1.3's: the patched copy is written once, the layout lane
ends with the netlist comparison and its self-test, and the ECO bench and the ECO configuration's sign-off
function checks (lock, design, bench, coverage, mutants) follow it, beside the function lane. On a clean clone of
57fb13b, with the ECO checks at the end of the function lane, ``.ci/run`` passed 12 of 12 steps but took 27
minutes 43 seconds (a DRC draw of three threads ran beside it): the two function sign-offs took 11.5 minutes each,
one after the other, while the layout lane had ended after 6. With the ECO checks moved behind the layout lane
(commit 7558f64), a clean clone of 7558f64 with an empty HOME passed 12 of 12 steps in 20 minutes 15 seconds::

    === eco_bench: pass
    12 passed, 0 failed
    === eco_function: pass
    === eco_diff: pass
    12 passed, 0 failed

No check moved out of CI.

What failed or went unchecked
-----------------------------

* The first whole sign-off of run 39's layout stopped when the disk filled, in the frozen check, after the
  rebuilt, lock, size, structure and design checks had passed; the run folders of older releases were removed and
  the whole run was started again (run 40).
* The whole sign-off checks the link status only through the bench's phase; the synchronizers' uncertainty in the
  12-cycle read bound is stated, not simulated.

Run 42: the rerouted-net goal of the ECO configuration
------------------------------------------------------

The specification (ECO of release 1.4, Routing) derives a bound of 211 rerouted nets and says that the ECO
configuration holds the layout to it, but the configuration of release 1.4 at commit 6874e63 set the goal
``nets_rerouted`` to at most 400. Runs 40 and 41 therefore judged the 168 rerouted nets against 400, not 211.
Commit 2fc9241 sets the goal to 211 and changes nothing else.

Make rebuilt both layouts from commit 2fc9241 in an empty build folder at eight threads: release 1.3's DEF hashed to
run 35's (SHA-256 d99230c07ea40050...) and the ECO layout's to run 39's (085cea2829325f1b...), byte for byte.
``signoff run signoff/fse_table_stage_eco.toml --only frozen --out build/signoff/frozen_211`` then passed, in 306 s::

    PASS  frozen       8 of 8 items passed, 306 s
    SIGNOFF PARTIAL fse_table_stage_eco (not signed off): 1 passed; ...

    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 168
    base_layers, pins, pin_order, outline, layer/M8, layer/M9, layer/V7, layer/V8: 0 changes

The frozen check measures the figures and the goals check judges them, so the same command with ``--only
frozen,goals`` (``--out build/signoff/frozen_goals_211``) ran as well. It judged every figure of the frozen check
against its goal::

    cells_added 0 (at most 0), cells_removed 0 (at most 0), cells_moved 0 (at most 0),
    cells_resized 0 (at most 0), nets_rerouted 168 (at most 211)

and failed the run only on the three goals whose figures a run of these two checks does not measure
(``bench_seq_per_kcycle``, ``bench_max_close_to_desc_cycles``, ``die_area_um2``: "this run measured no figure"),
which runs 40 and 41 measured and passed. The whole sign-off was not run again with the new goal, since the goal
changes no other check and the layout is the same to the byte.
