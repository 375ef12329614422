Runs 27 to 30: tests for the surviving mutants, the review's findings, and release 1.2
=======================================================================================

Release 1.2 signs off release 1.1's layout (run 26) with a bench that is open to change again. Run 27
rebuilds that layout in the project's own checkout and carries the review's findings: more DRC draws,
the note of sign-off's sdc check, and the cause of the scan inputs' hold difference between the flow
and sign-off. Run 28 is sign-off's function checks on the bench with its new tests. Run 29 is the whole
sign-off with ``--record``, and run 30 the release run from a clean clone. The RTL, constraints, flow
scripts and layout do not change in these runs.

Run 27: run 26's layout rebuilt, DRC draws, the sdc note
--------------------------------------------------------

Every stage was rebuilt from the committed files of commit d7ef85f in an empty build folder, at eight
threads (``make views``, 6 min 47 s). The final DEF equals run 26's byte for byte (SHA-256
314eed09...); the stage lines are run 26's (``12_final``: setup +58.0 ps, hold +35.8 ps at SS and
+15.2 ps at FF, 134,549 cells, 53.2%). The merged GDS differs from run 26's file only in the time
stamps that the stream writer puts in its header.

**The sdc note.** Sign-off's sdc check on run 26 noted that "the design's flow.sdc names
constraints/shift.sdc, constraints/common.sdc, which the main [[mode]] does not list". The list in
``design.json`` named all three files as the flow's SDC, while the flow closes the layout on
``constraints/func.sdc`` alone, which reads ``common.sdc`` itself; ``shift.sdc`` is read only by the
placement stages' checks and for the shift mode's SDC of the hand-off views. The list now names
``constraints/func.sdc``, as mode ``func`` does; no constraint changed. Sign-off's sdc check alone on
this layout (``--only sdc``, 43 minutes) then passed with no note::

    PASS  sdc          23 of 23 items passed, 2606 s


Scan-input hold: the flow against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off has read hold at FF on the scan inputs several ps below the flow since run 24. The worst such
path of run 26 was put side by side in both, on run 26's final database: the flow's reading repeats the
order of its final stage (``flow/final.tcl``: both corners' libraries, the database, the functional SDC,
the RC setting, then the SPEF), and sign-off's reading repeats its own timing script for mode ``func``
at FF with its own extraction. The path is ``scan_in[3]``, the two delay buffers and the port buffer,
four hold buffers, to the scan input of ``u_cost.u_merged_of.sum3[25]``, a flop behind the clock gate
of its register group. Figures at FF in ps:

=============================================  ==================================  ==================================
Term                                           Flow                                Sign-off
=============================================  ==================================  ==================================
reference pin of ``core_clk``'s port budgets   ``u_stage_b.u_streamer.tag_2[0]``   ``u_stage_b.u_build_ml.entry[73]
                                                                                   .position[2]``
launch: early clock arrival at that pin        180.51                              171.31
port, two delay buffers, port buffer, four     75.45                               75.21
hold buffers and wires
capture clock arrival                          204.64                              208.24
uncertainty, library hold                      8.00, 9.91                          8.00, 9.88
slack                                          +33.41                              +20.40
=============================================  ==================================  ==================================

``scan_in[1]`` reads +35.11 and +21.31. The cause is the reference pin. The port budgets of
``constraints/common.sdc`` launch each input at the clock arrival of the register whose arrival lies
nearest the mean of the clock's registers. The flow reads the SDC before it reads the parasitics, so
that register is chosen on a clock tree without wires. With the routed parasitics its early arrival lies
9.2 ps later than that of sign-off's choice (its midpoint 12 ps above the mean), and every input of the
core clock is launched that much later in the flow's hold checks. Changed alone in the flow's session,
sign-off's reference pin gives +19.99 and +21.69; with sign-off's extraction as well, +20.40 and +21.31,
equal to sign-off's. The extraction alone moves the first path by +0.3 ps, and derates, uncertainty,
input delays, the port's driving cell, CRPR and the FF libraries differ by nothing. Reading the SPEF
once or once for each corner gives the same figures in the flow's session.

The same order holds in the ECO, detailed-route, global-route and clock-tree stages, which read the SDC
before their parasitics are estimated or read, so their repair of the port paths aimed at the same late
launch; the two delay buffers after each core scan input (runs 25 and 26) made up for it. The fix is in
the flow's scripts: read the functional SDC after the parasitics in each stage from the clock tree on
(a move, since a reference pin cannot be replaced within a session). With the SDC read after the SPEF,
the final stage picks a third register and reads +21.64 and +23.34. It moves the layout, so it waits for
the next layout job, and the README lists it among the open items.

