Runs 57 to 64: three defects at the ports, and release 2.1
==========================================================

Release 2.1 mends three rules of the interface document that the RTL of release 2.0 (main at 4d62144) broke at
its ports, lays the mended RTL out once with release 2.0's flow, and signs the layout off at both grades. Every run
below is from the branch that became main, at eight threads, from an empty build folder unless it says otherwise.
The function, ports, pin order, outline, memory map, latencies in cycles and targets do not change.

The three defects
-----------------

Each was found by simulating the RTL of 4d62144 at its ports against the interface document.

1. Configuration at back-to-back blocks (Ring write against a block boundary). A block of 300 sequences, TABLE_LOG
   written with 0x0566 after its 100th sequence, the rest after 200 idle cycles, and the next block's first
   sequence taken in the cycle after the closing one: that block's descriptor gave table logs 7, 7 and 7, the old
   limits 9/9/8 applied to its counts, where 6, 6 and 5 were due. ``rtl/splitter.v`` gave the boundary as
   ``block_count == 0 && !in_valid``, which no cycle meets when the next block's first sequence follows the close
   at once, so under the sustained workload a written word was never applied.
2. A descriptor two blocks ahead of the stream (Table stream). With ``tbl_ready`` high one cycle in ten, block 0
   (an offset table only), block 1 (the same) and block 2 (no table): descriptor 2 was offered while block 0's
   offset group had not sent its ``tbl_last`` beat. ``rtl/streamer.v`` freed a buffer and left it at the last
   read of its block while up to four beats still waited in the output slots, so stage B built the block after
   next into it, and a block without tables passed the streamer at once.
3. Power-up configuration (Resets). With both resets low from power-up, ``core_rst_n`` released before the ring
   side's reset synchronizer had asserted its reset, and the ring side's request and offer at arbitrary values
   (chunk size 3, limits 15/15/15), the core took that word within 20 ns and applied it; blocks then ran with a
   configuration that the ring registers can never hold, and in some power-up states the engine hung.
   ``rtl/config_core.v`` took the offer as soon as its synchronized request was high after its own reset.

The mends
---------

Commit a0dbea2:

* The splitter's boundary is also the cycle of the closing sequence, so the word that the core holds reaches the
  next block even when its first sequence follows at once; the close registers take the closing block's limits at
  the same edge.
* A buffer drains from its last read until its ``tbl_last`` beat is transferred. Stage B ends no block in a
  draining buffer, and a block without tables passes the streamer only when no stream drains. Admission, the
  descriptor register and the reads are unchanged.
* ``config_core`` synchronizes ``ring_rst_n`` (a crossing of its own in both configurations, commit 7e49310) and
  takes an offer only after it has seen the pin high for three core_clk cycles. With ``ring_rst_n`` low from
  power-up past the third ring_clk edge, which the interface document now requires (Resets, Power-up), the ring
  side's reset has acted by then, so an offer made from its power-up state is never taken.

The tests (commits f15ad33, efd4cc9, 11fbed2) follow the interface document, not the mended RTL: a stream order check at the ports in every run, the phases ``config_back_to_back`` (in
close_together) and ``descriptor_lead`` (in backpressure), and the power-up starts ``+power_up=held`` (resets)
and ``+power_up=release`` (ring_config), with the ring side's request and offer written at time 0 under
``BENCH_PROBES``. On the RTL of 4d62144 each fails, at 1.25 ns and at 0.9375 ns:

* close_together: ``block 27 (sequences 300, config chunk 512 limits 6/6/5 ...): LL table log expected 6, got 7``;
* backpressure: ``descriptor of block 14 offered before the table stream of block 12 ended: 12 of the 13 table
  groups up to it sent``, and later nine blocks that all have tables (17 to 36) the same way;
* resets and ring_config: ``block 0 (sequences 100, config chunk 512 limits 9/9/8 ...): OF field expected 19, got
  17``.

On the mended RTL ``make bench`` passes the twelve runs at 1.25 ns and at 0.9375 ns, and ``make bench-sim`` (the
event simulator, four states, without ``BENCH_PROBES``) passes them at both periods with the same cycle counts. Built
without ``BENCH_PROBES``, the four runs with new tests pass from all-zero, all-ones and random start states. The
eight runs without a new test give release 2.0's figures, except mark_after_split's cycle count (166,160 at both periods, against
166,260 at 1.25 ns and 166,304 at 0.9375 ns), which the stream end moves. Close to descriptor stays 386 cycles worst (close_together) and 238 on the
workload, and the workload keeps 1,000 sequences per kcycle.

Run 57: the layout
------------------

