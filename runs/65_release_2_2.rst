Runs 65 and 66: a bench test for the offset table at log 5, and release 2.2
===========================================================================

Release 2.2 adds one bench phase to release 2.1 and changes nothing else: the RTL, constraints, flow, layout,
ports, outline, memory map and targets are release 2.1's. The phase, ``of_log5_majority`` of run lowprob, sends
three blocks whose new offset table of log 5 has one symbol just above half the block (verification plan, Offset
table log 5 with a majority symbol). A one-line fault in the normalizer's shift at log 5 (``rtl/normalizer.v``,
the default arm taking ``scaled9[8:4]`` in place of ``scaled9[9:4]``) passed every run of release 2.1's bench at
both periods; the phase fails on it.

The bench runs
--------------

Beside the release runs, at commit f242fd2 (the bench of the release commit) in ``make bench`` at 0.9375 ns and
1.25 ns: the twelve runs pass. lowprob grows from 18,289 to 20,387 cycles at 0.9375 ns (18,200 to 20,283 at
1.25 ns) and from 12 to 15 blocks; its ``FIGURE hist_read_after_writeback_min_cycles`` falls from 518 to 247 and
its other figures stay. The other eleven runs print the same lines as the bench of commit 131bb58 built beside it,
at both periods, and lowprob without the phase prints the same lines as there. In the event simulator lowprob with
the phase passes at both periods with the same cycle counts.

With the fault built into a copy of the RTL, lowprob fails at both periods and the other eleven runs pass:

.. code-block:: text

   ERROR: cycle 18553: lowprob block 12: beat 0 (OF description 0) expected 0000000000000000000000001f719410, got 0000000000000000000000001d718410
   ERROR:   OF table sent by the design: symbol 3 has 15, expected 17; symbol 10 has -1, expected 0; symbol 11 has -1, expected 0;
   ERROR:   OF description from the design is not a complete table (32 cells): symbol 1 has 11, expected 13; symbol 16 has -1, expected 0; symbol 17 has -1, expected 0;
   ERROR:   OF table sent by the design: symbol 0 has -1, expected 1;

(at 0.9375 ns; the first line at 1.25 ns comes at cycle 18464). The same fault in the arms of logs 9, 8, 7 and 6,
one at a time on the same bench: at log 6 lowprob fails on its own test (block 6, the literal-length description);
at logs 7, 8 and 9 the twelve runs pass at both periods. Those three stay as weaknesses of the bench (README,
Missed and unchecked).

Run 65: release run at 1066.7 MHz from a clean clone
----------------------------------------------------

A clean clone of commit 053595c with an empty build folder and the locked limits beside it, alone on the machine
but for the bench runs of the weaknesses above in its first 15 minutes: ``make signoff`` (``--release``, eight
threads) in 88 minutes. The flow rebuilt run 57's layout byte for byte (DEF SHA-256 ce672e9ec5931e9c), and
sign-off gave **SIGNOFF PASS**, 30 checks passed (frozen, antenna, levels and faults not applicable), the record
comparison among them (21 of 21 figures within 2% of ``runs/signoff.csv``), in 78 minutes. Its figures equal run
63's: setup at SS +77.9 ps (``u_stage_a.select.price[2].cost``, a register path), the through arc from
``seq_data[18]`` to ``seq_ready`` +100.5 ps, hold at FF +16.9 ps, shift mode setup +606.0 ps, port register skew
19.5 ps (limit 46.9 ps), workload power at TT 42.19 mW (leakage 1.58 mW), IR drop 0.80% on VDD (5.6 mV at the ML
histogram macro) and 1.28% on VSS (8.96 mV at a core_clk leaf buffer), DRC 0 violations on its 116 windows,
equivalence and LVS passed, crossings 9 of 9 items (134 crossings), and the rtl check with 104 of 99,059 compare
points on random cycles. The bench check passed the twelve runs, lowprob with ``+also=of_log5_majority`` among
them, in 49 s of simulation. Coverage is 2,034 of 2,034 lines and 896 of 897 branches (``rtl/streamer.v`` line
79, the else arm, as before), and the mutant check catches 27 of 30 over all modules and 20 of 20 in control
logic; the survivors are release 1.1's three (``u_block_ml.s1_forward_value[9]`` stuck at 0,
``u_stage_b.u_ctrl.build[0]`` stuck at 1 and ``u_block_of.u_hist.rd_addr[5]`` stuck at 0). Its draw holds no
mutant of the normalizer's shift by the log. The project's own checks after it passed 16 of 16, among them the
SLVT share (8,284 of 140,256 logic cells, 5.91%), the port clocks, the views with 0 mismatches, the outline and
the spare cells (94 clusters, 1.49%, 23.44 um at most).

Run 66: release run at 800 MHz from the same clone
--------------------------------------------------

After run 65, in the same clone and build folder: ``make signoff-800`` (``--release``, eight threads), which
finds the layout and views up to date and signs off the 800 MHz configuration: **SIGNOFF PASS**, 30 checks passed
(frozen, antenna, levels and faults not applicable), the record comparison among them (21 of 21 figures), in 63
minutes, alone on the machine. Its figures equal run 64's: setup at SS +188.0 ps (the through arc from
``seq_data[18]`` to ``seq_ready``; register paths from +332.6 ps), hold at FF +16.9 ps, shift mode setup
+918.5 ps, port register skew 19.5 ps (limit 62.5 ps), workload power at TT 38.93 mW (leakage 1.58 mW), IR drop
0.75% on VDD (5.25 mV at the ML histogram macro) and 1.16% on VSS (8.1 mV at the LL even state-table macro), DRC 0
violations on its 116 windows. Coverage is 2,034 of 2,034 lines and 896 of 897 branches, and the mutant check
catches 27 of 30 over all modules and 20 of 20 in control logic, with release 1.1's three survivors.

CI
--

``.ci/run`` with an empty HOME on a clean clone of commit 053595c (no build link, so its build folder started
empty), alone on the machine after run 66: 8 of 8 steps passed in 16 minutes 55 seconds (model, model fault,
bench at 0.9375 ns, sign-off function checks, flow through global placement, own checks 13 of 13 on its netlist,
equivalence, early sign-off). The commits after it change only the README, the verification plan and run records,
which CI does not read.