DRC draws
~~~~~~~~~

Each DRC run of sign-off checks a random fifth of the die's 580 windows (a grid of 20 by 29). The drc
check ran again on this layout with ``--seed`` 2 to 8, each alone (``--only drc``, three
jobs) in its own output folder, and every draw passed::

    seed 2: PASS  drc  3 of 3 items passed, 2512 s   (55,224 markers in 12 rules that stock blocks break too)
    seed 3: PASS  drc  3 of 3 items passed, 2493 s   (55,784 markers in 13 rules that stock blocks break too)
    seed 4: PASS  drc  3 of 3 items passed, 1959 s   (54,846 markers in 13 rules that stock blocks break too)
    seed 5: PASS  drc  3 of 3 items passed, 1974 s   (56,229 markers in 12 rules that stock blocks break too)
    seed 6: PASS  drc  3 of 3 items passed, 1624 s   (54,634 markers in 13 rules that stock blocks break too)
    seed 7: PASS  drc  3 of 3 items passed, 1524 s   (54,727 markers in 12 rules that stock blocks break too)
    seed 8: PASS  drc  3 of 3 items passed, 1570 s   (57,125 markers in 13 rules that stock blocks break too)

``scripts/drc_windows.py`` counts the windows of each run from the clipped layouts it leaves::

    RUN build/signoff/full: 116 of 580 windows          (run 29's draw, the same as run 26's)
    RUN build/signoff/drc_seed2: 116 of 580 windows
    ...
    RUN build/signoff/drc_seed8: 116 of 580 windows
    WINDOWS 397 of 580 checked at least once (68.4%) by 8 runs

The remaining windows were checked only by the router's own check and sign-off's routing check (0
violations). Release 1.0 reached 376 windows with six draws of its own layout. Here the record's draw and seeds 2
to 6 reached 361, so seeds 7 and 8 were added; the release run (run 30) drew the record's windows.

Run 28: the bench's new tests, sign-off's function checks
---------------------------------------------------------

The bench is open to change again. Sign-off allows twelve bench runs and the bench has twelve, which
a probe confirmed: a copy of ``design.json`` with a thirteenth run fails the design check ("13 runs
(at most 12)"). The new tests therefore run as phases after an existing run's own test, chosen by a
third plusarg, ``+also=NAME`` (verification plan, Runs). Against release 1.0's bench, ``git diff
--stat 0ec5ee1 -- tb/`` gives::

     tb/bench.mk              |  13 +++--
     tb/fse_table_stage_tb.sv | 128 ++++++++++++++++++++++++++++++++++++++++++++++-
     2 files changed, 136 insertions(+), 5 deletions(-)

* ``kept_beyond``: both tests of a split event's fields now sit inside ``if (found != null)``, the
  only change to existing bench code besides the two lines below (commit ae1a117).
* The phase ``of_lowprob_repeat``: a 600-sequence block whose new OF table gives symbol 29 one cell
  (-1), closed by a mark, then a block of the same counts closed by a frame end, whose OF stream must
  repeat the stored table; it requires one new and one repeated OF table and the stored count -1.
* The phase ``reset_boundary``: table-log limits 6/6/5 and a chunk size of 256 written and used by a
  block; the ring side held in reset and a 20 ns core reset; a sequence offered inside the core
  reset must be taken at E1 + 2; every configuration the bench would accept for the next block must
  be the default one, and that block of 1,100 sequences must use it; then the ring reset ends, a
  TABLE_LOG write arrives at R1 + 2, reads back, and the next block must use it. The interface
  document (Resets; Ring write against a block boundary) was first given what the core applies at
  that boundary.
* ``run_phase`` and, in the main block, one declaration and one line after the run's own test that
  calls the phase named by ``+also``.
* ``tb/bench.mk``: ``make bench`` and ``make bench-NAME`` pass the same ``+also`` values as
  ``design.json`` (the event simulator's runs too, in the tools' make include).

Each phase was seen to fail with its mutant in place. Sign-off's mutant check on commit ffe1d5c's
bench (the same draw as run 26) left ``mutants/runs/8.log.cmd`` and ``20.log.cmd``, which repeat::

    +test=repeat +seed=1 +also=of_lowprob_repeat +period_ns=1.25 +signoff_mutant=8
    ERROR: cycle 11610: repeat block 15 (sequences 600, config chunk 512 limits 9/9/8 penalty 1024 split 1): OF field expected 7, got 8
    ERROR: cycle 11679: repeat block 15: beat 0 (OF description 0) expected 0000000000000000005fffbea9a41573, got 000000000000000000dfffbea9a41573

    +test=resets +seed=1 +also=reset_boundary +period_ns=1.25 +signoff_mutant=20
    ERROR: cycle 18945: resets block 0 (sequences 1100, config chunk 512 limits 9/9/8 penalty 1024 split 1): LL table log expected 9, got 6
    ERROR:   also LL field expected 32, got 20

Sign-off's function checks on that commit (``--only bench,coverage,mutants``, four jobs, 24
minutes)::

    PASS  bench        16 of 16 items passed, 559 s
    PASS  coverage     3 of 3 items passed, 588 s
            note: nothing fails under the pending row fse_table_stage:coverage in signoff 1.6d: remove the row if its fault is mended
    FAIL  mutants      2 of 3 items passed, 1430 s
            fail pending/all: nothing fails under the pending row fse_table_stage:mutants:all: remove the row