Commit a0dbea2 (``make gds views``, 7 minutes 23 seconds, release 2.0's flow and constraints unchanged). Synthesis
gives 121,580 cells (release 2.0: 118,799), 32,620 of them registers. The stages:

=================================  =========  =========  =========
Stage                              Setup      Hold (FF)  Cells
=================================  =========  =========  =========
tree                               +20.9 ps   +15.0 ps   136,313
global route                       +48.1 ps   +15.0 ps   137,893
detailed route                     +48.5 ps   +10.9 ps   137,893
ECO stage, final                   +48.5 ps   +16.9 ps   140,256
=================================  =========  =========  =========

Utilization 54.4%, cell area 24,392 um2, DEF SHA-256 ce672e9ec5931e9c. ``scripts/hold_causes.py`` counts 6,377 hold
buffers (release 2.0: 5,678), 3,331 of them on scan hops, 1,760 on register paths through logic and 297 at the
macros. The spare-cell check passes (94 clusters, 3,312 cells, 1.49% of the standard-cell area, every cell within
23.44 um of a cluster); the chain trace finds 16 chains with 32,620 scan flops, lengths 218 to 2,161, and the 188
spare flops outside them; ``make check-views`` reads the views against both grades' budgets with 0 mismatches;
``make check-port-clocks`` failed against run 51's table (seq 300.4 ps mean at SS against 316.6 ps, more than
10 ps), so the table of the integration notes is run 57's (``make port-clocks-table``).

``make endpoint-slack ENDPOINT_STAGE=11_eco ENDPOINT_SPEF=build/flow/final/fse_table_stage.spef`` on the routed
database: between units +78.4 ps, inside units +73.8 ps, from ports +125.1 ps, gate enables +148.3 ps, to ports
+134.0 ps, and the through arc +50.6 ps without reconvergence credit. The closing flags read +179.2 ps from
``seq_data[17]`` and +179.6 ps from ``seq_data[18]`` into the splitter.

Run 58: whole sign-off at 1066.7 MHz with ``--record``
------------------------------------------------------

``signoff run signoff/fse_table_stage_1067.toml -j 8 --record`` on run 57's layout, in the working tree of the
branch at commit 7e49310 with the bench of 4d62144 (the new tests were merged during the run): **SIGNOFF PASS**, 29
checks, in 70 minutes. Setup at SS +77.9 ps (``u_stage_a.select.price[2].cost``, a register path), the through arc
from ``seq_data[18]`` to ``seq_ready`` +100.5 ps, hold at FF +16.9 ps, shift mode setup +606.0 ps, port register
skew 19.5 ps (limit 46.9 ps), workload power at TT 42.19 mW (leakage 1.58 mW), IR drop 0.80% on VDD (5.6 mV at the
ML histogram macro) and 1.28% on VSS (8.96 mV at a core_clk leaf buffer), DRC 0 violations on its draw of 116
windows, crossings 9 of 9 items with the new entry for the ring reset pin, and the rtl check with 104 of 99,059
compare points on random cycles. On that bench coverage was 2,034 of 2,034 lines and 896 of 897 branches (the
streamer's descriptor register's else arm left, as before), and the mutant check caught 26 of 30 over all modules
and 20 of 20 in control logic; the survivors are release 1.1's three and ``u_cfg_core.ring_up[0]`` stuck at 1
(verification plan, Mutants). It wrote 19 figures to ``runs/signoff.csv``; the bench's were renewed by run 59.

Run 59: the final bench, with ``--record``
------------------------------------------

``signoff run signoff/fse_table_stage_1067.toml -j 6 --record --only bench,gatesim,coverage,mutants`` at commit
d5cee34 (run 57's layout, the tests merged): 4 of 4 checks passed. The bench check's runs pass, gate simulation
passes on the synthesized and the final netlist from three random starts and from all ones (the power-up starts
among them, without ``BENCH_PROBES``), coverage is 2,034 of 2,034 lines and 896 of 897 branches, and the mutant
check catches 26 of 30 over all modules and 20 of 20 in control logic, with the same four survivors as run 58. The
bench's six recorded figures did not move (workload 8,292 cycles, close to descriptor 238, 1,000 sequences per
kcycle).

Run 60: the 800 MHz configuration, with ``--record``
----------------------------------------------------

``signoff run signoff/fse_table_stage.toml -j 6 --record --only bench,size,placement,routing,slack,power,ir,exceptions,constrained,sdc,clocks,electrical,corners,parasitics,goals``
at commit d5cee34, beside run 59: 15 of 15 checks passed in 62 minutes, and 19 figures were written to
``runs/signoff.csv``. Setup at SS +188.0 ps (the through arc from ``seq_data[18]`` to ``seq_ready``; register
paths from +332.6 ps), hold at FF +16.9 ps, shift mode setup +918.5 ps, port register skew 19.5 ps (limit
62.5 ps), workload power at TT 38.93 mW (leakage 1.58 mW; target 40.0 mW), IR drop 0.75% on VDD (5.25 mV at the ML
histogram macro) and 1.16% on VSS (8.10 mV at the LL even state-table macro). The checks that do not depend on the
period (drc, lvs, equiv, rtl, crossings, structure and the function checks on gate netlists) were left to the release
run of this configuration.

DRC draws
---------

Beside runs 58 to 60, ``signoff run signoff/fse_table_stage_1067.toml --only drc --seed N -j 4`` for N = 2 to 7, two
at a time: each passed with 0 violations on its 116 windows. ``$PYTHON_EXE scripts/drc_windows.py --die 192.888
289.440 --grid 20 29`` over those six folders and run 58's: ``WINDOWS 396 of 580 checked at least once (68.3%) by 7
runs``, against the 376 that the specification asks (Release 2.0, Targets).

