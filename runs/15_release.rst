Run 15: the release layout, its whole sign-off, the DRC windows and release 1.0
===============================================================================

Run 15 is the layout of release 1.0. It carries the RTL of commit 4883b29 (the split cancel, runs 11
to 13), the ECO stage's 15 ps hold target (run 13) and the three M5 strap pairs over the histogram
macros (run 14), on the frozen outline with the floorplan and scan plan of run 10. The reasons for the
RTL change after the freeze are the bench run ``mark_after_split`` (163 stall cycles) and the design
review's second review, case 5 (record of runs 11 to 13).

Flow
----

From synthesis to the GDS and the hand-off views in about 8 minutes on eight threads. Synthesis gives
138,083 cells. The ECO stage found hold at FF at +9.7 ps after detailed routing, below its 15 ps target,
and placed 2,630 buffers; only the nets of new and moved cells were routed again.

==============================  ==============  ==============
Figure (flow)                   run 10          run 15
==============================  ==============  ==============
RTL                             d933fec         4883b29
setup WNS, SS                   +42.2 ps        +75.0 ps
hold WNS, FF                    +8.1 ps         +12.9 ps
global route overflow           6 tracks        6 tracks
router markers                  0               0
cells after routing             154,752         156,178
utilization                     56.4%           56.4%
==============================  ==============  ==============

Whole sign-off with ``--record``
--------------------------------

The whole sign-off ran on run 15's layout in main's build (the layout of commit 3d4e612; the release
run below rebuilt the same DEF, byte for byte), both modes, every corner, with ``--record``, eight
jobs, in 90 minutes::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  bench        16 of 16 items passed, 461 s
    PASS  coverage     3 of 3 items passed, 709 s
    PASS  gatesim      24 of 24 items passed, 2384 s
    PASS  mutants      2 of 2 items passed, 2888 s
    PASS  slack        36 of 36 items passed, 3200 s
    PASS  clocks       16 of 16 items passed, 4196 s
    PASS  ir           2 of 2 items passed, 4212 s
    PASS  routing      6 of 6 items passed, 5180 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fse_table_stage: 29 passed; not applicable: frozen, antenna, levels, faults, record

==============================  ==============  ==============
Sign-off figure                 run 10          run 15
==============================  ==============  ==============
setup, func, SS                 +51.7 ps        +83.1 ps
setup, func, TT / FF            +216.2 / +239.0 +183.8 / +216.0 ps
hold, func, FF                  +12.5 ps        +14.3 ps
hold, func, TT / SS             +22.5 / +33.8   +23.9 / +38.7 ps
setup, shift, SS                +1,024.8 ps     +1,028.7 ps
port register skew, core_clk    10.0 ps (SS)    14.5 ps (SS)
mean clock arrival, core_clk    305.6 ps (SS)   294.2 ps (SS)
IR drop, VDD                    2.51%           1.72% (12.0 mV)
IR drop, VSS                    2.87%           2.11% (14.7 mV)
power, workload, TT             85.5 mW         85.3 mW
DRC, LVS, routing               0               0
coverage, lines and branches    100%, 100%      100% of 2,022, 100% of 921
mutants, all and control        28/30, 20/20    28/30, 20/20
bench close to descriptor       386 worst       386 worst, 238 on workload
mark_after_split stalls         163             0
synthesized cells (sign-off)    138,604         138,072
==============================  ==============  ==============

The TT and FF setup figures of run 15 are the combinational ``seq_data[18]`` to ``seq_ready`` path
against its port budget; the worst register path at SS runs in a mode cost. The worst hold at FF is a
scan input in the counter snapshot (``u_cnt_core.snapshot[48]`` to ``u_cnt_core.sequences[15]``).
Notes of the run that limit what it shows: the rtl check's proof left 118 of 102,249 compare points
(the top bits of the normalizers' sums) to 20,000 random cycles; the DRC deck ran on 116 of the die's
580 windows (below); the macros' power is the assumed 2.5 mW each with their Liberty, so power and IR
drop are estimates; paths through the macros rest on typical-only timing views.

The project's own checks passed 12 of 12 on the same layout (in the release clone, below): floorplan
and scan targets, scan shift through all 16 chains (33,688 flops), the reset simulation of the RTL and
of the routed netlist, SLVT 0%, clock insertion at the port registers within 10 ps of the integration
notes' table, and the reading of the hand-off views; each self-test saw its check fail.

DRC windows
-----------

Each DRC run of the sign-off checks a random fifth of the die's 580 windows (a grid of 20 by 29). For
the release the drc check ran again on run 15's layout with ``--seed`` 2 to 6, each in a folder of
its own, three jobs each, 33 to 37 minutes a run::

    seed 2: PASS  drc  3 of 3 items passed, 1999 s   (53,038 markers in 13 rules that stock blocks break too)
    seed 3: PASS  drc  3 of 3 items passed, 2033 s   (55,647 markers in 12 such rules)
    seed 4: PASS  drc  3 of 3 items passed, 2104 s   (55,828 markers in 12 such rules)
    seed 5: PASS  drc  3 of 3 items passed, 2074 s   (55,780 markers in 13 such rules)
    seed 6: PASS  drc  3 of 3 items passed, 2214 s   (54,461 markers in 12 such rules)

``scripts/drc_windows.py`` finds each run's windows from the clipped layouts it leaves (every run maps
to 116 distinct windows) and counts them together::

    RUN build/signoff/full: 116 of 580 windows          (the record run; the release run drew the same 116)
    RUN build/signoff/drc_seed2: 116 of 580 windows
    ...
    RUN build/signoff/drc_seed6: 116 of 580 windows
    WINDOWS 376 of 580 checked at least once (64.8%) by 6 runs

No run found a marker outside the rules that stock blocks break too, which sign-off does not judge.
The remaining windows were not checked by the deck; the router's own check found 0 markers over the
whole die, and sign-off's routing check found 0 rule violations, opens and shorts.

Release 1.0
-----------

The release was built from commit 0ec5ee1 (which holds the record of the run above) in a clean clone
of main with ``build/`` empty: ``make signoff`` ran synthesis, every flow stage, the GDS and the views
(7 minutes), then the whole sign-off with ``--release`` (84 minutes with eight jobs), then the
project's own checks. The rebuilt final DEF equals run 15's byte for byte (SHA-256 eeb6e495...), and
so do the committed views::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  bench        16 of 16 items passed, 516 s
    PASS  coverage     3 of 3 items passed, 1104 s
    PASS  gatesim      24 of 24 items passed, 2042 s
    PASS  mutants      2 of 2 items passed, 2802 s
    PASS  slack        36 of 36 items passed, 3011 s
    PASS  clocks       16 of 16 items passed, 3887 s
    PASS  ir           2 of 2 items passed, 4059 s
    PASS  routing      6 of 6 items passed, 5031 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... power_mw=85.282 period_ns=1.25 setup_slack_ns=0.08307 hold_slack_ns=0.014295 ...
    SIGNOFF PASS fse_table_stage: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    own checks: 12 passed, 0 failed

Every figure equals the record run's, and the record check finds all 21 recorded figures within 2%.
The clone had no copy of the locked limits beside it, so its lock check had nothing to compare
(N/A); the record run and CI compared ``signoff/fse_table_stage.limits.toml`` with the locked limits
and found them equal (``PASS lock 2 of 2``).
