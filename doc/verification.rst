Verification of the table stage
===============================

The table stage is verified at its ports by one self-checking testbench, ``tb/fse_table_stage_tb.sv`` (top ``fse_table_stage_tb``), written from the interface document and the specification without reference to the RTL. Two checks, which ``make bench`` builds in, look inside the design, and the power-up start sets two of its flops at time 0 (Checks inside the design). The bench plays the match finder on the sequence link, the encoder on the descriptor and table stream, and the previous and next nodes of the register ring. A reference model in ``tb/fse_table_model.sv`` recomputes every block that the design reports, and the bench compares every descriptor field and every table beat exactly.

The SRAM macros inside the design are simulated with the project's models in ``tb/models/``.

Testbench
---------

``core_clk`` runs at the period given by ``+period_ns`` (1.25 ns by default) and ``ring_clk`` at 10 ns, started 3.37 ns late so that the two clocks never share an edge. Both resets are low from power-up in every run; the usual start releases ``core_rst_n`` at 23.3 ns and ``ring_rst_n`` at 41.2 ns, and the power-up start of resets and ring_config releases them as Runs gives.

* The sequence driver offers a queue of sequences, one per cycle unless the run inserts idle cycles, and holds each one with its data until it is taken.
* The descriptor and table stream sinks drive ``desc_ready`` and ``tbl_ready`` from a programmable pattern: always high, held low, or low at random in a given share of cycles.
* The ring driver sends transactions as the previous node, and the ring monitor checks every word leaving ``ring_out`` one ring_clk cycle after it entered, with ``done`` set and read data filled in only by the addressed engine.
* The bench keeps every sequence taken, in order, with its transfer cycle. A descriptor's ``seq_count`` assigns the next sequences to its block.

Reference model
---------------

For each block the model takes the block's counts and the configuration that the block used, and recomputes what the specification defines:

* closing reason, and for a split the pricing of the chunk that follows (Pricing and splitting);
* table log, reciprocal, normalized counts and the correction, including the pass loop (Stage A);
* costs of a new, predefined and repeated table, the allowed modes and the choice, and the Repeat_Mode state carried from block to block, cleared by a frame end and by a core reset;
* the table description, checked by decoding it again with the model's own reader of RFC 8878 section 4.1.1, and its length;
* the spread, the state table and the symbol transforms (Stage B);
* the packing of all three sections into beats (Table stream).

The design's chosen modes, not the model's, carry the Repeat_Mode state on to the next block, so that one wrong choice is reported once.

The configuration in use follows the ring. A ring write, a ring reset and the end of a core reset each add a configuration with a window of 240 core cycles in which it may reach the core. A block uses the last configuration that reached the core before its first sequence, so a block that starts inside a window is checked against each possible configuration in turn, and the first one that matches is taken from then on.

Checks in every run
-------------------

======================================  ===============================================================
Check                                   Rule
======================================  ===============================================================
descriptor fields and table beats       exact, against the reference model
block_index                             descriptors since the core reset, modulo 32, the first being 0
closing flags                           by_frame_end and by_mark only from the last sequence's flags,
                                        by_split only at a chunk end with a chunk priced as cheaper
                                        apart; no block runs past a closing sequence
missed split                            a chunk whose pricing asks for a split, ending with the
                                        pipeline empty, must split, unless a closing sequence follows
                                        within 256 sequences (during the pricing) or within 435 cycles
                                        (before the split is confirmed: decided within 256 cycles, handed
                                        to stage B within 3 + 140 and within stage B's 184 of its 212
                                        cycles 28 + 8 later); the chunk then stays in the closing block
closing sequence after a split          when the block before was closed by a split, the closing sequence
                                        of this block is first offered at least 120 cycles after the
                                        priced chunk's last sequence: the split is decided at least 55
                                        cycles after it and stage A reads 53 symbols from 12 cycles after
                                        taking the block, so an earlier closing sequence must be taken at
                                        once and cancel the split
configuration after a split             the block after a split uses the split block's configuration
admission                               at a close, block k - 2 has at most 118 read cycles left to
                                        stream (24 cycles allowed for beats held in the streamer); for a
                                        split, measured 256 cycles after the priced chunk
admission against stage B               a closing sequence is taken at most 184 + 8 cycles before the
                                        descriptor of block k - 1; it is not still refused 184 - 8
                                        cycles before that descriptor (or later) when block k - 1 is
                                        surely in stage B and block k - 2 has at most 94 read cycles
                                        left, unless back-pressure came between
latency                                 desc_valid at most 400 cycles after the closing event, for every
                                        block with no back-pressure between its close and its descriptor;
                                        for a split, the event is taken 55 cycles after its priced chunk's
                                        last sequence, the earliest decision
stream order                            a descriptor waits for the stream of the block two before it;
                                        at the ports, descriptor N is first offered at a later edge
                                        than the tbl_last transfer that ends block N - 2's stream,
                                        counted as tbl_last transfers against descriptors with tables
                                        since the core reset, so a block without tables ends with the
                                        stream before it
seq_ready                               low only for a closing sequence or in a core reset
handshakes                              desc_valid and tbl_valid stay high with stable data until taken
core reset window                       no transfer at edges E0 + 2 to E1 + 1;
                                        a sequence offered at E1 + 2 is taken
ring reset window                       nothing leaves the ring while ring_rst_n is low and for two
                                        edges after; words sampled then are dropped
ring words                              every word passed one cycle later, changed only as addressed
registers                               reads give the last written value after clamping, ID, and zero
                                        for unused addresses; counters lie within their recent values
no block lost                           every taken sequence is reported in a block by the end of a run
ring write arrival                      every configuration write reaches the core's received word within
                                        8 ring_clk plus 4 core_clk cycles of its data word at ring_in
                                        (68 core_clk cycles at 1.25 ns); inside the design
histogram read after write-back         no stage A read of a symbol of the LL, ML or OF histogram in the
                                        cycle of that symbol's write-back or the cycle after, where the
                                        histogram forwards the written value; inside the design
======================================  ===============================================================

Checks inside the design
------------------------

Two checks read signals inside the design through hierarchical references, and the power-up start writes two flops (below). ``make bench`` builds the bench with ``BENCH_PROBES`` defined, which turns them on in every run. Sign-off builds the same bench without it, at the ports alone, as it requires of a bench that also runs on gate netlists, so its runs make neither check and print neither figure. Both checks sample their signals in the middle of a clock cycle.

