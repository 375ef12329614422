Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, later by a second reading of the plan, a change after the RTL freeze by a third review, the clock gating of release 1.1 by a fourth, the metal-only ECO of release 1.4 by a fifth, and the 1066.7 MHz grade of release 2.0 by a sixth. Each row is a failing case that they showed, with its fix in the specification and the run that covers it. Bench runs are named by their ``+test`` value, and a phase that a run carries after its own test by its ``+also`` value.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 16

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - A frame end 1 to 110 sequences after a chunk end finds one bank priced or folded and the other held by the closing block, so the next block's first code has no counter.
     - serious
     - Three chunk banks per stream (counting, priced or folded, held for a close).
     - ``chunk_edges``
   * - 2
     - A close during a fold counts the folded symbols twice, and a block that never reaches a chunk end reads an old field or power-up contents.
     - serious
     - A fold stops at the close and its bank is added only above the fold's symbol. The first chunk of a block is written, never added, and a per-field "valid up to" symbol reads unwritten fields as zero.
     - ``chunk_edges``; gate-level runs from all ones (sign-off)
   * - 3
     - Two closes close together push the second descriptor to 463 to 552 cycles after its close.
     - serious
     - Two-stage table pipeline and an admission rule that refuses a closing sequence, and only that, while the block could not finish within 400 cycles.
     - ``close_together``; ``close_to_desc_cycles`` in every run
   * - 4
     - Repeat_Mode priced from the previous block's counts uses tables that were never sent, repeats after predefined, repeats in a frame's first block, and reads -1 from power-up contents.
     - serious
     - The stored table changes only on a new table, kind flags mark predefined and RLE, frame end and core reset clear the kind, and the stream carries every FSE table in use.
     - ``repeat`` with its phase ``of_lowprob_repeat`` (a stored count of -1 repeated); ``close_together``
   * - 5
     - A configuration toggle is lost or doubled by a reset of one side.
     - serious
     - Four-phase handshake, idle in reset on both sides; the ring side offers its word again after either reset.
     - ``resets`` with its phase ``reset_boundary`` (a core reset with the ring side in reset: defaults at the next boundary); ``ring_config``
   * - 6
     - The first outline held the cells and macros at 62%, not 54%.
     - serious
     - Outline from (cell area + macro area) / 0.54 of the first placed netlist.
     - floorplan check in CI (utilization)
   * - 7
     - Six 256x128 state macros left 27 um for the builders.
     - serious
     - State tables on six 256x64 macros, even and odd words, both buffers in each pair.
     - placement run records
   * - 8
     - No cycles for the reciprocal of the block total.
     - minor
     - 16-cycle divider in stage A.
     - ``ml53`` latency
   * - 9
     - North pins on horizontal layers.
     - minor
     - North pins on M5 and M7.
     - floorplan check in CI (pin layers)
   * - 10
     - Descriptor fields needed more than 64 bits.
     - minor
     - One 7-bit field per stream for the RLE symbol or the description length.
     - every run (descriptor compared)
   * - 11
     - Outputs could stay high for the synchronizer's two cycles.
     - minor
     - The reset rule counts from the second edge and is stated exactly in the interface document.
     - ``resets``
   * - 12
     - The platform's macro models OR writes in, drive X when idle and give the register file the wrong ports.
     - minor
     - The project's own models, written from the Liberty pins.
     - every run; gate-level runs (sign-off)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 16

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Largest-symbol correction alone drives a count negative (ML, 5,601 sequences, 30 codes at 17.003 cells and 21 rare codes: excess 19).
     - serious
     - When twice the excess reaches the largest count, passes take one cell from each count above one, in symbol order, until the sum is exact.
     - ``lowprob``; model self-check
   * - 2
     - A close during a block's first-chunk write leaves some symbols written and the rest from an older block.
     - serious
     - Each field has a "valid up to" symbol; an interrupted write makes the field valid up to the last written symbol, and the bank is added above it.
     - ``chunk_edges``
   * - 3
     - A split under encoder back-pressure finds stage A busy and loses a block.
     - serious
     - A split is made only under the same admission rule as a close; otherwise the chunk is folded.
     - ``split_pressure``
   * - 4
     - The stream needs more cycles per block than splits leave, so the bound fails under sustained splitting.
     - serious
     - The stream is a third stage with its own buffer, and the admission rule counts the buffer's remaining read cycles, so splits are skipped, never late.
     - ``split_pressure``, ``backpressure``
   * - 5
     - A 128 KiB mark soon after a split finds stage A busy and stalls the link.
     - serious
     - A closing sequence that follows a split while the split block is still in the table pipeline cancels the split: the two blocks become one, and stage A starts again on the merged counts (specification, Cancelling a split; reviewed as the third review). Until then the mark waited for stage A, 163 stall cycles in the bench.
     - ``mark_after_split`` (every distance, both kinds of closing sequence: 0 stall cycles)
   * - 6
     - A core reset shorter than a ring_clk period leaves the core on defaults while the ring reads back other values.
     - serious
     - A "core reset seen" level, set by the core reset and cleared by a completed transfer, is synchronized to ring_clk and makes the ring side offer its word again.
     - ``resets``