Project checks
--------------

``make own-checks OWN_CHECKS=signoff`` on run 57's layout: 16 of 16 passed, among them the SLVT share (8,284 of
140,256 logic cells, 5.91%), the port clocks against the regenerated table, the views with 0 mismatches, the outline
and the spare cells.

Runs 61 and 62: cut off
-----------------------

Run 61 was ``make signoff`` in a clean clone of commit d2f352a with an empty build folder, started alone; run 62
was ``signoff run signoff/fse_table_stage_1067.toml -j 3 --only bench,gatesim,coverage,mutants`` at commit
6f7a390 (the bench with the phase ``reset_first_take``). The machine shut down during both: run 61 had passed its
checks up to the SDC check, run 62 its bench, coverage and gate simulation, and neither gave a verdict. Their
build folders were lost with the machine's scratch disk, so the release runs below start again from empty
folders.

The bench after run 60
----------------------

Commit b0e83ca adds the phase ``reset_first_take`` to run resets (verification plan, First take after a core
reset): the core held in reset while the ring side runs, so that its request is up at E1, and a block whose first
sequence is taken at edge E1 + 7 must use the default configuration, one taken at E1 + 8 the word offered. It
catches the mutant ``u_cfg_core.ring_up[0]`` stuck at 1, which survived runs 58 and 59, at both periods. It moves
none of the recorded figures: the workload run is unchanged, and the phase lengthens only run resets. The release
commit is the first to hold it, so the release runs' mutant figures are the bench's with it.

Run 63: release run at 1066.7 MHz from a clean clone
----------------------------------------------------

A clean clone of commit 70fcd34 with an empty build folder and the locked limits beside it, alone on the machine:
``make signoff`` (``--release``, eight threads) in 61 minutes 30 seconds. The flow rebuilt run 57's layout byte
for byte (DEF SHA-256 ce672e9ec5931e9c), and sign-off gave **SIGNOFF PASS**, 30 checks passed (frozen, antenna,
levels and faults not applicable), the record comparison among them (21 of 21 figures within 2% of
``runs/signoff.csv``), in 55 minutes. Its figures equal run 58's: setup at SS +77.9 ps, hold at FF +16.9 ps, shift
mode setup +606.0 ps, port register skew 19.5 ps, workload power at TT 42.19 mW (leakage 1.58 mW), IR drop 1.28% on
VSS (8.96 mV), DRC 0 violations on its 116 windows, equivalence and LVS passed, crossings 9 of 9 items (134
crossings), and the rtl check with 104 of 99,059 compare points on random cycles. On the release commit's bench
coverage is 2,034 of 2,034 lines and 896 of 897 branches (``rtl/streamer.v`` line 79, the else arm, as before),
and the mutant check catches 27 of 30 over all modules and 20 of 20 in control logic: the survivors are release
1.1's three (``u_block_ml.s1_forward_value[9]`` stuck at 0, ``u_stage_b.u_ctrl.build[0]`` stuck at 1 and
``u_block_of.u_hist.rd_addr[5]`` stuck at 0), and ``u_cfg_core.ring_up[0]`` stuck at 1 is caught by the phase
``reset_first_take``. The project's own checks after it passed 16 of 16, among them the SLVT share (8,284 of
140,256 logic cells, 5.91%), the port clocks, the views with 0 mismatches, the outline and the spare cells (94
clusters, 1.49%, 23.44 um at most).

Run 64: release run at 800 MHz from the same clone
--------------------------------------------------

After run 63, in the same clone and build folder: ``make signoff-800`` (``--release``, eight threads), which finds
the layout and views up to date and signs off the 800 MHz configuration: **SIGNOFF PASS**, 30 checks passed
(frozen, antenna, levels and faults not applicable), the record comparison among them (21 of 21 figures), in 54
minutes. Its figures equal run 60's: setup at SS +188.0 ps, hold at FF +16.9 ps, shift mode setup +918.5 ps, port
register skew 19.5 ps (limit 62.5 ps), workload power at TT 38.93 mW (leakage 1.58 mW), IR drop 0.75% on VDD
(5.25 mV at the ML histogram macro) and 1.16% on VSS (8.1 mV at the LL even state-table macro), DRC 0 violations
on its 116 windows. Coverage is 2,034 of 2,034 lines and 896 of 897 branches, and the mutant check catches 27 of
30 over all modules and 20 of 20 in control logic, with release 1.1's three survivors. The checks that run 60 left
out (drc, lvs, equiv, rtl, crossings, structure, gatesim, coverage and mutants) passed here at this configuration.

CI
--

``.ci/run`` with an empty HOME on a clean clone of commit 70fcd34 (no build link, so its build folder started
empty), alone on the machine after run 64: 8 of 8 steps passed in 15 minutes 52 seconds (model, model fault,
bench at 0.9375 ns, sign-off function checks, flow through global placement, own checks 13 of 13 on its netlist,
equivalence, early sign-off).