* Ring write arrival (interface document, Ring write against a block boundary). For every configuration write that the ring monitor sees this engine take, the bench counts core_clk edges from the ring_clk edge that samples the write's data word at ``ring_in`` to the core_clk edge at which the core's received word (in ``u_cfg_core``, loaded where ``take`` is high) loads an offer that holds the write. An offer holds the writes sampled before the ring_clk edge at which the ring side's offer register loads (in ``u_ring.u_config_ring``, where ``load`` is high). The measurement is exact to the edge, at the core-side register; the first block that uses a word would only bound its arrival. A write is left out when a reset of either domain comes before its arrival. A write slower than 8 ring_clk cycles plus 4 core_clk cycles (68 core_clk cycles at 1.25 ns) fails the run, as does one that never arrives, and at every take outside a ring reset the core's word must equal the ring side's registers. Runs with a configuration write print ``FIGURE ring_write_arrival_max_core_cycles``, the slowest arrival in core_clk cycles. A write with no handshake in flight arrives in 11 core_clk cycles, 1 ring_clk cycle plus 3 core_clk cycles. In ring_config three writes with their words back to back and a fourth one idle ring_clk cycle later arrive in 11, 43, 27 and 51 core_clk cycles: the fourth meets the ring side loading the words before it at its own data word's edge and waits for the whole round trip, 6 ring_clk cycles plus 3 core_clk cycles, the worst case without the synchronizers' uncertainty, which the simulation does not model. ring_config requires a write slower than the bound with no handshake in flight (12 core_clk cycles). The slowest write takes 19 core_clk cycles in resets and 11 in ml53, close_together, lowprob, backpressure, split_pressure and mark_after_split (14 at 0.9375 ns); workload, chunk_edges, repeat and rle make no configuration write.
* Histogram read after write-back (specification, Repeat_Mode: the next block's pass reads each symbol at least 12 cycles after its write). Each block_hist forwards the normalized count to a stage A read of a symbol whose write-back it takes in the same cycle, or took in the cycle before while its write register holds the word for the memory. In every cycle the bench takes each of the three instances' stage A read (``rd_valid``, ``rd_sym``) and write-back (``wb_valid`` with ``wb_en``, ``wb_sym``), and for each read the distance in cycles from the last write-back of its symbol at or before it. A distance of 0 or 1, the forwarding window, fails the run. Every run prints ``FIGURE hist_read_after_writeback_min_cycles``, the closest distance over the three histograms, and a note with each histogram's. The pricing and chunk passes share the memory's read port and come 0 and 1 cycles after a write-back of their symbol in six of the twelve runs, but they read only the count fields and never use the forwarded value, so the check counts stage A's reads alone.

The closest distances are 17 cycles for LL and ML and 19 for OF, all in mark_after_split; the other runs print 21 (close_together), 35 (backpressure in descriptor_lead, resets and ring_config in the power-up start), 42 (ml53), 152 (split_pressure), 339 (workload), 435 (repeat), 467 (chunk_edges), 518 (lowprob) and 535 (rle).

Each check has a self-test through a plusarg that exists only for it. ``+ring_arrival_limit=50`` sets the arrival bound to 50 core_clk cycles, and ring_config then fails on its fourth back-to-back write: "ring write 14 (register 04, data 0001) reached the core 51 core_clk cycles after its data word at ring_in, above the bound of 50 (8 ring_clk plus 4 core_clk cycles)". ``+hist_window=20`` widens the forwarding window to 20 cycles, and mark_after_split then fails on the first read 17 cycles after its write-back: "LL histogram read of symbol 52 17 cycles after its write-back, within the forwarding window of 20". The eleven other runs pass with that window, their reads coming 21 cycles or more after a write-back; at 21 cycles close_together fails as well.

Power-up state (interface document, Resets). With ``+power_up``, the bench also writes two flops of the ring side at time 0, as a power-up may leave them before that side's reset acts: the request (``u_ring.u_config_ring.request``) to 1 and the offer (``offer``) to chunk size 3 and table log limits 15/15/15. Built without ``BENCH_PROBES``, the start runs from whatever state the design powers up in, as on a gate netlist, and its checks at the ports are the same.

Runs
----

Every run prints ``FIGURE cycles`` and, once it has closed a block, ``FIGURE close_to_desc_cycles`` (the longest close-to-descriptor time among blocks without back-pressure; a split block counts from 55 cycles after its priced chunk's last sequence, a merged block from its closing sequence). Built by ``make bench``, every run also prints ``FIGURE hist_read_after_writeback_min_cycles``, and a run with a configuration write ``FIGURE ring_write_arrival_max_core_cycles`` (Checks inside the design). The last line is ``BENCH PASS`` or ``BENCH FAIL`` with the first failure.

Sign-off allows twelve runs, and the twelve are taken, so a test added after release 1.1 runs as a phase of an existing run: after the run's own test and before its end, chosen by ``+also=NAME`` among the run's plusargs (``design.json``, ``design_1067.json`` and ``make bench`` pass the same ones; a comma-separated list runs several phases in order). A test that must start at power-up replaces the run's start instead, chosen by ``+power_up=held`` or ``+power_up=release``; the run's own test then follows unchanged. The run's own test is unchanged up to its end. The phase's blocks are checked like every other block, against the reference model with the configuration and Repeat_Mode state that the bench follows, and the phase prints no figure of its own: the run's ``FIGURE cycles`` grows, and the checks inside the design, the histogram read after write-back and the ring write arrival, watch the phase too, so their figures take in its reads and writes. workload, whose figures are recorded, rle, which gives the smallest cycle count, and mark_after_split, close to the mutant check's limit of CPU time, take no phase.

==================  ==================================================================  ==============================
Run                 What it checks                                                      Specification rule
==================  ==================================================================  ==============================
workload            sustained traffic of changing code mixes, frames of 2,000 to        Throughput, Block close
                    3,000 sequences with 128 KiB marks and splits; prints
                    ``FIGURE seq_per_kcycle``, which must be 1000
ml53                blocks using every LL, ML and OF code at the largest table logs,    Latency budget, Admission
                    and a close offered 300 sequences after a large block; then LL,
                    ML and OF limits 6, 9 and 5 and a mark 60 sequences after a large
                    block, which waits for stage B; a frame with LL codes above 35,
                    ML codes above 52 and reserved bits set, counted as 35 and 52
close_together      16 short frames back to back, and a mark 1 and 10 sequences after   Admission, Split decision
                    a priced chunk, both during the pricing and after the split         against a close
                    Phase ``config_back_to_back``: a TABLE_LOG write of limits 6/6/5    Ring write against a block
                    after 100 sequences of a 300-sequence block, its data word 200      boundary
                    idle cycles and 200 sequences before the frame end; the next
                    block of 300 starts in the cycle after the closing sequence. LL
                    20 to 35, ML 30 to 52, OF 18 to 31: the first block must use
                    9/9/8 (table logs 7/7/7), the second 6/6/5
chunk_edges         frame ends 1, 20 and 100 sequences after a chunk end, during a      Block counts at a close
                    first-chunk write, a pricing and a fold, and on the last cycles
                    of a first-chunk write and of a fold; seq_ready never falls
repeat              new, repeat, repeat; a repeat candidate in a frame's first block;   Mode choice, Mode costs,
                    predefined twice, then new and repeat; three pairs of one-block     Repeat_Mode,
                    frames (500, 800 and 1,100 sequences) whose LL counts lie one       Normalization
                    step either side of the point where a new table becomes cheaper
                    than the predefined one. Phase ``of_lowprob_repeat``: a block
                    whose new OF table gives symbol 29 one cell (-1), closed by a
                    mark, then a block of the same counts whose OF stream must
                    repeat that table, built from the stored counts
rle                 single-symbol streams, one-sequence frames and blocks with no beat  Mode choice
lowprob             5,601 sequences with ML codes 0 to 29 186 times and 30 to 50 once   Normalization, Correction
                    (the pass loop), many low-probability symbols, the smallest
                    limits; two blocks whose three descriptions contend for the
                    transform memory's write port; seven blocks of exact counts, one
                    to seven dominant codes per stream and every other code rare, at
                    limits 6/6/5, 7/7/6 and 8/8/7, so that every stream takes the
                    pass loop for 8 to 47 passes and the number of symbols a pass
                    reduces changes on the way
                    Phase ``of_log5_majority``: three blocks with a new offset table    Table log, Normalization,
                    of log 5 and one offset symbol just above half the block: 100 and   Correction
                    128 sequences with codes 0 to 15 at the limits in use (excess D of
                    0 and 3), and 992 sequences at limits 9/9/5 with all 32 codes (the
                    pass loop); each checks the table log, the symbol's final count
                    (17, 13 and 1) and the correction's path
backpressure        desc_ready and tbl_ready held low for 2,500 cycles each, then       Descriptor and table stream
                    random back-pressure, while sequences keep coming                   back-pressure
                    Phase ``descriptor_lead``: CONTROL 0 (no split), tbl_ready high in  Table stream
                    one cycle in ten at random; blocks of 1,000 and 100 sequences
                    with an offset table alone (LL 1, ML 2, OF 0 to 31), then 25
                    sequences of RLE in all streams, closed while the first block's
                    45 beats still stream, whose descriptor must wait for that
                    block's last beat; then 24 blocks of 150 sequences, each with an
                    offset table, with tbl_ready held low for 60 to 400 cycles and
                    high for 2 to 40 (the stream order check fires on each early
                    descriptor)
resets              core reset and ring reset alone in mid-traffic after a ring write,  Resets, configuration
                    an access right after each; a core reset while a descriptor is      handshake, Ring write
                    held and a table stream runs with tbl_ready high; a 5 ns core       against a block boundary
                    reset after a chunk size of 256, after which splits at odd
                    multiples of 256 must appear. Phase ``reset_boundary``: limits
                    6/6/5 and chunk size 256 in use, then the ring side held in
                    reset and a core reset; a sequence offered inside the core reset
                    must be taken at E1 + 2, and its block of 1,100 sequences must
                    use the default configuration, never the word received before
                    the reset; then a write at R1 + 2, the first ring edge that
                    takes a word, which the next block must use. Phase
                    ``reset_first_take``: limits 6/6/5 in use, the core held in reset
                    for 30 ring_clk cycles with the ring side running, so that its
                    request is up at E1; a block of 1,100 sequences whose first
                    sequence is taken at edge E1 + 7 must use the default
                    configuration, and after a second such reset one taken at E1 + 8
                    the word taken at E1 + 7; the block after each uses that word.
                    Start
                    ``+power_up=held``: both resets low from power-up, the ring side's
                    request and offer set as a power-up may leave them (Checks inside
                    the design), ``core_rst_n`` up after 8 core_clk cycles, before
                    the ring side's reset synchronizer has asserted its reset, and
                    ``ring_rst_n`` after 120 ring_clk cycles; 40 cycles after the
                    core reset, while the ring side is in reset, two blocks of 100
                    sequences over the whole alphabets, each closed by frame_end,
                    must use the default configuration, each closing sequence taken
                    within 800 cycles of its offer and each descriptor valid within
                    400 cycles of it
ring_config         register reads, writes and clamps during traffic, read-only and     Register ring, Ring write
                    unused addresses, other engines' words, limits taking effect at     against a block boundary
                    the next block, counters during traffic and at rest; then three
                    writes with their words back to back and a fourth one idle
                    ring_clk cycle later, which meets a handshake in flight and
                    must arrive within the bound; prints ``FIGURE
                    ring_write_arrival_max_core_cycles`` (51). Phase                    Link status (from release 1.4)
                    ``link_status``, in release 1.4's bench: LINK_STATUS and
                    REVISION (Release 1.4: link status, below). Start
                    ``+power_up=release``: as in resets, with ``ring_rst_n`` up after
                    8 ring_clk cycles and the two blocks offered as it rises
split_pressure      chunk size 256 with the mix changing every chunk, tbl_ready low     Admission, Closing sequence
                    for 3,200 cycles, where the frame end cancels the split made at     after a split
                    the start of the held traffic; splits only when admitted, no
                    block lost
mark_after_split    chunk size 256; a block of one chunk and a second chunk that        Closing sequence after a
                    prices as a split, replayed with the same codes, then a closing     split, Cancelling a split,
                    sequence at a distance d, the cycles from the priced chunk's last   Split decision against a
                    sequence to its offer. Two sweeps, marks then frame ends, take      close
                    every d from 56 (the cycle after the earliest split decision)
                    until 20 distances in a row keep the split. In each sweep the
                    outcome must change once, from merged block to kept split, and
                    the last cancel must come before the cycle where a kept split
                    block's descriptor shows the rule held (3N/8 cycles before it,
                    N its largest table, 8 cycles allowed). Then four split blocks
                    of 1,280 sequences (512-state tables, held in stage B past the
                    handover) 6 to 24 cycles past the mark sweep's last cancel, with
                    the same checks; a close past that cancel with tbl_ready held
                    from before the previous block's beats; desc_ready and
                    tbl_ready held so the split stays open across the next chunk
                    end, which prices as a split and is folded, and a mark 330
                    cycles after the priced chunk; desc_ready held inside the open
                    split; a TABLE_LOG write inside it. Fails on any seq_ready low
                    outside the held phases. Prints ``FIGURE
                    mark_after_split_last_cancel`` and ``FIGURE
                    frame_end_after_split_last_cancel`` (the last d that merged
                    the blocks) and ``FIGURE mark_after_split_stalls``
==================  ==================================================================  ==============================

A run ends with a watchdog after 120,000 core cycles, mark_after_split after 240,000. Runs take ``+seed=N`` (default 1) for another random draw.

Running
-------

``make bench`` builds the bench in ``build/tb/`` with the cycle-based simulator and runs every run, closing with a line ``N passed, M failed``. ``make bench-NAME`` runs one, and ``make bench-sim`` runs them all in the event simulator, four-state. Logs are kept in ``build/tb/``. At commit 6ab67b4 all twelve runs pass in both. At commit 08297db the twelve runs take 15.8 s together in the cycle-based simulator, reach 100% of the RTL's lines (1,974) and branches (902) in sign-off's coverage check, and the mutant check catches 28 of the 30 mutants drawn over all modules and 20 of the 20 in control logic. CI runs the coverage and mutant checks from RTL freeze on.

With the split cancel in the RTL (commit 4883b29) and the sweeping mark_after_split, the twelve runs pass in the cycle-based simulator and take 29.8 s together on a machine shared with other jobs (load about 8 on 15 cores), of which mark_after_split takes 17.4 s for 166,260 cycles; they reach 100% of the RTL's lines (2,022) and branches (921) in sign-off's coverage check. Both sweeps cancel up to a distance of 152 cycles and keep the split from 153, and the 1,280-sequence split blocks cancel up to 170 and keep from 176. On the RTL before the cancel, mark_after_split fails: a mark offered 69 cycles after the priced chunk is refused for 84 cycles and then keeps the split, and 4,154 cycles of ``seq_ready`` low are counted outside back-pressure. Sign-off's mutant check on this RTL and bench (runs 13 and 15) catches 28 of 30 drawn mutants over all modules and 20 of 20 in control logic, with the same two survivors as before (below). The twelve runs also pass in the event simulator on this RTL (``make bench-sim``, 30 s).

With the phases of_lowprob_repeat in repeat and reset_boundary in resets (commit ffe1d5c), the twelve runs pass in the cycle-based simulator and take 28.6 s together on a shared machine, against 29.1 s for the same runs without the phases measured alongside (run times vary by about half a second with the load); repeat grows from 10,217 to 11,699 cycles (1.07 to 1.23 s) and resets from 15,749 to 21,307 (1.63 to 1.84 s), and every other run prints the same lines as before. Sign-off's bench check takes 29.0 s for the twelve runs. The figures that sign-off records do not move: the workload's, the smallest cycle count (rle, 3,883), the largest (mark_after_split, 166,260) and the close-to-descriptor range (192 to 386). Both phased runs also pass on the routed netlist of release 1.1's sign-off in the cycle-based simulator, as sign-off's gate simulation runs them: from all ones and from three random starts. The twelve runs with the phases pass in the event simulator too (``make bench-sim``), with the same cycle counts.

With the checks inside the design (commits 0213eb7 and c1862cb), the twelve runs pass in ``make bench``. ring_config grows from 7,231 to 7,711 cycles with its writes against a handshake in flight; every other run prints the same figures as before, and the new ones (Checks inside the design). On a shared machine (load about 8 on 15 cores) the twelve runs take 28.1 to 31.2 s together with the checks, against 23.2 to 28.6 s for the bench before them measured alongside. Sign-off's function checks on commit c1862cb, which build the bench without the checks inside the design, pass: the twelve runs take 19.4 s of simulation; coverage is 2,009 of 2,009 lines and 870 of 871 branches, the streamer's else arm left as before; the mutant check catches 27 of 30 over all modules and 20 of 20 in control logic, with the three survivors of release 1.1 (below). The figures that sign-off records do not move.

The two surviving mutants, and why no test at the ports catches them:

* ``u_cfg_core.seen`` stuck at 1 keeps the ring side's pending flag set, so it offers its configuration word to the core again after every handshake. Every copy is the registers' current value, so each block still runs with the configuration it would have had. The only effect is that a write arriving during such a repeat offer waits for one more four-phase round trip, 5 to 7 ring_clk cycles. The interface document's bound from a ring write to its arrival at the core (Ring write against a block boundary) allows for a handshake in flight, so the extra round trip stays within it.
* ``build[0]`` stuck at 1 in the start of the LL description packer starts it for a block whose LL stream has no table. Its words go to the LL description area of that block's own buffer, which that block never streams, and the next block that uses the buffer with an LL table writes its own description there first. The stray packer ends about 43 cycles after stage B starts, and the next handover to stage B comes at least 69 cycles after the previous one, so it cannot end a later block's packing. What remains is a few cycles of write-port use in blocks with no LL table, where no timing rule of the interface can see it.

Mutants of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

The testbench was locked for release 1.1, so the clock-gated RTL ran the bench of release 1.0 unchanged. The twelve runs pass on it with the same figures in the cycle-based and in the event simulator. The edited expressions draw new mutants, and sign-off's mutant check on the RTL of commit d9e11ee catches 25 of 30 over all modules, one short of the bar of 26, and 20 of 20 in control logic. The miss stood in ``signoff/pending`` until the bench was opened again after the release. The survivors, what a test needs, and what the bench does now:

* ``u_block_ml.s1_forward_value[9]`` stuck at 0. The value forwarded to a histogram read that meets the write-back of its own symbol keeps bit 9 low. The bit is set only for a stored count of -1, so a test needs an ML low-probability symbol written back in the cycle in which the next block's pass reads it, or the cycle before. The specification rules that out (Repeat_Mode: the next block's pass reads each symbol at least 12 cycles after its write), and no input reaches it: stage A takes a block only when it is idle, its reads start 12 cycles after it takes the block, and the write-back and the reads both run from symbol 52 down, one symbol a cycle, so their distance is the same for every symbol of a block. The bench asserts this in every run (Checks inside the design): no stage A read of a symbol of the LL, ML or OF histogram comes in the cycle of that symbol's write-back or the cycle after. Over the twelve runs the closest read comes 17 cycles after the write-back of its symbol (LL and ML in mark_after_split, OF 19 there; 21 in close_together), and a window widened to 20 cycles fails mark_after_split. The forwarding covers a case that the pipeline never makes, and the mutant survives.
* ``shift_places`` bit 10 of OF symbol 29 stuck at 0 on its way into the stored counts. The sign of OF symbol 29's stored count for Repeat_Mode is lost. A test needs a block whose new OF table gives symbol 29 the count -1, followed by a block that repeats it. The phase ``of_lowprob_repeat`` of run repeat does that, and with the mutant it fails on the repeat block: "repeat block 15 (sequences 600, config chunk 512 limits 9/9/8 penalty 1024 split 1): OF field expected 7, got 8", with the OF description and state table beats differing and the description decoded to symbol 29 at 0 and symbol 30 at -1.
* ``u_cfg_core.fresh`` stuck at 1 in the enable of the working configuration's gate. The gate stays open, so at each block boundary the core copies its received word again. After a core reset the ring side offers its word again before the first boundary in every run, so the copy equals the working value. A test needs a core reset with the ring side unable to answer (ring in reset) and a block boundary before its word arrives. The interface document (Resets) now says what the core applies there: the default configuration, never a word received before the core reset. The phase ``reset_boundary`` of run resets programs limits 6/6/5 and a chunk size of 256, holds the ring side in reset across a core reset, and checks that every configuration the block may use is the default one; with the mutant it fails on the block after the core reset: "resets block 0 (sequences 1100, config chunk 512 limits 9/9/8 penalty 1024 split 1): LL table log expected 9, got 6".
* ``build[0]`` stuck at 1 in the start of the LL description packer, the survivor of release 1.0 (above). With the mutant on, runs ml53, close_together, lowprob, rle, repeat and backpressure print the same blocks, figures and verdicts as without it, and it survives.
* ``u_block_of.u_hist.rd_addr[5]`` stuck at 0. OF has 32 symbols. Stage A reads symbols 0 to 52 of all three streams at once, and the OF reads above 31 are replaced by zero outside the alphabet, so the mutant changes only reads that no output uses. No test at the ports can see it; sign-off's rule for such reads did not settle it on this design, and it survives.