==========================  ===========================  ===========================
Figure                      run 26 (release 1.1 bench)   run 28 (bench with phases)
==========================  ===========================  ===========================
mutants, all modules        25 of 30                     27 of 30 (bar 26)
mutants, control logic      20 of 20                     20 of 20 (bar 14)
coverage, lines             2,009 of 2,009               2,009 of 2,009
coverage, branches          870 of 871                   870 of 871
bench runs, together        29.1 s                       28.6 s (29.0 s in sign-off)
==========================  ===========================  ===========================

The mutant check fails only on its pending row, which nothing failed under any more; the row was
taken out. The survivors are mutants 6, 28 and 30, each with its reason in the verification plan
(Mutants of release 1.1): the histogram's forwarded value is used only by a read within one cycle of
its symbol's write-back, which the specification's 12-cycle rule and the pipeline never make (a
monitor outside the bench saw no read closer than 17 cycles in the twelve runs); the LL description
packer started without an LL table writes only words that are never streamed; and the OF histogram's
upper read address changes only reads that no output uses. The expected 28 of 30 with this draw is
therefore not met; the bar is. Runs repeat and resets grow from 10,217 to 11,699 and from 15,749 to
21,307 cycles; the other ten runs print the same lines as before, and no recorded figure moves. The
twelve runs pass with the phases in ``make bench`` (12 of 12) and in the event simulator.

Run 29: the whole sign-off with ``--record``
--------------------------------------------