Third review
------------

The cancel of a split by a closing sequence (specification, Cancelling a split; interface document, Closing sequence after a split) changes the architecture after the RTL freeze, so its text was reviewed before the RTL by a reviewer who had no part in it and had only the requirements and the two documents. The reviewer worked the cases of a close on the split's own cycle, on stage A's last cycle, on the handover cycle and in stage B's first cycles, a close that would itself split, stream back-pressure, a core reset and a ring configuration write inside the window, and a chunk end inside it. The text was then fixed as below, and the RTL written from the fixed text.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 16

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - A split block counted from the last sequence of its priced chunk, as the interface document had it, misses 400 cycles: the decision comes at least 55 cycles after that sequence, and a block admitted with stage B at 184 cycles of work left ends 396 cycles after the decision, two more when stage B confirms it.
     - serious
     - The interface document now counts a split from its decision, as the requirements do, and states that a figure from the chunk's last sequence overstates it by the pricing time. The budget of a split block is s + 184 + 212 + 2 = s + 398.
     - ``close_to_desc_cycles`` in every run, measured from the chunk's last sequence (an upper bound)
   * - 2
     - A close one cycle before or in the cycle of the handover to stage B: neither stage is said to hold the split block, which can pass into stage B after stage B's only drop cycle, so stage B waits for a confirmation that never comes, or a cancelled block's descriptor leaves.
     - serious
     - One cancel event in cycle t + 1: stage A drops the block if it holds it or hands it over in that cycle, makes no handover after it, and stage B drops a block that it holds or takes over in that cycle.
     - ``mark_after_split`` (every distance from the decision, the handover cycle among them)
   * - 3
     - The split rule said "could take a closing sequence", which an open split makes true, so a chunk end inside an open split could split again: two open splits and a block late by more than 400 cycles.
     - minor
     - The split rule is the admission rule itself; an open split does not count. The interface's busy-pipeline rule names the open split as its one exception.
     - ``split_pressure``; ``mark_after_split``
   * - 4
     - The start of the write-back after a confirmation was given as one and as two cycles later, so the 12-cycle margin to the next block's reads could not be checked.
     - minor
     - One start cycle for each case (two cycles after the handover, three after the confirmation) and the margin derived from when the next close can enter stage A.
     - ``repeat``; ``close_together``
   * - 5
     - A ring write that reaches the core inside the window is applied after the merged close, before the merged block's stage A starts, which could then read the new table-log limits.
     - minor
     - Stated: the splitter latches the limits at every close, so the merged block uses the limits of its close, which are those of the split block.
     - ``ring_config``
   * - 6
     - The cancelled split block's field has its "valid up to" set to none by the close, and the general rule reads such a field as zero, so a merged block would lose the split block's counts.
     - minor
     - Stated: the merged block's read takes that field whole for every symbol of the stream's alphabet.
     - ``mark_after_split`` (every merged block's tables compared with the model)

Checked and found sound by the reviewer: a close in the split's own cycle (no split is made); a close on the confirming cycle (an ordinary close); a close during the pricing of a chunk that would split; stream back-pressure (no beat or descriptor of a cancelled block can leave); a core reset inside the window; a chunk end inside the window (priced against the new block and folded); the merged block's bound (t + 367 with stage B free, t + 395 otherwise); the chunk banks and both fields after a cancel and after a confirmation; the write-back of the block before the split block; the counters and ``block_index``; the 17-bit counts and the 128 KiB limit of a merged block.

Fourth review
-------------

The clock gating of release 1.1 (specification, Clock gating and Power; unit interfaces, Clock gates) changes the clocking after the RTL freeze, so its text was reviewed before the RTL by a reviewer who had no part in it and had only the requirements and the three documents. The reviewer worked a synchronous reset of a gated register with its enable low, the first cycle after each reset, late enables, registers whose load differs from their group's, scan shift and capture, a ring write during a core reset, a split cancel inside the window, the SRAM gates and read registers, and the power arithmetic. The text was fixed as below before the RTL was merged.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 16

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - A core reset while a streamer slot holds a beat: the slot data had no reset in their enable, so after the reset a short description written into two quarters of the slot leaves old bytes in the other two, where the interface requires zeros.
     - serious
     - The first word placed into an empty slot writes all 128 bits, with zeros outside the word, so no clear is needed; the core reset stays in the enable of every group with a reset value.
     - ``resets`` (core reset in mid-traffic, tables compared after it); ``rle``, ``lowprob`` (short descriptions)
   * - 2
     - A pipeline stage held by back-pressure: a description packer whose word waits for the shared transform port kept its gate open while running, so its next word overwrote the waiting one.
     - serious
     - A stage loads only when the stage in front is valid and it is empty or its data are taken in this cycle; the packer's enable is running and not waiting.
     - ``backpressure``; every run with new tables (descriptions compared with the model)
   * - 3
     - Enables from another unit (stage A's read and write-back valids into the register file gates, the intake's count into the chunk counters), the stream's ready port, and the reset did not fit the rule that enables come from the unit's own flip-flops.
     - minor
     - The rule names the allowed sources (a flip-flop of the unit in front, the synchronized reset) and bars ports; the slot's clear no longer reads the ready port (row 1).
     - sign-off slack and gating checks at every corner
   * - 4
     - The normalized counts' correction enable would be a 53-wide prefix count within a one-cycle loop, which cannot be registered earlier.
     - minor
     - During correction the counts' enable is the one-flop level "correction running"; the per-symbol decrement stays in the data path.
     - ``lowprob`` (correction passes); sign-off slack
   * - 5
     - The chunk counters' gates were described both as one gate a counter and as the banks' gates kept, and a bank gate closed at reset would leave stale counts behind an open counter gate.
     - minor
     - One structure, stated in the unit interfaces (Clock gates), with the bank's clear and the reset in every enable on the path.
     - ``chunk_edges``; ``resets``
   * - 6
     - The stored counts for Repeat_Mode and the accumulators of the cost pipelines were in no listed group and had no rule for the first input of a pass.
     - minor
     - The stored counts keep their gate of release 1.0 (listed); an accumulator loads, not adds, on the first valid input of a pass.
     - ``repeat`` with its phase ``of_lowprob_repeat``
   * - 7
     - Stage B's drop of a cancelled block acts as a reset, but only the core reset was in the enables.
     - minor
     - A local clear that acts as a reset is ORed into the enable of every group with a reset value.
     - ``mark_after_split``
   * - 8
     - Groups that load in few cycles (working configuration, counter snapshot, latched limits, handover fields, descriptor register, carried sums) were neither listed as gated nor as kept.
     - minor
     - The unit interfaces list each as gated or kept on the free-running clock, with the reason.
     - (text); the working configuration's gate: ``resets`` with its phase ``reset_boundary``
   * - 9
     - The 8-bit minimum width was justified by figures that give a break-even of about 3 bits.
     - minor
     - The text gives the break-even (about 3 bits) and the reason for 8 (each gate saves at least twice its area, fewer small gated nets for the tree).
     - (text)
   * - 10
     - The targets were rounded up (76.8 mW is 9.94% below 85.28 mW, 21.0 mW is 19.9% below 26.23 mW), the cell base matched none of the stated counts, and the total target rests partly on the macros' estimate.
     - minor
     - Targets of 76.75 mW and 20.98 mW; cells as sign-off counts them (138,083 less the 11 macros); the estimate is named.
     - (text)
   * - 11
     - The reason given for loading the read register only after a read (the macro's output changes only at a read) does not hold for every macro model.
     - minor
     - The reason is that only a read gives the output a value that a consumer uses.
     - ``workload`` and every run (SRAM read data compared through the tables)

Checked and found sound by the reviewer: a one-cycle core reset and a reset that starts or ends with a group's load high; groups without a reset value, each loaded before it is read after a reset; the first sequence after a core reset, counted into a cleared bank; a ring reset alone (the ring domain has no gates); scan shift through every gate with ``scan_en`` on the test enables, and capture on the functional enables; the configuration path, which is not gated; a cancel in stage A (the divider and the pass start again) and in stage B (set-up reloads keys and counters); the deferred Repeat_Mode write-back against the next pass; a read followed by a write, a write and a read of the register file in adjacent cycles, the first read after reset, and the drain winning the port; the arithmetic of the power figures.

Fifth review
------------

The link status registers of release 1.4 (specification, ECO of release 1.4; interface document, Registers and Link status) are made as a metal-only ECO on release 1.3's routed layout, so the plan of the change was reviewed before the ECO script by a reviewer who had no part in it and had the requirements, the plan and the built design's documents, RTL, sign-off configuration and spare-cell scripts. The reviewer hunted faults between the parts of the change. Rows 1 to 4 are the reviewer's; rows 5 to 7 were found while the ECO was built and are listed here with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 16

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - A spare flip-flop hangs on its nearest leaf, often a gated leaf of another group. A flag on a chunk counter's gated leaf misses an ``ll_code`` of 40 taken while that gate is shut, equivalence fails on the next state, and a flag reads ports, so its clock must lie within 62.5 ps of the port registers' mean while leaves span 167.5 to 393.1 ps at SS. A snapshot bit on a foreign leaf changes while the ring copies it.
     - serious
     - Each new register's clock moves to a named net, which the ECO script checks: the flags on the ungated leaf of ``u_intake.in_valid``, the snapshot bits on leaves of the snapshot's clock gate, the copy bits on ``ring_clk`` leaves of the ring's counter copy.
     - sign-off equiv and rtl on the ECO layout; port register skew in sign-off's clocks check; the ECO script's clock check, seen to stop on a flag moved to the snapshot's leaf (``make eco-clock-selftest``)
   * - E2
     - ``seq_data[23:19]`` have no port buffer, since nothing read them. A spare gate straight on those port nets fails sign-off's electrical check, and a port-to-flag path needs about 50 ps at FF that the base got from repair buffers, which the ECO cannot add.
     - serious
     - A spare buffer is each bit's port buffer, spare buffers are budgeted at each flag's input, and the timing models are rebuilt with five new input arcs.
     - sign-off electrical and hold at FF on the ECO layout; ``make check-views`` on the ECO views
   * - E3
     - Nine functional registers on spare flip-flops outside scan, which the chain trace passes as spares, so a stuck-at on ``ml_code > 52`` is never tested; and the spare-cell check fails every used spare.
     - serious
     - The nine are stitched into chains by metal (the copy bits into the ``ring_clk`` chain), the chain map is regenerated, and the chain trace, the floorplan check and the spare-cell check take the ECO's list of used spares.
     - the scan shift check through every chain of the ECO netlist; each list-taking check seen to fail on a list that leaves a used spare out
   * - E4
     - The copy's file list resolves to the locked base files, so the patched netlist equals the base and the rtl check fails on nine missing registers; or the patched list overrides the base's synthesis, the base DEF is rebuilt from the patch and no longer hashes to run 35's.
     - serious
     - The copy's file list names its own files, the copy is synthesized in a folder of its own, and the ECO stage stops unless the base DEF hash equals run 35's and the netlists differ by exactly the nine registers, their cones and the read path.
     - ``make eco-base-selftest`` and ``make eco-diff-selftest`` (an unpatched copy, an added register); sign-off equiv and rtl on the ECO configuration
   * - 5
     - The plan wrote the ``[frozen]`` table's layers as the layers that the ECO may change (M1 to M7, V1 to V6). Sign-off reads that entry as the layers that must stay unchanged, so the first check of the ECO layout failed 13 layers.
     - serious
     - The entry names M8, M9, V7 and V8, the layers that must stay as they were; the change stays on M1 to M7 and V1 to V6.
     - sign-off frozen on the ECO layout
   * - 6
     - Snapshot bits put on the leaf of one named snapshot register took spares 28 um from that leaf's driver. The longer leaf raised its arrival and the flow read hold at FF at +11.5 ps on a scan path between two snapshot registers, below the +12.5 ps target.
     - serious
     - A flip-flop takes the free spare nearest the driver of one of its permitted clock nets, and that net; the flow then reads +15.2 ps, as on the base.
     - the ECO stage's timing report; sign-off hold at FF
   * - 7
     - Synthesis of the patched copy shares the new comparators with the code clamps, which changes the structural support of 48 unrelated end points, so a purely structural comparison stops every correct patch.
     - minor
     - The comparison accepts a changed support only where decision diagrams prove the end point's logic unchanged; the read path must change and does.
     - ``make eco-diff`` and its self-test

Checked and found sound by the reviewer: resets against the flags (a transfer at E0 + 1 is cleared at E0 + 2, and the first flag after a reset is set at E1 + 2), refused sequences, a flag set in a capture cycle (it goes with the next snapshot), the counter handshake after each reset alone, the spare mix for the logic (``REVISION`` needs no tie-high cell), the rebuild of run 35's DEF since release 1.3, and setup on the link (``seq_data[17]`` +149.7 ps).

Sixth review
------------

The plan of release 2.0, the 1066.7 MHz grade (specification, Release 2.0), was reviewed twice. Rows G1 to G4 are the faults that the review of the plan found before work began, fixed in the plan. Rows F1 to F7 are from one reviewer who had no part in the work, with the requirements, the specification's section as written after the measurement of run 43 and before any RTL change, the locked limits of both grades and the built design's documents, RTL, constraints, bench and measurement record. The reviewer hunted faults against the budgets and limits, at mode and grade changes, and in the hold side of faster cells.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 16

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - The plan bought back added cycles by raising ``BUILD_LANES``. Stage B for 512 states is 13 + 512/L + 64 cycles: 180 at L = 5, 163 at 6. The locked bench's ``mark_after_split`` needs more than 184 cycles of stage-B work at the handover to cancel a split block in stage B, and its admission check assumes an N/4 build, so it fails for L of 5 or more. Pricing stages also eat the cycles to the 400-cycle bound.
     - serious
     - ``BUILD_LANES`` stays 4, and release 2.0 adds no cycle anywhere (specification, Release 2.0, Cycle budget).
     - the locked bench's ``mark_after_split``, ``close_together`` and ``ml53`` at 0.9375 ns; sign-off's 400-cycle goal on the 1066.7 MHz configuration
   * - G2
     - The closing flags run through ``take_close`` into the splitter's ``split_now``, ``fold_now``, ``cancel_now`` and ``in_flight_next``, about 610 ps inside the block on release 1.4's timing model, which reads about -50 ps at 0.9375 ns. A stage can't be added, since the refusal, the same-cycle drop of a split and the cancel a cycle later are cycle-exact.
     - serious
     - The four terms, and the registers that they feed in the admission logic, are formed from registered state for both values of ``take_close``, which selects last; no cycle changes (specification, Release 2.0, RTL changes).
     - setup from ``seq_data[18:17]`` in every run record from run 43 on; the bench's split, cancel and stall runs; equivalence of release 1.4's splitter RTL with the new netlist
   * - G3
     - The power target scaled all of release 1.4's 38.70 mW by the clock, although 27.50 mW of it is the limits' fixed macro assumption, and said power "as for release 1.4" (40.0 mW), which the block can't meet at 1066.7 MHz.
     - serious
     - One target at 1066.7 MHz: 27.50 + 11.20 x 1.333 x 1.20 = 45.4 mW at TT on the workload run, leakage reported apart; at 800 MHz the figure is reported beside release 1.4's.
     - sign-off's power figure at both grades on one layout, split by the project's power breakdown
   * - G4
     - Applied whole, the ECO's RTL patch rewrites ``rtl/files.f`` to the copy's bare file names, so the locked ``tb/bench.mk`` and the simulator lane break on the first landing.
     - serious
     - Every hunk but the file list's is folded; ``+also=link_status`` joins the ring_config run in the design files; the main configuration's allowance for ``seq_data[23:19]`` goes.
     - ``make bench`` and CI's function lane on the folded tree; the folded files compared with the patched copy (run record of release 2.0); sign-off's structure check without the allowance
   * - F1
     - The plan judged the tree by the registers' nominal arrival spread (24.5 ps), but with 5% OCV a path loses the late launch against the early capture on the part of about 400 ps of insertion that the two ends don't share. The worst path of run 43 launches at 435.6 ps and captures at 377.6 ps, 42.6 ps lost after reconvergence credit; the 20 worst lose 16 to 43 ps.
     - serious
     - The endpoint report's 20 worst paths carry their clock cost (late launch less early capture less reconvergence credit) in the run records, and the tree is changed only where that cost, not logic, bounds the last paths. The tree stays as it is while every layout meets the setup target with it.
     - the clock cost of the 20 worst paths in the run records of runs 43 on; sign-off's setup at SS
   * - F2
     - The worst path of run 43 carries three hold buffers (98.7 ps) on a histogram register's output ahead of the split between the path to the cost estimator and the macro's write data, because the macros' clock pins arrive after every register (up to 452.3 ps). Of the 51 ``count_inverted`` nets, 27 start with hold buffers. No SLVT cell wins that back, and the plan's hold section did not cover hold delay on setup-critical nets.
     - serious
     - The hold buffers of each layout are counted by cause (``scripts/hold_causes.py``): on run 44's layout three quarters sit on scan hops between leaves, among them those on shared flop outputs, and the chains are now ordered by leaf once the tree is built (``flow/scan_order.tcl``): hops between leaves fell from 20,467 to 4,349 and global route's repair reached +29.4 ps, against +2.1 ps without (runs 45 and 46). A hold repair told to keep the setup repair's margin read the same +29.4 ps (run 47), so it was not kept. The macros' clocks stay, since the count puts 3.8% of the hold buffers on their inputs.
     - the hold-buffer count by cause and the setup figures of each layout from run 45 on; the worst paths' hold buffers in the run records
   * - F3
     - The project's port-clock check required ``seq_data[23:19]`` to stay unconnected unless told otherwise, and the folded design reads them, so the own checks would fail on every release 2.0 layout.
     - serious
     - No input is reserved by default from release 2.0 (``checks/port_clocks.tcl``, ``PORT_CLOCKS_RESERVED`` = none), and the table in the integration notes is regenerated from the new layout.
     - the port-clock check among the own checks on the release 2.0 layout, and its self-test on a layout without a tree
   * - F4
     - Sign-off's equivalence compares the netlist with the new RTL, not the new splitter with release 1.4's, and synthesis may not keep ``take_close`` as the last select. The weakest port path is the through arc ``seq_data[18]`` to ``seq_ready`` (+34.1 ps after the tree in the flow), which the change does not touch.
     - minor
     - Equivalence of release 1.4's RTL with the netlist of the new RTL is proved once with the equivalence checker. The through arc is named in the levers, and each run record gives its slack in the flow and in sign-off.
     - the RTL-to-netlist proof in the run record; setup of the through arc in sign-off
   * - F5
     - One GDS serves both grades, but at 800 MHz the plan only reports power. A block that spends its whole allowance takes 27.50 + 11.20 x 1.20 = 40.94 mW at 800 MHz, above the 40.0 mW target of releases 1.3 and 1.4. The plan also said both that leakage is apart and that the target counts it.
     - minor
     - At 800 MHz the same layout is judged against 40.0 mW as well, and a miss is listed; leakage counts in both figures and is reported apart besides.
     - sign-off's power figure on both configurations, with the project's power breakdown, in the run record
   * - F6
     - "None of the 14 cycles between 386 and 400" treats the bench's worst case as the bound: the specification's own derivation gives 398 for any admitted block, so the analytic margin is 2 cycles. Figures that cross from the ring (10 ns in both grades) change in core cycles with the grade.
     - minor
     - The cycle budget states the 2-cycle analytic margin, and names the ring-related figures that change with the period.
     - ``close_together`` and ``mark_after_split`` at 0.9375 ns; the bench figures of both grades
   * - F7
     - Wording: 760 and 560 ps already had the uncertainty taken off; the scan ports are on the north edge; 93 endpoints, not 92, lie under +40 ps; the shift SDC's comment left out that the grade sets its budgets too.
     - minor
     - The text is corrected.
     - reading of the specification and constraints

Checked and found sound by the reviewer: the grade variable (each SDC reads it, each configuration's values match its locked limits: periods, port budgets, the crossing bound and the scan ports' budget in the functional mode), the 800 MHz sign-off being looser in setup and equal in hold, the budget arithmetic (337.5, 375 and 222.5 ps), the power arithmetic (45.42 mW), SLVT held to setup repair with hold repair after it in every stage, the crossing bounds of one period against the two-period margin of the synchronizers, the port-register skew limit at 0.9375 ns (46.9 ps against 21.1 ps on release 1.4), and stage B's 205 cycles.