Sign-off's function checks on the bench with both phases (commit ffe1d5c, the same draw) catch 27 of the 30 mutants over all modules and 20 of 20 in control logic, against bars of 26 and 14; the survivors are the three above that no test at the ports can see. The mutant row of ``signoff/pending`` was then taken out.

Coverage on the RTL of release 1.1 (commit d9e11ee, unchanged since) is 100% of 2,009 lines and 870 of 871 branches in sign-off's coverage check run alone; the one branch left is an else arm in the streamer's descriptor register (``rtl/streamer.v``).

The same check fails in some environments for a reason outside the design and the bench. It builds the bench with the cycle-based simulator's line coverage, and in the environment of a whole sign-off run under ``make`` the simulator compiled the guard ``found != null && !found.cancelled`` in the bench's ``kept_beyond`` function as a bitwise AND of both sides, without the short-circuit that the language requires. Run ``mark_after_split`` then stops at its first sweep point, before the design has priced it, on "Null pointer dereferenced". The generated code differs with nothing but the environment: 8 of 8 builds of sign-off's own command from a plain shell kept the guard, and adding one variable (``TMPDIR=/tmp`` or ``OMP_NUM_THREADS=8``) to that environment lost it; 3 of 3 builds with the environment of run 22's whole sign-off lost it, as did run 22 itself, while the whole runs 24 and 26, from other checkout folders, kept it and passed, as did CI's function checks on a clean clone. The bench was locked, and no RTL change can reach a check made before the design acts, so the item stood in ``signoff/pending`` as a tool fault. What stood in for it was the coverage check run alone (``signoff run signoff/fse_table_stage.toml --only coverage``), which passed with the figures above, as did the coverage checks of runs 24 and 26, and the bench check of every whole run, which passes ``mark_after_split`` in its own build. The bench now tests the handle in an ``if`` of its own (commit ae1a117). In the code that the simulator generates for the coverage build, the handle test is then a condition of its own around every read of the event's fields, so the result no longer rests on how a compound condition is compiled. A coverage build with ``TMPDIR=/tmp`` added to a plain shell's environment kept the old guard's short-circuit this time, so the fault was not reproduced on the old bench. The function checks of commit ffe1d5c pass coverage with 2,009 of 2,009 lines and 870 of 871 branches. The whole sign-off of run 29 passed the coverage check with the new guard (2,009 of 2,009 lines, 870 of 871 branches), and the row was then taken out; ``signoff/pending`` is empty.