The whole sign-off ran on run 27's build with ``make signoff SIGNOFF_ARGS=--record`` at commit
d65a659 (the bench with both phases, the mutant row taken out, the coverage row still in
``signoff/pending``), eight jobs, 64 minutes with the project's own checks::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  size         2 of 2 items passed, 49 s
    PASS  design       14 of 14 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 323 s
    PASS  bench        16 of 16 items passed, 397 s
    PASS  coverage     3 of 3 items passed, 645 s
            note: nothing fails under the pending row fse_table_stage:coverage in signoff 1.6d: remove the row if its fault is mended
    PASS  rtl          7 of 7 items passed, 1031 s
            note: not a full proof: 105 of 99014 compare points rest on 20000 random cycles (...)
    PASS  gatesim      24 of 24 items passed, 1569 s
    PASS  drc          3 of 3 items passed, 1952 s
            note: the deck ran on 116 of the die's 580 windows; --seed draws others
    PASS  slack        36 of 36 items passed, 2092 s
    PASS  power        4 of 4 items passed, 2138 s
    PASS  mutants      2 of 2 items passed, 2172 s
            note: survivor 6 (all): rtl/block_hist.v:138: u_block_ml.s1_forward_value[9] stuck at 0 (Yosys's $dff, pin Q, bit 9 of 11)
            note: survivor 28 (all): rtl/stage_b.v:254: u_stage_b.u_ctrl.build[0] stuck at 1 in 'start && build[0]', in the logic of u_stage_b.u_desc_ll.start
            note: survivor 30 (all): rtl/sram_rf64x64.v:35: u_block_of.u_hist.rd_addr[5] stuck at 0 at pin raddr_in of u_block_of.u_hist.u_macro
    PASS  sdc          23 of 23 items passed, 2654 s
    PASS  ir           2 of 2 items passed, 2940 s
    PASS  routing      6 of 6 items passed, 3632 s
    SIGNOFF PASS fse_table_stage: 29 passed; not applicable: frozen, antenna, levels, faults, record

The checks not shown passed too (structure, crossings, placement, grid, lvs, electrical, parasitics,
corners, macros, exceptions, constrained, clocks, goals). The 19 figures written to
``runs/signoff.csv`` equal run 26's, so the file did not change: setup +65.8 ps at SS, hold +14.4 ps
at FF, 38.68 mW at TT, IR drop 0.76% on VDD and 1.15% on VSS, 115,772 synthesized cells, 23,734 um2
of cells. The function figures against run 26:

==========================  ====================  ====================
Figure                      run 26                run 29
==========================  ====================  ====================
mutants, all modules        25 of 30 (83.3%)      27 of 30 (90.0%)
mutants, control logic      20 of 20              20 of 20
coverage, lines             100% (2,009)          100% (2,009)
coverage, branches          99.9% (870 of 871)    99.9% (870 of 871)
==========================  ====================  ====================

The coverage check passed with the new guard in the whole run, so the coverage row was taken out and
``signoff/pending`` is empty. The project's own checks passed 14 of 14 on the same layout.

Run 30: release 1.2 from a clean clone
--------------------------------------

A clean clone of commit 0fd0499, directly beside the locked limits, with ``build/`` a link to an
empty folder, ran ``make signoff``: every stage from synthesis to the GDS and the hand-off views at
eight threads, then the whole sign-off with ``--release`` and eight jobs, then the project's own
checks (62 minutes in all). The final DEF equals run 26's byte for byte (SHA-256 314eed09...)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  coverage     3 of 3 items passed, 620 s
    PASS  bench        16 of 16 items passed, 974 s
    PASS  rtl          7 of 7 items passed, 1025 s
    PASS  gatesim      24 of 24 items passed, 1440 s
    PASS  drc          3 of 3 items passed, 1796 s
    PASS  power        4 of 4 items passed, 1804 s
    PASS  mutants      2 of 2 items passed, 2037 s
            note: survivor 6 (all): rtl/block_hist.v:138: u_block_ml.s1_forward_value[9] stuck at 0 (Yosys's $dff, pin Q, bit 9 of 11)
            note: survivor 28 (all): rtl/stage_b.v:254: u_stage_b.u_ctrl.build[0] stuck at 1 in 'start && build[0]', in the logic of u_stage_b.u_desc_ll.start
            note: survivor 30 (all): rtl/sram_rf64x64.v:35: u_block_of.u_hist.rd_addr[5] stuck at 0 at pin raddr_in of u_block_of.u_hist.u_macro
    PASS  slack        36 of 36 items passed, 2100 s
    PASS  ir           2 of 2 items passed, 2198 s
    PASS  sdc          23 of 23 items passed, 2620 s
    PASS  routing      6 of 6 items passed, 3288 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS fse_table_stage: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks: 14 passed, 0 failed

The record check compares its figures with ``runs/signoff.csv`` (run 29's, equal to run 26's) within
sign-off's 2%. The checks not shown passed too. The figures are run 29's: setup +65.8 ps at SS, hold +14.4 ps at FF, shift setup +938.1 ps, port-register skew 20.2 ps, IR drop 0.76% on VDD and 1.15% on VSS, 38.68 mW at TT, 115,772 synthesized cells, 23,734 um2 of cells, coverage 100% and 99.9%, mutants 27 of 30 and 20 of 20. Its DRC draw is the record's (the same 116 windows), so the union of the draws stays at 397 of 580.

Release 1.2
-----------

Release 1.2 is commit 0fd0499, which holds this record up to run 29, the empty pending list and the
bench with both phases; its layout is run 26's, rebuilt by it. Run 30 gives SIGNOFF PASS with
``--release`` from a clean clone with nothing pending, and the project's own checks pass 14 of 14.
CI (``.ci/run``, empty HOME) ran on a clean clone of the same commit: 7 of 7 steps passed in 14 minutes (model and its fault self-test, sign-off function checks with bench, coverage and mutants passing, the flow through global placement, the own checks on its netlist and DEF, equivalence, and the early sign-off). The later commits
change only the README, this record and the integration notes.

Release 1.1 (commit b296e50) stays buildable: its clean clone rebuilds run 26's layout
(``make views``); its own pending rows fail sign-off's release bars there, as its record says.

In the working build of run 27 the GDS stage ran a second time with no input changed. Its input list
takes the memory LEFs by a wildcard that make expands when it starts, so in an empty build folder the
first invocation leaves them out of the stage's hash and of the merge's LEF list, and the next one
merges again. The two merged GDS files differ only in the time stamps of the library and cell
headers, since the macros' cells are empty by design. The Makefile is an input of every stage, so the
fix waits for the next layout job with the reference register's.