Release 1.4: link status
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 adds REVISION (0x0F) and LINK_STATUS (0x15) to the registers (interface document, Registers and Link status). Its RTL and bench are those of release 1.3 with the patches in ``eco/`` applied to a copy in ``build/eco/src``: ``eco/rtl.patch`` for the RTL, ``eco/bench.patch`` for the bench. ``make eco-bench`` builds the patched bench as ``make bench`` builds the base one, checks inside the design included, and runs the twelve runs with the base's phases and the phase ``link_status`` of ring_config. We wrote the phase and the checks below from the interface document alone.

The patched bench checks every ring read of the two registers in every run. REVISION must read 1. For LINK_STATUS the bench keeps, for each flag, the edge of the first take since the core reset that set it; the model gives the flags of a sequence (ll_code above 35, ml_code above 52, any of bits 23 to 19 set), and still counts such codes as 35 and 52. A flag must read set when its take came 120 ns (12 ring_clk cycles) or more before the read's data word, and the data word comes 13 ring_clk edges or more after R1. It may read set when its take came before the data word, or when it was set before the last core reset and the data word comes during that reset or at most 12 ring_clk cycles after E1. Any other set bit fails the run, as do bits 15 to 3. The phase places its reads at the edges where the document fixes the value: it waits for the take (or for E1, or R1), then sends the header so that the data word arrives at the first ring_clk edge 12 ring_clk cycles or more later (R1 + 13 after a ring reset).

========================  ======================================================================================
Part                      What it checks
========================  ======================================================================================
REVISION, writes          REVISION reads 1 and ID 0x5EF7; LINK_STATUS reads 0 after ring_config's own traffic,
                          whose codes are all in range. A write of 0x0000 to REVISION and one of 0xFFFF to
                          LINK_STATUS only set done: both read as before, and CHUNK_SIZE, TABLE_LOG,
                          SPLIT_PENALTY and CONTROL keep their values.
codes above 35 and 52     two one-block frames of 250 sequences with the same codes, the first with LL 35 and ML
                          52 where the second has LL 36 to 63 and ML 53 to 63 (36, 63, 53 and 63 among them) and
                          reserved bits at random (each of bits 19 to 23 alone once). Both are checked against
                          the model, and the second's descriptor, block_index aside, and its table beats must
                          equal the first's. LINK_STATUS reads 0 after the first and 7 after the second.
sticky                    7 after a block of 300 sequences closed by a mark and a frame of 300; a write of 0 to
                          LINK_STATUS leaves 7.
ring reset alone          a 35 ns ring reset; the read with its data word at R1 + 3 may return 0, and does; the
                          read at R1 + 13 returns 7. REVISION reads 1 and CHUNK_SIZE 512 again.
core reset in traffic     a 20 ns core reset 500 cycles into a frame of 1,200 sequences; the read just after E1
                          may still return 7, and does (data word 24 ns after E1); the read at the first
                          ring_clk edge 12 ring_clk cycles after E1 returns 0, with the rest of the frame still
                          being taken.
not offered, refused      40 idle cycles with seq_valid low and LL 63, ML 63 and bits 19 to 23 on seq_data; the
                          read 12 ring_clk cycles later returns 0. Then desc_ready and tbl_ready are held low
                          and three frames of 200 sequences are offered. The third frame's closing sequence
                          carries the same bits and is refused, the pipeline being full (Closing sequence
                          against a busy pipeline). A read whose data word comes 12 ring_clk cycles into the
                          refusal returns 0, and the sequence must still be refused after it. Once the sinks run
                          again it is taken, and the read 12 ring_clk cycles after its take returns 7.
each flag alone           seven frames of 41 sequences, each after a core reset (the first six with the two
                          reads above), each with one sequence carrying bit 19, 20, 21, 22 or 23, LL 36, or ML
                          53. The read 12 ring_clk cycles after its take returns its own flag alone (4, 4, 4, 4,
                          4, 1, 2). The ML 53 sequence is offered inside its core reset and taken at edge E1 +
                          2, so its read also shows the LL flag from before the reset cleared.
========================  ======================================================================================

ring_config grows from 7,711 to 16,378 cycles with the phase, and every other run prints the same lines as on the base bench. The twelve runs pass in ``make eco-bench`` in 20.4 s together (ring_config 1.1 s), and ring_config with the phase also passes in the event simulator, with the same cycle count. With the window shortened to 5 ring_clk cycles the reads after a take fail (the flags of the refused sequence's take read 0 five cycles after it), so the design needs more than 5 of the 12 ring_clk cycles that the interface document allows.

We seeded two faults in a copy of the patched RTL. With REVISION reading 0, ring_config fails on the phase's first read: "ring read of 0f returned 0000, expected 0001". With the ML flag never set, it fails on the read after the frame of codes above 35 and 52: "LINK_STATUS read 0005, expected bits 111 set and none outside 111".

Sign-off's function checks on the ECO configuration (lock, design, bench, coverage and mutants, on the patched copy) pass. The bench check's twelve runs take 12.4 s of simulation, ring_config 0.66 s. Coverage is 2,016 of 2,016 lines and 874 of 875 branches, the streamer's else arm left as before, so every line that the RTL patch adds or changes is reached. The mutant check catches 27 of 30 over all modules and 20 of 20 in control logic, against bars of 26 and 14. The survivors are the three of release 1.1 that no test at the ports can see (above): ``u_block_ml.s1_forward_value[9]`` stuck at 0, ``build[0]`` stuck at 1 in the start of the LL description packer, and ``u_block_of.u_hist.rd_addr[5]`` stuck at 0. Seven mutants of this draw fall in the five modules that the RTL patch changes, none of them on a line it adds or changes, and all seven are caught.

Release 2.0: the 1066.7 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 folds release 1.4 into ``rtl/`` and ``tb/`` (specification, Release 2.0), so ``make bench`` now builds
the bench that ``make eco-bench`` built, and ring_config carries the ``link_status`` phase in both design files. The
bench is locked for the release: ``tb/`` equals release 1.4's patched bench, and a test that a change breaks is a
finding, never an edit. Its only run setting that changes is the core clock period. ``make bench`` runs at
0.9375 ns (``BENCH_PERIOD``, which the Makefile sets and the command line may override), the 1066.7 MHz
configuration's design file gives every run ``+period_ns=0.9375``, and the 800 MHz one ``+period_ns=1.25``.
``ring_clk`` stays at 10 ns, so the ring's bounds in core cycles grow at the faster period: the bench scales its
ring-time bounds from ``+period_ns`` itself.

On the folded RTL with the splitter's change (commit 35ed97e), the twelve runs pass at 0.9375 ns and at 1.25 ns
in ``make bench``, with the checks inside the design. The figures of the blocks are the same at both periods (close to descriptor,
the split-cancel distances, stalls, the histogram read distance). What counts ring time in core cycles grows at the
faster period: the ring-write arrival (ring_config 67 cycles at 0.9375 ns against 51 at 1.25 ns, resets 25 against
19) and each run's total cycle count, since the ring's configuration writes at a run's start take the same time in
more core cycles (workload 8,292 against 8,271, ring_config 17,629 against 16,378).

Sign-off's function checks on the new RTL pass at both bench periods. At 0.9375 ns (CI on a clean clone of commit
3b15425, and the whole runs of the 1066.7 MHz configuration) and at 1.25 ns (run 53): the twelve runs pass in the
bench check (16 items); coverage is 2,025 of 2,025 lines and 890 of 891 branches, the streamer's else arm left as
before, so every line of the splitter's change is reached; the mutant check catches 27 of 30 over all modules and
20 of 20 in control logic, against bars of 26 and 14. The survivors are release 1.1's three that no test at the
ports can see (above): ``u_block_ml.s1_forward_value[9]`` stuck at 0, ``build[0]`` stuck at 1 in the start of the LL
description packer, and ``u_block_of.u_hist.rd_addr[5]`` stuck at 0. One mutant of the draw falls in the splitter
(``price_block_total[14]`` stuck at 1) and is caught by split_pressure; none falls on a line that the change adds.
No new survivor stands, so no test waits for a job that may change the bench. The gate simulation of the
synthesized netlist passes every run from three random starts and from all ones at both periods.

Configuration at back-to-back blocks, stream order and power-up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three rules of the interface document are checked at the ports by tests of their own, written from the document: a configuration applied at the boundary between blocks that follow each other with no idle cycle (Ring write against a block boundary), the descriptor at most one block ahead of the stream, a block without tables counted (Table stream), and the default configuration at every boundary after a power-up until the ring side's word arrives, while the ring side is held in reset too (Resets). They run as the phases ``config_back_to_back`` of close_together and ``descriptor_lead`` of backpressure, as the power-up starts of resets (``+power_up=held``) and ring_config (``+power_up=release``), and as the stream order check of every run (Checks in every run).

On the RTL of commit 4d62144 the four runs fail at both periods, and the eight others pass:

* close_together: "close_together block 27 (sequences 300, config chunk 512 limits 6/6/5 penalty 1024 split 1): LL table log expected 6, got 7", with ML and OF 7 against 6 and 5: the block after the boundary keeps the old limits.
* backpressure: "descriptor of block 14 offered before the table stream of block 12 ended: 12 of the 13 table groups up to it sent", block 14 being the block without tables; in the part with long stretches of tbl_ready low the same check fires on nine blocks from 17 to 36, all with tables.
* resets and ring_config: "resets block 0 (sequences 100, config chunk 512 limits 9/9/8 penalty 1024 split 1): OF field expected 19, got 17" (ring_config the same at cycle 294), with the offset description and state table of both power-up blocks wrong; the blocks of the run's own test then fail as well. Built without ``BENCH_PROBES``, where the flops are not set, both runs pass on that RTL.

On the RTL of commit a0dbea2 the twelve runs pass in ``make bench`` at 1.25 ns and at 0.9375 ns, 61 s together at either period, and in ``make bench-sim`` at both periods with the same cycle counts (21 to 27 s); resets and ring_config also pass in the event simulator with ``BENCH_PROBES`` defined. Built without ``BENCH_PROBES``, the four runs pass in the cycle-based simulator from all-zero, all-ones and random start states, and in the event simulator from unknown ones. The eight other runs print the same figures as before, mark_after_split aside, whose cycle count moves with the RTL (166,260 to 166,116 at 1.25 ns), and every run prints a note of the descriptor offers that the stream order check saw. Cycle counts and run times of ``make bench-NAME``, alone on the machine, against the runs before these tests:

==============  ==========================  ==========================  ==========================
Run             cycles at 1.25 ns           cycles at 0.9375 ns         seconds at 1.25 / 0.9375 ns
==============  ==========================  ==========================  ==========================
close_together  9,994 to 11,558             10,015 to 11,607            1.7 to 2.5 / 1.8 to 2.9
backpressure    10,596 to 22,558            10,615 to 22,567            1.9 to 4.6 / 2.0 to 4.8
resets          21,307 to 22,267            21,506 to 22,743            4.0 to 4.3 / 3.7 to 4.6
ring_config     16,378 to 17,026            17,629 to 18,184            3.0 to 3.4 / 3.3 to 4.1
==============  ==========================  ==========================  ==========================

The power-up starts meet the power-up condition under which the RTL of commit a0dbea2 ignores the ring side's power-up state, which the interface document gives with that RTL (Resets, Power-up): ``ring_rst_n`` low from power-up until after the third rising edge of ``ring_clk`` (here after 120 and 8 ring_clk cycles).

Sign-off's function checks on this bench and the RTL of commit a0dbea2 (run 59, the 1066.7 MHz configuration) pass: the bench check's runs, gate simulation from three random starts and from all ones, coverage of 2,034 of 2,034 lines and 896 of 897 branches (the streamer's else arm left as before), and the mutant check with 26 of 30 over all modules and 20 of 20 in control logic, against bars of 26 and 14. The survivors are release 1.1's three that no test at the ports can see (Mutants of release 1.1) and ``u_cfg_core.ring_up[0]`` stuck at 1, which makes the core take an offer after two core_clk cycles of ``ring_rst_n`` seen high instead of three. Under the power-up condition the ring side's request stays low around that moment, so the power-up starts cannot see it; the phase ``reset_first_take`` (below), added after run 59, times the first sequence after a core reset against a request that the ring side holds high before E1 and catches it.

First take after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface document (Resets) fixes the first edge at which the core takes an offer after a core reset: none before edge E1 + 7, and an offer in flight at E1 at E1 + 7, applied at the next block boundary (Ring write against a block boundary). The phase ``reset_first_take`` of run resets programs limits 6/6/5 (TABLE_LOG 0x0566), holds ``core_rst_n`` low for 30 ring_clk cycles with the ring side running, so that the ring side offers its word again and holds its request at E1, and offers the first sequence of a block of 1,100 sequences, every code in use, so that it is taken at edge E1 + 7; the scoreboard is told that the word applies to no block whose first sequence comes before E1 + 8 and to every one from then on, so that block must use the default configuration (table logs 9/9/8). A second core reset repeats this with the first sequence at E1 + 8, whose block must use the word (6/6/5), and the block after each uses it. Built with ``BENCH_PROBES``, the phase also checks that the ring side's request is up at E1 and that the core's first take comes at E1 + 7. On the RTL the take comes at E1 + 7 in both cases, as the document gives, at both periods; resets grows from 22,743 to 31,503 cycles at 0.9375 ns (22,267 to 30,852 at 1.25 ns), 3.9 to 5.2 s at 0.9375 ns and 4.1 to 5.2 s at 1.25 ns in ``make bench-resets``, and the other eleven runs print the same lines as before.

The mutant ``u_cfg_core.ring_up`` bit 0 stuck at 1 survived every earlier run: the count of core_clk cycles with the synchronized ``ring_rst_n`` high reaches 3 two edges early, so the core takes the ring side's offer at E1 + 5, and no run had a block start between that edge and E1 + 7. This phase catches it at both periods: "resets block 0 (sequences 1100, config chunk 512 limits 9/9/8 penalty 1024 split 1): LL table log expected 9, got 6", then "the block whose first sequence was taken at edge E1 + 7 does not match the default configuration (interface document, Resets)"; built with ``BENCH_PROBES`` the first failure is "the core took its first offer after the core reset at edge E1 + 5, expected E1 + 7".

On the release commit's bench, the release run of the 1066.7 MHz configuration (run 63) catches 27 of 30 mutants over all modules and 20 of 20 in control logic; the survivors are release 1.1's three that no test at the ports can see (Mutants of release 1.1), and coverage stays at 2,034 of 2,034 lines and 896 of 897 branches.

Offset table log 5 with a majority symbol
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At table log 5 the normalizer rounds the top six bits of the 10-bit scaled count, and the top bit of the six is set only for a symbol above half the block, whose scaled count is 16 cells or more before rounding (specification, Stage A, Table log and Normalization). Only the offset stream reaches log 5, since its limit may be 5 and the other two are at least 6. A one-line fault in ``rtl/normalizer.v`` that keeps that bit low (the default arm of the shift by the log taking ``scaled9[8:4]`` in place of ``scaled9[9:4]``) passed every run of the bench of commit 131bb58: built into the RTL, it left every block of the twelve runs equal to the reference model. The fault takes 16 cells from the majority symbol before rounding. The correction then moves the largest symbol, which is that symbol, by -D, so where the symbol keeps a positive count and the correction stays simple, the 16 cells come back and the table is the one the specification gives; and where the pass loop takes every symbol but the majority one down to a single cell, as in lowprob's exact blocks at limit 5 with 30 or 31 rare codes, both loops end at the same table. A test needs a symbol whose scaled count lies within one cell above 16, which the fault makes a low-probability symbol (-1), so that the correction starts two cells short, or a pass loop in which other symbols keep more than one cell.

The phase ``of_log5_majority`` of run lowprob sends three blocks, each closed by a frame end so that no offset table can repeat, with one literal-length and one match-length code (RLE) and a new offset table of log 5 whose largest symbol lies just above half the block:

* 100 sequences, offset codes 3 and 9 counted 52 and 48 (16.6 and 15.4 cells): log 5 from the block's size and largest code at any limit, D = 0, symbol 3 at 17 cells;
* 128 sequences, code 1 counted 66 (16.5 cells less a fraction), codes 0 and 2 to 11 counted 4 and 3 (one cell each) and codes 12 to 15 counted 7 (two cells each): D = 3 and 2D below 16, so symbol 1 ends at 13;
* 992 sequences after a TABLE_LOG write of limits 9/9/5, code 0 counted 500 (16.1 cells) and the other 31 codes 15 or 16 each (one cell each): D = 15 and 2D at least 16, so the pass loop takes symbol 0 down to one cell.

For each block the phase checks that the reference model gave the offset stream a new table of log 5, the majority symbol's final count and the correction's path (loop or not), and the scoreboard compares the descriptor and every table beat as in every run. With the fault built into the RTL, lowprob fails at both periods on each of the three blocks, and the other eleven runs pass: "lowprob block 12: beat 0 (OF description 0) expected 0000000000000000000000001f719410, got 0000000000000000000000001d718410", the design's description decoded to "symbol 3 has 15, expected 17"; block 13 with "symbol 1 has 11, expected 13" in a description that is not a complete table; and block 14 with "symbol 0 has -1, expected 1". Without the fault, the twelve runs pass in ``make bench`` at 0.9375 ns and at 1.25 ns; lowprob grows from 18,289 to 20,387 cycles at 0.9375 ns (18,200 to 20,283 at 1.25 ns) and from 12 to 15 blocks, its ``FIGURE hist_read_after_writeback_min_cycles`` falls from 518 to 247 with the phase's short blocks, its other figures stay, and the other eleven runs print the same lines as on the bench of commit 131bb58. lowprob with the phase also passes in the event simulator at both periods, with the same cycle counts.

The same fault was then tried in the other arms of the shift, each keeping the top bit of the scaled count low at its own log (``scaled9[8:0]`` at log 9, ``scaled9[8:1]`` at log 8, ``scaled9[8:2]`` at log 7, ``scaled9[8:3]`` at log 6), one at a time, on the bench with the phase. At log 6 lowprob fails on its own test (block 6, the literal-length description). At logs 7, 8 and 9 the twelve runs pass at 0.9375 ns and at 1.25 ns, which by the reasoning above means that no block of the bench has, at those logs, a symbol whose scaled count lies less than one cell above half the table (a count less than 1/N of the block above half, N the table size), nor a pass loop in which a symbol other than the majority one keeps more than one cell. The three are weaknesses of the bench, listed in the README; a block of that kind at each log would be the test each needs.

Project checks
--------------

What sign-off does not measure, the project checks with its own scripts (``make own-checks``; ``OWN_CHECKS=ci`` on the CI flow's stitched netlist and DEF, ``OWN_CHECKS=signoff`` on the routed design). Each has a self-test that must see it fail on a bad input written by ``tests/cases/``.

==========================  ====================================================================  =================================
Check                       What it does                                                          Self-test
==========================  ====================================================================  =================================
scan shift                  ``checks/trace_chains.py`` traces each chain of the netlist from      one chain cut at flop 1000 of chain
                            ``scan_in[i]`` to ``scan_out[i]`` through buffers and inverters,      7 (the trace fails), and that
                            with its length and polarity, and counts the spare flip-flops         flop's scan enable tied low (the
                            apart, each with its scan input and enable on a spare tie-low cell;   simulation fails on chain 7 alone);
                            ``checks/scan_flush_tb.sv`` shifts 7,290 cycles of random data and    a spare flip-flop's scan input
                            a 0011 pattern into all 16 chains at 100 MHz and compares every bit   tied to a constant instead of its
                            out, unknowns failing                                                 tie cell (the trace fails)
four-state reset            ``checks/reset_x_tb.sv`` drives every input to a known value,         the streamer without the reset of
                            applies both resets and runs 600 core cycles; ``seq_ready``,          its beat flags: ``tbl_valid``
                            ``desc_valid``, ``tbl_valid``, ``tbl_last`` and ``ring_out_valid``    unknown
                            must be known at every edge from the times the interface document
                            gives, and low where it holds them low; data outputs and the scan
                            outputs (test data, defined only in shift mode) are counted, and a
                            data output may not be unknown while its valid is high. It runs on
                            the RTL and on a gate netlist with the kit's cell models
SLVT share                  ``checks/slvt_share.py`` counts the netlist's cells by threshold      3 of 10 cells SLVT; a cell of no
                            voltage and fails above 28% SLVT; tap, filler and decap cells and     known flavour
                            macros are counted apart
floorplan and scan          ``flow/check_floorplan.tcl`` holds the placed design to the outline,  ``seq_valid`` moved to the north
                            the 54% utilization, pin sides and order, macro places and            edge
                            orientation, routing layers and the 16 chains
clock insertion at the      ``checks/port_clocks.tcl`` measures, one corner a session, the        the stitched design before the
port registers              propagated clock arrival at the first register behind every input     clock tree
                            and the last before every output, by port group; it fails on an
                            unregistered port, a clock with no tree, or a group mean more than
                            10 ps from the table in the integration notes
spare cells                 ``scripts/spare_map.py`` reads the DEF: the spare cells' share of     one spare input taken off its tie
                            the standard-cell area (1% to 2%), every standard cell within 30 um   net and one cluster moved 1 um
                            of a cluster, the keep-outs, each cluster's mix, names and grid       into a macro's halo
                            point, every spare input on a spare tie-low net (the flip-flops'
                            clocks on a clock net), every output unconnected, every cell fixed;
                            it also writes the spare-cell map of the integration notes
==========================  ====================================================================  =================================

The first reset simulation of the routed netlist judged the scan outputs as control outputs and failed: each shows the last flop of its chain, a data register without reset (for chain 0, ``u_stage_b.u_streamer.slot_data[137]``), which stays unknown while the block is idle. The interface document now defines the scan outputs as test data, valid in shift mode only, where the scan shift check compares every bit; the reset simulation counts them and does not judge them. Skew at the port registers is not among these checks: sign-off's clocks check measures it.

Readings of the specification
-----------------------------

The bench takes these readings where the documents leave room, and reports a design that differs:

* The core reset window counts edges as sampling points, as the interface document states them: a transfer at edge E0 + 1 completes, none may happen at edges E0 + 2 to E1 + 1, and a sequence offered at E1 + 2 must be taken.
* The correction goes to the symbol with the largest count, the lowest on a tie. A failing table is decoded, and the bench says when it matches a correction given to the lowest symbol with the largest normalized count instead.
* The first descriptor after a core reset has block_index 0.
* LINK_STATUS windows count from the edge the interface document names, in time: a flag must read set from a data word 120 ns after its take; a flag from before a core reset may read set during the reset and up to a data word 120 ns after E1; after a ring reset a read may return zero up to the data word at R1 + 12 and returns the core's flags from R1 + 13.
* A take at edge E0 or E0 + 1 completes (Resets), and the flags it sets count as flags from before the reset. A word with seq_valid low is no sequence and sets no flag.
* A read of a written register returns the clamped value, and clamping applies to bits [9:0] of CHUNK_SIZE only. The runs write no value above 1023.
* A split block's latency counts from its decision, which the ports do not show. The bench counts from 55 cycles after the transfer of the priced chunk's last sequence, the earliest decision the interface document allows, so its figure is never below the true one; on the RTL the decision comes about 68 cycles after that transfer (the last distance at which a close still dropped the pricing before the cancel was added).
* A split stays open until the cycle of its confirmation, and a closing sequence in that cycle is taken by the rule, not as a cancel ("the first cycle in which a closing sequence would be taken without a cancel"). The bench's bounds keep a margin of several cycles on either side, so this reading changes no check.
* Stage B ends with the descriptor valid, so "stage B has at most 184 cycles of work left" is read as the descriptor of the previous block being offered at most 184 cycles later. The bench allows 8 cycles either way for the design's own count of the work. Stage B takes at least N/4 cycles to build and N/8 cycles to drain its largest table of N states, so the previous block is taken to be in stage B, and stage A idle, from 3N/8 cycles before its descriptor.

* The stream order counts a descriptor offered at the edge of the tbl_last transfer that ends the stream of the block two before it as offered before that stream ended, as the scoreboard's check of the same rule does: the descriptor must first be seen valid at a later edge.
* After a power-up, the descriptor latency of a block is counted as for any block, from the transfer of its closing sequence; a closing sequence refused for 800 cycles (two latency bounds) fails the start, as does a descriptor later than 400 cycles, and the run then ends, since the design has lost a block.

Not checked
-----------

* The internal timing of the table pipeline. The admission rule is checked through the stream of block k - 2, the descriptor of block k - 1 and the latency bound. A close taken with stage A busy shows only as a latency failure.
* Whether a chunk that prices as a split is folded because of admission. The bench demands a split only with the pipeline empty.
* The pricing window. A closing sequence within 256 sequences of a chunk end may come before or after the split decision, and both outcomes are accepted.
* A dropped pricing against a cancelled split. Both give the same merged block, so the ports cannot tell them apart; mark_after_split sweeps from the cycle after the earliest decision so that both are covered.
* A cancel with the pipeline busy. A split refused at its decision and a split made and then cancelled give the same merged block, and the confirmation can come arbitrarily late while the stream is held, so the cancel rules are checked exactly only with the pipeline empty at the priced chunk end; the held points of mark_after_split check the merged block and leave the choice to coverage.
* Counter values during traffic are checked against the bench's own counts over the last 240 cycles, not exactly. SEQ_HI is only seen at zero.
* Scan in the testbench. scan_en and test_mode are held at zero there; the project's scan shift check flushes the chains of the stitched and routed netlists.
* The order of beats inside the streamer and the state memories' port conflict are seen only as the stream's content.
