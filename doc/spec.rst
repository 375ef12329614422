Table stage specification
=========================

The table stage is the part of a Zstandard compression engine that turns the match finder's sequences into entropy tables. It counts the literal-length (LL), match-length (ML) and offset (OF) codes of every sequence, decides where each block ends, chooses a coding mode for each of the three streams of every block (RFC 8878, section 3.1.1.3.2), and builds the FSE encoding tables that the encoder partition needs. The SSD controller carries four engines, and this block is placed four times from one GDS. The level and top module are both called ``fse_table_stage``, and the block is implemented flat.

The ports, the descriptor and table stream formats, the ring registers and the outcome of every conflict are given in the interface document (Interface of the table stage). This document gives the function behind them and the implementation plan.

Targets
-------

=============================  =================================================================
Item                           Target
=============================  =================================================================
core_clk                       1066.7 MHz (0.9375 ns) from release 2.0, and 800 MHz (1.25 ns) on the
                               same layout; SS 0.63 V 100 C, 5% OCV; hold also at FF
ring_clk                       100 MHz, asynchronous to core_clk; scan shift at 100 MHz
Uncertainty                    setup 40 ps on core_clk, 300 ps on ring_clk; hold 8 ps
Port budgets                   36% of the period outside on the sequence link (337.5 ps, 450 ps at
                               800 MHz), 40% on descriptor and table stream (375 ps, 500 ps), 4.5 ns
                               on the ring and on scan ports in shift mode
Throughput                     one sequence per cycle, sustained
Chunk-count update             one cycle, no stall on equal codes back to back
Close to descriptor valid      at most 400 core_clk cycles
Memories                       at most 14 SRAM macros, none of the 128x64 shape
SLVT share                     at most 28% of cells
Outline                        rectangle 1.5:1 with the long edge west, 54% starting utilization
Static IR drop                 at most 3% per rail, with 2.5 mW for each SRAM macro
=============================  =================================================================

Clocks, resets and modes
------------------------

``core_clk`` runs the whole data path. ``ring_clk`` runs only the ring node and the ring side of two handshakes. Modes are ``func`` (core_clk at 0.9375 ns, or 1.25 ns in the 800 MHz grade; Release 2.0) and ``shift`` (core_clk at 10 ns, scan_en and test_mode high). The design has full scan with synchronous reset: every flip-flop has a synchronous reset or none, and 16 chains are stitched after placement (15 on core_clk, one on ring_clk). Clock gates are the kit's ICG cell behind the ``clock_gate`` wrapper, with the test enable on ``scan_en``.

Each reset port passes through a two-flop synchronizer in its own domain (``reset_sync``). The synchronized core reset also gates ``seq_ready``, ``desc_valid`` and ``tbl_valid`` directly, so that they fall one edge after the synchronizer's second stage does and no transfer is made while the logic behind them is in reset.

The two domains meet only in these places:

=========================  ===========================  ====================================================
Crossing                   Direction                    Scheme
=========================  ===========================  ====================================================
configuration word         ring to core                 held word, four-phase request and acknowledge
counter snapshot           core to ring                 held word, four-phase request and acknowledge
core reset seen            core to ring                 level, two-flop synchronizer
core_rst_n, ring_rst_n     pin to own domain            two-flop reset synchronizer
ring_rst_n                 pin to core                  level, a second two-flop synchronizer, on core_clk (``config_core``)
=========================  ===========================  ====================================================

A held word, the configuration word or the counter snapshot, is loaded at the edge that raises the request and held until the acknowledge returns. The receiving side takes the request through a two-flop synchronizer and samples the word in the cycle after the second flop has it, two or more of its own edges after its first flop has seen the request, so the word has been stable for at least two destination cycles.

Configuration handshake. The ring side keeps the configuration registers and a request flop. It loads the registers' value into its offer and raises the request after any write, after its own reset ends, and whenever the synchronized "core reset seen" level is high. The core side synchronizes the request, takes the word at once and raises the acknowledge, so a second write follows the first within a few ring_clk cycles, even while the first waits for a boundary. The core copies the newest word it has taken into its working configuration at each block boundary: in the cycle in which a closing sequence is in the port register, and in each later cycle until the next block's first sequence enters it, as in each cycle from a core reset until the first sequence. The splitter's close registers take the closing block's table-log limits at the same edge, so the closing block keeps the limits it had, and the next block starts with the new word even when its first sequence follows the closing sequence at once. The ring side drops the request when it sees the acknowledge, and the core side drops the acknowledge when it sees the request low. "Core reset seen" is set by the core reset and cleared when the core takes a word, so a core reset of any length, even one that the ring side never samples, makes the ring side offer its word again. Both request and acknowledge are idle in reset, so a reset of either side alone makes no transfer: a request cut by a ring reset is simply raised again afterwards, and an acknowledge cut by a core reset is answered by a fresh request. The core side also synchronizes the ``ring_rst_n`` pin and takes an offer only once it has seen the pin high for three core_clk cycles, so with ``ring_rst_n`` low from power-up past the third ring_clk edge, the first request that it takes was raised after the ring side's reset, and an offer made from the ring side's power-up state is never taken (interface document, Resets).

Counter handshake. The core loads its counters into the snapshot at the edge that raises its request, and the ring side copies the snapshot on the synchronized request and raises its acknowledge. The core starts the next capture when it sees the acknowledge low again.

Clock gating
~~~~~~~~~~~~

A register group whose bits share one load condition is clocked through its own ``clock_gate``, in place of a hold select on each bit. Release 1.0 gated only the assembly-array entries, the chunk banks and the handover copies; release 1.1 gates every group that the power report of run 16 shows loading in few cycles. The rules below hold for every gate in the core domain. The ring domain has no gates.

* A group is gated only if it is at least 8 bits wide. A gate has the area of three select cells (0.262 um2 against 0.087 um2 for an AO21) and its clock pin takes 0.3 uW, a third of a flip-flop on the free-running clock (0.94 uW), so it pays for itself from about 3 bits. We take 8 bits so that every gate saves at least twice its own area, and the tree has fewer small gated nets to balance. Narrower groups keep their hold selects.
* The enable is the group's load condition, ORed with the synchronous reset wherever the group has a reset value, so that the core reset reaches every gated register while the group's own load is low. A local clear that acts as a reset (a bank's clear, stage B's drop of a cancelled block) is ORed in the same way. A group without a reset value is loaded only by its load condition.
* The enable is taken from flip-flops through a few levels of logic: those of the unit, a signal that leaves a flip-flop of the unit in front (``count_valid`` and ``count_code`` from the intake, ``rd_valid`` and ``wb_valid`` from stage A), and the synchronized core reset. It must meet the gate's setup at its early clock, ahead of the registers behind it. No port enters an enable, and an enable that would be late (a wide compare or a long select) is replaced by a coarser one from a flip-flop, such as "correction running" for the normalized counts, with the finer condition kept in the data path as a select.
* A register whose own load condition differs from its group's enable in some cycle keeps a hold select for the difference (its data input is its own value in those cycles), or forms a group of its own.
* A pipeline stage's data registers load only when the stage in front holds valid data and the stage can move on, that is, it is empty or its data are taken in this cycle. A stage held by back-pressure keeps its data. Valid bits stay ungated. No consumer reads a data register while its valid bit is low, so a held value is never seen. An accumulator loads, not adds, on the first valid input of a pass.
* The test enable of every gate is ``scan_en``. In shift mode every gated register, and every macro, is clocked on every edge, so each chain shifts as a plain shift register. In capture (``scan_en`` low, ``test_mode`` high) each gate follows its functional enable.
* A cancel of a split (Cancelling a split) restarts stage A on the merged counts. Groups of stage A that load at the start of a block load at that restart too, and groups of stage B that a dropped block had loaded are loaded again by the merged block before they are read.

Each SRAM macro's clock passes a gate in its wrapper, open only in a cycle with an access (``ce_in`` for the single-port macros, ``ren_in`` and ``wen_in`` for the two clocks of the register file). The macro then sees no edge in an idle cycle, which its Liberty view charges as clock power on every edge. The wrapper's read register loads only in the cycle after a read and holds otherwise, since only a read gives the macro's output a value that a consumer uses. In the layout each SRAM gate takes its clock one buffer level above the flip-flops' leaf buffers, so that the macro sees the flip-flops' latency, and the gate is the kit's three-drive cell, since it drives the macro's clock pin with no buffer behind it (run 23: 320.2 ps of slew at one drive, against 320). The saving of the macro gates rests on the typical-only Liberty views of the macros and is reported apart, as an estimate.

Sequence intake and chunk counting
----------------------------------

``seq_intake`` registers each sequence taken, decodes its codes and flags, and clamps out-of-range codes. The sequence reaches ``chunk_hist`` one cycle after its transfer.

Each stream has a ``chunk_hist`` with three banks of per-symbol counters in flip-flops (36, 53 and 32 counters of 10 bits). One bank counts the current chunk. Each code adds one to its counter in the cycle after the sequence enters, with no stall on equal codes back to back. A chunk is ``CHUNK_SIZE`` sequences (256 to 512, default 512) counted from the block's start, or fewer when a close ends it. At its end the bank is handed on and the next free bank starts counting in the following cycle. A bank is in one of these states: free, counting, priced, folding or writing, and held for a closed block.

Block counts in the histogram memory
------------------------------------

Each stream has a ``block_hist`` around a 1R1W 64x64 register file (one word per symbol). A word holds two running-count fields and the previous table's normalized count:

=========  =================================================
Bits       Contents
=========  =================================================
[16:0]     running count, field 0
[33:17]    running count, field 1
[44:34]    normalized count of the table stored for Repeat_Mode (11-bit two's complement)
[63:45]    unused, written as zero
=========  =================================================

Blocks use the two fields in turn: a block takes the field that the previous block did not use. A field never needs clearing, because the first chunk of every block is written into its field, not added. A "valid up to" register per field gives the highest symbol whose field value belongs to the open block (none, a symbol index, or all). A read of a symbol above it gives zero. Nothing therefore depends on the memory's power-up contents.

At each chunk end, the chunk is handled in this order:

#. The first chunk of a block is written into the block's field, symbol by symbol, one word per cycle, with the write mask on that field only. It is priced alone before the write, so that the sum of E over its counts is ready for the next pricing.
#. A later chunk is priced against the open block (Pricing and splitting). The sum of E over the block's counts is carried from the previous pass (the merged sum after a fold, the chunk's sum after a split), so a pricing pass multiplies only the chunk's and the merged counts. The splitter then either folds it, by a read-modify-write pass that adds the bank into the field, or starts a new block with it, by writing it as that block's first chunk into the other field.
#. The bank then becomes free.

The read port serves, in order of priority, the normalizer's pass, the pricing pass and the fold. The write port serves, in order of priority, the write-back of normalized counts, the first-chunk write and the fold. A pass that loses a cycle waits and goes on, so every bank is free again well within the next chunk (the passes need about 180 cycles in the worst case, against a chunk of at least 256).

Block counts at a close. When a block closes, the count of each symbol of the closing block is the sum of:

* the block's field, where that symbol is at or below the field's "valid up to" symbol;
* each bank that belongs to the closing block: the counting bank, which holds the closing sequence; and a bank that was being priced, folded or written as a first chunk. A fold or a first-chunk write stops at the close, at some symbol a. That bank is then added only for the symbols above a, because the symbols up to a are already in the field.

A bank that was being priced at the close also belongs to the closing block, and its split decision is dropped. The third bank starts counting the next block in the cycle after the close. The closing block's banks and field stay as they are until stage A has read them.

A merged block (Cancelling a split, below) adds a third term: the whole field of the cancelled split block, for every symbol of the alphabet. That field is complete: a split is decided at the end of a chunk that was priced, pricing starts only when no pass is running, so the split block's first chunk and every fold before the split have been written for all symbols. The merged block's read therefore takes that field whole for every symbol of the stream's alphabet, regardless of its "valid up to" symbol, which the close sets to none because the field now belongs to the next block; words above the alphabet are never read. Nothing is written into the field before the next block's first chunk end, at least 256 sequences and a pricing pass later, while stage A reads it within 90 cycles of the close.

Pricing and splitting
---------------------

The cost estimator ``cost_est`` prices each chunk after the first of a block by one pass over the symbols. It uses the function L(x), a base-2 logarithm with 8 fraction bits:

.. code-block:: text

   L(0) = 0
   L(x) = 256 * k + LOG_TABLE[f]      for x >= 1
          where k = floor(log2 x), and f is the 6 bits below the leading one of x
          (f = (x << 6 >> k) mod 64)
   LOG_TABLE[f] = round(256 * log2(1 + f / 64)),  f = 0 .. 63

   E(x) = x * L(x)
   cost(h, H) = E(H) - sum over symbols s of E(h[s])

For each stream, with b the block's counts before the chunk (total Tb), c the chunk's counts (total Tc):

.. code-block:: text

   separate = cost(b, Tb) + cost(c, Tc)
   merged   = cost(b + c, Tb + Tc)

The sums over the three streams give S_sep and S_merged. The chunk starts a new block when split enable is set, S_sep + 256 * SPLIT_PENALTY < S_merged, at least 256 sequences have been taken since the previous close, and the admission rule holds at that cycle (stage A idle, stage B and the buffer within their limits; an open split, which lets a closing sequence in without the rule, does not count). Otherwise the chunk is folded. All sums are unsigned and wide enough never to overflow: 24 bits over a chunk of at most 1,024 sequences, 32 bits over a block of fewer than 2^17 sequences, and 34 bits for each side of the decision.

Table pipeline
--------------

The table pipeline has three stages, each with one block at a time:

* Stage A (``normalizer`` for each stream, ``mode_select`` and the stage A control): reads the closing block's counts once, computes the table log, the normalized counts and the mode costs, corrects the counts and chooses the modes. It ends by handing the normalized counts to stage B, which keeps its own copy, and by writing them back for Repeat_Mode.
* Stage B (``table_build``, ``symbol_tt`` and ``table_desc`` for each stream, and the drain side of ``table_buffer``): builds the state table into an assembly array of flip-flops, drains it into the state memories, and writes symbol transforms and descriptions into the transform memory of the block's buffer. Stage B ends with the descriptor valid.
* The stream (``streamer`` and the read side of ``table_buffer``): sends the tables of each completed block from its buffer.

Blocks take the two table buffers in turn, a block without tables included. A buffer is free once the streamer has made its last read of it, but the stream of its block ends only when the block's ``tbl_last`` beat is transferred. Stage B takes a block into a free buffer and ends no block in a buffer whose stream has not ended, so the descriptor runs at most one block ahead of the stream (interface document, Table stream). With the encoder taking every beat when it is offered, a buffer's last beats leave within a few cycles of its last read, so the wait lasts a few cycles at most and the latency budget stands.

Admission. A closing sequence is taken, and a split is made, only when stage A is idle, stage B has at most 184 cycles of work left, and the buffer that the block will use is free or is being streamed with at most 118 read cycles left. With stage A at most 140 cycles and stage B at most 212, this keeps every block within 400 cycles of its close, and the stream can lose up to 66 cycles to the drain of the block being built. Stage A idle also means that the closing block's banks have been read, so the next close always finds a free bank. From a split decision until the split block has entered stage A and the rule holds again, the split block counts as occupying stage A. The one exception to the rule is a closing sequence that cancels a split (below): it is always taken.

Cancelling a split
~~~~~~~~~~~~~~~~~~

Let block N be closed by a split decision in cycle s, and block N + 1 be the block that the priced chunk starts. The split stays open from cycle s + 1 until it is confirmed. It is confirmed in the first cycle, after s, of either:

* the admission rule holds (stage A idle, with N handed over to stage B, stage B at most 184 cycles of work left, and the buffer condition), that is the first cycle in which a closing sequence would be taken without a cancel; or
* stage B is ready to end block N (tables, transforms and descriptions written, and the previous descriptor taken). Stage B tells the splitter, whose confirmation reaches it two cycles later, and ends N in that cycle, so N's descriptor is offered two cycles later than without the split open.

At most one split is open at a time: a split needs the admission rule, which confirms any open split first.

A closing sequence, of either kind, taken while a split is open cancels it. It is taken in the cycle it is offered, whatever the admission rule says. Let t be the cycle of its transfer. The cancel takes effect in cycle t + 1 as one event, and with it:

* Blocks N and N + 1 become one block, the merged block, which the closing sequence closes. It holds every sequence of N followed by every sequence of N + 1 up to and including the closing sequence; its sequence count is the sum of both. Its descriptor has ``by_split`` clear and the flags of the closing sequence. No descriptor, table beat or counter event of N leaves the block: N never existed for the encoder.
* The splitter handles the close as any close by a closing sequence: the counting bank, and a bank in a pricing, fold or first-chunk pass, belong to the merged block; a first-chunk write of N + 1 that is still running stops at its symbol, and the field of N + 1 is valid up to there; the open field turns over; the third bank counts the next block from the next cycle. The merged counts are N's whole field plus the closing block's counts (Block counts at a close).
* Stage A, if it holds N in cycle t + 1 (reading, correcting, choosing modes, waiting to hand over or handing over), drops it at the end of that cycle: it stops its reads, takes no result of N further, gives no end-of-read signal for N, and makes no handover after cycle t + 1. It then stays busy for 10 cycles, which empties the count pipelines of the normalizers and mode costs, and starts again on the merged block like on any closed block, with the merged total and N's whole field added to every count. If N has not yet entered stage A, or is being offered to it in cycle t + 1, the merged block enters in its place.
* Stage B, if it holds N in cycle t + 1 or takes N over in that cycle, drops it at the end of that cycle: its builders, symbol-transform and description units return to their state after reset, the assembly arrays, state memories and transform memory keep what N wrote, and the buffer turn goes back, so that the merged block takes the buffer that N had. The merged block's build overwrites every word that the stream will read. A block in stage B that is not N (the one before it, whose split, if any, was confirmed before N's split was made) is not touched.
* The stream is not affected. It sends only blocks that stage B has finished, and N was not finished.
* Repeat_Mode: for a block closed by a split, the write-back of normalized counts and the update of kinds and table logs wait for the confirmation and start in the cycle after it, instead of at the handover. A cancel drops them, so the merged block is priced, and in Repeat_Mode built, against the stored tables from before N.
* The configuration does not change: no block boundary lies between N and N + 1, and a word that arrived in between is applied at the merged block's close, for the block after it, as at any close by a closing sequence. The table-log limits that stage A uses are latched by the splitter at each close, so the merged block uses those of its close, which are N's and N + 1's.

A split that is confirmed is final: a closing sequence after it is admitted by the rule, or refused by it while stage B or the stream is too full, as for any block. A split decision that would fall inside an open split cannot be made, because the admission rule fails, so that chunk is folded into N + 1. A core reset during an open split loses N and N + 1, like any block in the pipeline.

The latency of the merged block, from the closing sequence at cycle t, is derived in the latency budget below.

Stage A
-------

The block total T is its sequence count, the same for all three streams. Stage A starts a reciprocal at the close, R = floor((2^32 - 1) / T), 32 bits, from a radix-4 divider in 16 cycles. It then reads symbols 52 down to 0 of all three streams in one pass, one symbol per cycle.

Table log. For a stream whose largest used symbol is m and whose configured limit is LIM:

.. code-block:: text

   bitlen(x) = number of bits of x (bitlen(0) = 0)
   log = min(LIM, max(5, bitlen(T - 1) - 2, bitlen(m) + 1))
   N   = 2 ** log

The limits (LL and ML at least 6, OF at least 5) make N at least the number of used symbols. Because the pass runs from the top symbol down, the first used symbol it meets is m, so the table log is known before the first count is scaled, and each count is normalized as it arrives. The scaled count is taken as q9 = (c * R) >> 15 and then q9 >> (9 - log), which equals (c * R) >> (24 - log) exactly. The largest symbol, used by the correction, is the one with the largest count, the lowest on a tie, and is also found in the pass.

Normalization. For each symbol s with count c > 0:

.. code-block:: text

   q = (c * R) >> (24 - log)          # expected cells, 8 fraction bits
   n[s] = -1                if q < 256 (low-probability symbol, one cell)
   n[s] = (q + 128) >> 8    otherwise
   n[s] = 0                 for c = 0

Correction. Let S be the sum of ``|n[s]|`` and D = S - N.

.. code-block:: text

   if D <= 0:              n[largest] += -D
   elif 2 * D < n[largest]: n[largest] -= D
   else:
       while D > 0:
           for s in 0 .. m:
               if n[s] > 1 and D > 0:
                   n[s] -= 1
                   D -= 1

The hardware makes two passes per cycle. Every used symbol keeps at least one cell, and the sum is exactly N. The loop ends: with N at least the number of used symbols U, the sum N + D is above U while D > 0, so some symbol has more than one cell, and each pass removes at least one cell. Rounding adds less than half a cell per symbol and the low-probability rule less than one, so D is below U and the loop takes at most 52 passes. A block with one dominant symbol and 52 rare ones at the smallest limit reaches that bound.

A stream with exactly one used symbol is not normalized.

Mode costs. In the same pass, stage A accumulates for each stream, in bits with 8 fraction bits:

.. code-block:: text

   cost_new        = E(T) - sum E(c[s])  + 256 * (4 + U * (log + 1))
   cost_predefined = sum c[s] * (L(2 ** plog) - L(|p[s]|))
   cost_repeat     = sum c[s] * (L(2 ** rlog) - L(|r[s]|))

U is the number of used symbols, E and L the functions of the cost estimator (Pricing and splitting), p the predefined distribution of RFC 8878 section 3.1.1.3.2.2 (plog 6, 6 and 5), and r and rlog the stored table for Repeat_Mode. The cost of a new table is estimated from the entropy of the counts, and its description from U and log. Sums are unsigned; the new-table and repeat prices take 30 bits and the predefined price 28, which hold the largest price of a block of fewer than 2^17 sequences.

Mode choice, per stream:

#. RLE_Mode when exactly one symbol is used. The descriptor field carries the symbol.
#. Otherwise the cheapest of the allowed modes, and on a tie Repeat_Mode, then Predefined_Mode, then FSE_Compressed_Mode. Predefined_Mode is allowed when every used symbol has p[s] not zero (for OF, codes up to 28). Repeat_Mode is allowed when the stored table is a new table of the same frame and every used symbol has r[s] not zero. FSE_Compressed_Mode is always allowed.

Repeat_Mode. Each stream keeps a kind (none, predefined, RLE or new), its table log, and the normalized counts in the memory word. A block coded with a new table writes its normalized counts and log, and sets the kind to new. Predefined and RLE blocks set the kind, and a repeat block leaves everything as it was. A block closed by a frame end, and a core reset, then set the kind to none, so the first block of a frame never repeats. Because the encoder may send a block raw, which the table stage cannot see, the table stream carries the full tables and description of every FSE table in use, repeated ones included. The encoder can then code a repeat as FSE_Compressed_Mode after a raw block. A repeat block is built from the stored normalized counts.

The write-back of normalized counts presents symbol 52 to the memory two cycles after the handover to stage B, or for a block closed by a split three cycles after the cycle in which the split is confirmed, then one symbol per cycle down to 0, and has the highest priority on the memory's write port. The kinds and table logs change one cycle before symbol 52 is presented. The next block's pass reads each symbol at least 12 cycles after its write: that block's closing sequence is taken at the earliest three cycles after the handover, or in the cycle of the confirmation, stage A takes it at least five cycles later, and its reads, in the same symbol order, start 12 cycles after that. A cancelled split block is never written back.

Stage B
-------

Spread and state table. The function is the format's: symbols are spread with step = N/2 + N/8 + 3, low-probability symbols take the highest positions in reverse order, and the encoder's state table lists, for each symbol in order, the positions that the spread gives it, in increasing order.

.. code-block:: text

   high = N - 1
   for s in 0 .. m:  if n[s] == -1: symbol_at[high] = s;  high -= 1
   pos = 0
   for s in 0 .. m:
       for i in 1 .. n[s] (n[s] > 0):
           symbol_at[pos] = s
           pos = (pos + step) mod N
           while pos > high: pos = (pos + step) mod N
   start[0] = 0;  start[s + 1] = start[s] + (1 if n[s] == -1 else n[s])
   for u in 0 .. N - 1:
       s = symbol_at[u]
       state[start[s]] = N + u;  start[s] += 1

Each ``table_build`` generates the entries in position order, ``BUILD_LANES`` positions per cycle (4). For a position u at or below ``high``, the raw walk index is r = u * INV mod N, INV being the inverse of the step modulo N (7, 3, 91, 11 and 363 for N = 32 to 512). The walk index is r less the number of skipped positions (those above ``high``) whose raw index is below r. That count comes from a mask over raw indices, prepared at the start of stage B, and its popcount per 32-index group. The symbol is the one whose range of walk indices [cum[s], cum[s] + n[s]) holds the walk index, where cum counts only symbols with n > 0. A position above ``high`` holds low-probability symbol number N - 1 - u in symbol order. The output index is the symbol's next-index counter plus the number of earlier lanes of the same cycle with the same symbol. The cumulative counts and counters fan out from flip-flops to every lane, so they are registered next to the lanes, and the lane logic is pipelined over eight stages, of which the key compare and the priority encode share one and the symbol waits a stage after it.

Entries are written into the stream's assembly array (512 x 9, 512 x 9 and 256 x 8 bits, positions only, the N is added on the way out). Each entry has its own clock gate, opened in the cycle that a lane writes it. When all positions are done, the array drains eight entries per cycle into the stream's pair of state memories.

Symbol transforms, per symbol of the whole alphabet, with a running total starting at 0:

.. code-block:: text

   n == 0:          deltaNbBits = ((log + 1) << 16) - N;   deltaFindState = 0
   n == -1 or 1:    deltaNbBits = (log << 16) - N;         deltaFindState = total - 1;  total += 1
   n > 1:           b = log - floor(log2(n - 1));  deltaNbBits = (b << 16) - (n << b)
                    deltaFindState = total - n;  total += n

Description. ``table_desc`` packs the normalized counts of symbols 0 to m as RFC 8878 section 4.1.1 gives them, with these choices: the accuracy log comes first in 4 bits; a count is written in the short form whenever the format allows; a run of zero counts after a count of zero is written as 2-bit repeat flags, with 16 set bits standing for each 24 zeros; and the description ends after the last symbol with a non-zero count, padded with zero bits to a whole byte.

.. code-block:: text

   bits = log - 5 (4 bits);  remaining = N + 1;  threshold = N;  nbits = log + 1
   s = 0;  previous_zero = false
   while s <= m and remaining > 1:
       if previous_zero:
           start = s
           while n[s] == 0: s += 1
           while s >= start + 24: start += 24; put 0xFFFF in 16 bits
           while s >= start + 3:  start += 3;  put 3 in 2 bits
           put s - start in 2 bits
       count = n[s];  s += 1
       max = 2 * threshold - 1 - remaining
       remaining -= |count|
       value = count + 1
       if value >= threshold: value += max
       put value in nbits bits, or in nbits - 1 bits when value < max
       previous_zero = (value == 1)
       while remaining < threshold: nbits -= 1; threshold /= 2

Bits are put least significant first into bytes in order. The length in bytes goes to the descriptor.

Stream
------

The streamer sends each completed block's section groups in order (interface document, Table stream). Descriptions and transforms are read from the transform memory one word per cycle and packed four and three to a beat; the state table is read from both memories of its pair in the same cycle, one beat per cycle. The read cycles of a block are its description words, transform words and state beats. The descriptor of a block is offered when stage B ends, if the previous descriptor has been taken. A block without tables has an empty stream: the streamer reads nothing for it and frees its buffer once the stream of the block before it has ended.

Memory map
----------

The memory list of the build holds the platform's memory views less ``fakeram7_128x64`` and ``fakeregfile_128x64``, which the memory release withdraws. The SRAM wrappers instantiate only shapes from that list. Each read is registered at the wrapper's output in the cycle after the address, as before the rebank.

=================================  ==================  =====  ===================================================
Instance                           Macro               Count  Contents
=================================  ==================  =====  ===================================================
``u_hist_{ll,ml,of}``              fakeregfile_64x64   3      word = symbol: two running-count fields, stored normalized count
``u_state_{ll,ml,of}_{even,odd}``  fakeram_256x64      6      state tables, four 16-bit entries a word; even words in one macro, odd in the other; buffer 0 at addresses 0 to 127, buffer 1 at 128 to 255
``u_symtt_{0,1}``                  fakeram7_256x34     2      one per buffer: transforms (LL at 0 to 35, ML at 64 to 116, OF at 128 to 159) and descriptions (LL at 160, ML at 192, OF at 224, four bytes a word in bits [31:0])
=================================  ==================  =====  ===================================================

Eleven macros in all, against the limit of 14. The state word w of a stream (entries 4w to 4w + 3, entry 4w + j in bits [16j + 15 : 16j]) is in the even macro when w is even and in the odd one when w is odd, at address 128 * buffer + w / 2. A drain writes one word into each macro of a pair per cycle (eight entries), and a stream beat reads one word from each (beat i is word 2i in bits [63:0] and word 2i + 1 in bits [127:64]). Per block that is at most 64 writes and 64 reads on each macro. Each macro's clock passes a gate in its wrapper that opens only for an access (Clock gating), so a state-table macro sees at most 128 edges a block.

Latency budget
--------------

From the closing event to descriptor valid, for a 512-state table and BUILD_LANES = 4:

========================================================  ======  =====
Step                                                      Cycles  Stage
========================================================  ======  =====
closing sequence through the port register and counters   2       A
reciprocal                                                16      A
count pass, 53 symbols, with read and multiply pipeline   62      A
correction (typical; 52 at worst)                         1       A
mode choice and handover                                  4       A
stage B set-up: masks, cumulative counts, counters         6       B
build, 512 positions at 4 per cycle, with pipeline fill   135     B
drain, 64 words to each macro of a pair                   66      B
descriptor                                                2       B
Total                                                     294
========================================================  ======  =====

On the RTL, stage A takes 77 cycles with one correction step and 102 at 52 passes, and stage B takes 205 cycles for tables of 512, 512 and 256 states, so the bench measures 288 cycles for a block with all 53 match-length codes and 386 at worst over all its runs, where a close waited for stage B within the admission rule. The rule allows stage A up to 140 cycles and stage B up to 212. The admission rule needs only stage A to end before stage B is free, at most 184 cycles after the close, so the worst single block takes 2 + 140 + 212 = 354 cycles, and any admitted block at most 2 + 184 + 212 = 398, against the limit of 400.

A merged block closed at cycle t, whose split was decided at s < t, meets the same bound. Its stage A starts at most 2 + 3 + 10 cycles after t (port register, the splitter's settling and stage A's emptying) and lasts at most 140 cycles with the added field, so it ends by t + 155. If N was in stage B, stage B is free from t + 2, and the merged block takes N's buffer, which was free at N's handover: its descriptor is valid by t + 155 + 212 = 367. If N was not yet in stage B, the admission rule held at s, so stage B has finished the block before N by s + 184 and N's buffer has been streamed by then; the merged block enters stage B by max(t + 155, s + 184) and its descriptor is valid by t + 184 + 212 = 396. A split block counts from its split decision, which is its close; no port register lies in front of it, and the splitter hands it to stage A three cycles later. At the decision the admission rule held, so its stage B starts by s + 184 and ends by s + 184 + 212 = s + 396; a confirmation by stage B adds two cycles, s + 398. Nothing that follows a split block delays it further: a cancel removes it, and without a cancel it runs as before.

Floorplan
---------

The outline is a rectangle 1.5 times as tall as it is wide, with the long edge to the west, at 54% starting utilization counted as cells, taps and macros over the core. The core area is (cell area + 5,666 um2 of macros) / 0.54, with the cell area from the first placed netlist. The flow scripts and the run records give the figures.

* The west edge carries, from north to south, the sequence link, the descriptor and the table stream, on M4 and M6. Ring, clocks, resets, engine_id and scan pins are on the north edge on M5 and M7.
* The three histogram macros stand in a column in the north-west, their pins facing west towards the intake and chunk counters.
* The six state macros and two transform macros form a group in the south-west, 14 um or more from the west edge, pins facing east into channels of 15 um or more.
* The builders and assembly arrays fill the centre, east of the table group, with stage A and the splitter north of them, and the ring node by the north edge.
* Signals route on M1 to M7. The grid has M1 and M2 followpins, M5 and M6 straps, and an M8 and M9 mesh, with the block's supply pins on M9.

Spare cells
-----------

From release 1.3 the layout carries spare cells, so that a logic fix found after the base layers are made can be built by changing metal and via layers only. They are part of the layout, not of the RTL: synthesis, the bench and the equivalence reference do not see them.

**Mix.** Every cluster holds the same cells, chosen for the fixes that a control change usually needs: a changed condition, one more term of an enable, an inverted bit, a compare, or one more register stage.

=============  ===================  =====  ==============================================================
Kind           Cell                 Count  Why
=============  ===================  =====  ==============================================================
``nand2``      NAND2x1 (RVT)        4      any function, by the two universal gates
``nor2``       NOR2x1 (RVT)         4
``aoi21``      AOI21x1 (RVT)        2      an AND-OR term of a condition in one stage, and its dual
``oai21``      OAI21x1 (RVT)        2
``aoi22``      AOI22x1 (RVT)        2      a two-way select or a wider term
``oai22``      OAI22x1 (RVT)        2
``xor2``       XOR2x2 (RVT)         2      compares, parity and inverting a bit under control
``xnor2``      XNOR2x2 (RVT)        1
``inv1``       INVx1 (RVT)          3      polarity, the design's most common cell
``inv3``       INVx3 (RVT)          2      polarity into a larger load
``buf2``       BUFx2 (RVT)          2      re-driving an ECO net, in two drives
``buf4``       BUFx4 (RVT)          2
``dff``        SDFHx1 (RVT)         2      a register bit, the cell that the design's registers become
                                           after the scan swap
``icg``        ICGx1 (LVT)          1      a clock gate of the design's kind, in every fourth cluster
                                           (even column and even row of the grid)
``tie``        TIELOx1 (RVT)        5      the tie-low cells that hold every input of the cluster
=============  ===================  =====  ==============================================================

Regular-Vt cells are used because most of the design's logic is regular-Vt, so a spare has the delay of the cells around it; the clock gate is the low-Vt one that the design uses. A cluster covers about 3.8 um2 (4.0 um2 with the clock gate), in four adjacent rows about 3.6 um wide.

**Grid.** Cluster ``spare_c<c>r<rr>`` belongs to the grid point at x = 12 + 24 c um and y = 12 + 24 r um, for c = 0 to 7 and r = 0 to 11: a 24 um pitch in both directions, 96 points over the whole die. Any point of the die lies within 24 um (Manhattan) of a grid point, so with the clusters' own size and their moves around keep-outs every standard cell lies within 30 um of a cluster. A cluster may move up to 12 um (Manhattan) from its grid point to leave a keep-out: the macros with a 2 um halo, as the taps and the macro grid keep it, and a band 4 um wide along the west edge, where the port buffers of the sequence link and the streams stand, and along the north edge, where those of the ring, clock, reset and scan pins stand. A grid point over a macro or its halo with no free place within that reach gets no cluster; no logic stands there, and the neighbouring clusters cover the channels beside the macro. The spare cells take 1% to 2% of the routed standard-cell area.

**Placement.** A flow stage of its own, after the scan swap and before global placement, inserts the clusters: it reads the rows, the taps, the macros and any blockage from the database, finds for each cluster the nearest place where each of its four rows has a free segment, and places the cells there with the row's orientation. The cells are fixed (FIRM), so the placer packs the logic around them, and every spare cell and tie net is marked dont_touch, so no repair, resizing or buffering step of a later stage touches them. The clock tree stage lifts the mark from the spare flip-flops only while it moves their clock pins (below).

**Tie-off.** Every spare input is held low by a tie-low cell of its cluster, at most 16 inputs to a tie cell, never by a rail; every output is left unconnected. The ties stand at the ends of the cluster's rows.

**Spare flip-flops: clock and scan.** The spare flip-flops' clock pins are on the core clock's tree: the clock tree stage takes them off the clock net for the tree build and then hangs each on the nearest leaf net, the output of a leaf buffer or clock gate that clocks registers of the design. Their data, scan input and scan enable are tied low.

* The timer sees a clocked register whose data is constant, which is no endpoint. With the clock tied off it would be an unclocked register, which the constraint check of the scan stitching stage (every register clocked, every endpoint constrained) and sign-off's ``constrained`` check both stop on.
* On a leaf net, a spare's clock arrives with the registers around it, so an ECO that takes it into a group clocked by that leaf connects only its data input and its output. A metal-only ECO cannot build a balanced clock branch; a spare that joins another register group takes that group's leaf net, which is a metal change of a few micrometres, since every cluster lies within reach of many leaves.
* Sinks of the tree build instead, the 188 spare flip-flops, spread over their grid, gave the tree 287 more buffers and one more level, and the port registers 58 ps more clock insertion at SS (run 32); and an ungated leaf lay 20 um or more away for half of them, since most registers sit behind clock gates. Hung on the nearest leaf, they add no tree buffer, and their clock pins cost the power of 188 small loads on leaf nets, most of them gated, which sign-off's power figure includes.
* The flip-flops stay outside the scan chains. Chain stitching leaves them out, and the chain checks count them apart and fail if one has its scan input or enable on anything but a spare tie cell. A flip-flop that an ECO takes into use stays outside the chains unless the ECO also stitches it, and then its chain's length changes; an unstitched one is a register that the scan test does not observe, which the ECO's record must list.
* The spare clock gate has its clock, enable and test enable tied low, so it draws no clock power. An ECO that uses it connects its clock to a leaf net of the core clock's tree and its enable to the new logic, and must then time the gated branch.

**Names and how an ECO finds a spare.** Every spare cell's name starts with ``spare_``: cells are ``spare_c<c>r<rr>_<kind>_<n>``, tie cells ``spare_c<c>r<rr>_tie_<n>`` and their nets ``spare_c<c>r<rr>_tie_net_<n>``. An ECO script finds the cells by query of the routed database: the instances whose names match ``spare_*_<kind>_*`` and whose output is unconnected are free, and the one nearest the logic to change is taken (the integration notes give each cluster's place and contents). To connect one, the script clears its dont_touch mark, disconnects each input that it needs from the tie net and connects it to the new logic, connects the output, and routes the changed nets incrementally; the tie net keeps the inputs that stay tied. A spare flip-flop that an ECO takes moves its clock pin to the net that its function names, never by default to the leaf it hangs on (ECO of release 1.4).

ECO of release 1.4
------------------

Release 2.0 folds this change into the RTL (Release 2.0: the 1066.7 MHz grade). The ECO stage below is built from release 1.4's commit, 6874e63; the section stays as the record of how release 1.4 was made.

Release 1.4 adds two read-only registers, LINK_STATUS at 0x15 and REVISION at 0x0F (interface document, Registers and Link status), by a change of metal only on release 1.3's routed layout. The match finder's contract excludes a literal-length code above 35, a match-length code above 52 and a set reserved bit (23 to 19). The intake clamps such codes and ignores those bits, so a faulty match finder gets tables that disagree with the codes the encoder will code, and nothing recorded it. Three sticky flags in the intake now record a taken sequence that breaks each rule. They travel to the ring side in the counter snapshot as bits 82 to 80, and REVISION reads 1 so that software can tell the two releases apart. Counting does not change.

**Base and patch.** The base is release 1.3: ``rtl/`` and the flow scripts stay as they are, and make rebuilds run 35's layout from them. The RTL change (``eco/rtl.patch``) and the bench change (``eco/bench.patch``) are applied by make to a copy of ``rtl/``, ``tb/`` and ``model/`` in ``build/eco/src``. The copy's file list names the copy's own files, and the base synthesis script synthesizes the copy in a folder of its own, ``build/eco/synth``, so the base netlist and DEF are never rebuilt from the patch. The ECO stage stops unless both of these hold:

* The rebuilt base DEF has run 35's SHA-256 (``eco/base_def.sha256``, d99230c0...).
* The patched netlist differs from the base netlist by exactly the nine new registers (three flags, three snapshot bits, three copy bits) with the cones that feed them, and by the read path of ``ring_out_data`` bits 2 to 0, each of which gains only its copy bit as a source (``scripts/eco_diff.py``). Every other register, macro input and output keeps its structural support and its clock. Synthesis shares the new comparators with the code clamps, which changes the support of 48 end points. Each of them is accepted only where a comparison of decision diagrams proves its logic unchanged.

Each stop was seen to fail once: on a base DEF with one coordinate moved, on the base netlist given as the patched one (the nine registers missing), and on a patched netlist with one register added.

**The logic.** ``eco/link_status.eco`` writes the change by hand as a netlist of the spare types, 66 gates and 9 flip-flops. It names the base nets that it reads by query: the outputs of the input ports' buffers, register pins by the registers' RTL names, and the two synchronized resets, which the script traces in both polarities from their synchronizers. The scan flip-flop has only an inverted output, so each new register keeps the RTL value and its own value comes back through an inverter, as in the synthesized netlist. Equivalence of the ECO netlist with the patched synthesis proves the mapping.

=====================  =====  ==========  ==============================================================
Group                  Gates  Registers   Function
=====================  =====  ==========  ==============================================================
flags                  25     3           code compares, the reserved bits' OR through five new port
                                          buffers, each flag set by ``take`` and cleared by the core reset
snapshot               3      3           bits 82 to 80, loaded with the rest of the snapshot
copy                   12     3           the ring's copy, loaded on the synchronized request while the
                                          acknowledge is low, cleared by the ring reset
read path              26     0           address 0x0F or 0x15 on a read's data word, ORed into the
                                          D inputs of ``ring_out_data`` bits 2 to 0
=====================  =====  ==========  ==============================================================

The read path can OR into the existing register inputs because both addresses read zero on release 1.3, and a read's data word never coincides with a header that the node answers.

**Choice of spares.** Each gate takes the free spare of its kind nearest the mean place of what it connects to (the drivers of the base nets that it reads, the registers whose pins it takes, and the spares chosen for its neighbours), and two more passes choose each gate again with all its neighbours known. Each flip-flop takes the free spare flip-flop nearest the driver of one of its permitted clock nets, and that net, so that the leaf gains only a short wire and its other registers keep their clock arrival. A first trial gave the snapshot bits the leaf of one named snapshot register, 28 um from their spares: that leaf's arrival rose and the flow read hold at FF at +11.5 ps on a scan path between two snapshot registers, against +15.2 ps before. The ECO uses 75 spares in 9 clusters (integration notes, Spare cells).

**Clocks.** Every new register's clock pin moves to a named net, and the script checks each one and stops otherwise. It was seen to stop on a flag moved to the snapshot's leaf.

* The three flags go on the ungated leaf that clocks the intake's port register (``u_intake.in_valid``), so they count as port registers within the 62.5 ps skew limit.
* The snapshot bits go on leaves of the snapshot's clock gate (``u_cnt_core.u_snapshot_gate``), so they load on the same edges as the rest of the snapshot.
* The copy bits go on ``ring_clk`` leaves that clock the ring's counter copy.

**Ports.** Bits 23 to 19 of ``seq_data`` had no port buffer, since nothing read them. Each gets a spare buffer as its port buffer, in the two clusters at the west edge by the sequence link's pins. A path from a port to a flag needs about 50 ps of delay at FF for the +12.5 ps hold target (design review, E2), and spare buffers were budgeted in the path where it falls short. The compares and the flag's own gate give the path that delay, and the flow reads the new logic's hold at FF at +40.3 ps and sign-off at +38.9 ps (run 40), so no further buffer is needed. The timing models gain five input arcs, one for each of the bits.

**Scan.** Full scan is kept. Each new register joins a chain after the nearest register on its own clock net whose output feeds a scan input, and takes its scan enable from the nearest leaf of the ``scan_en`` tree. The copy bits join the ``ring_clk`` chain. The chain map, lengths and parities are regenerated from the ECO netlist, and the chain trace and the spare-cell check take the ECO's list of used spares (``build/eco/final/used_spares.txt``), so a used spare is checked as a functional register and an unused one as a spare.

**Routing.** Every net that gains or loses a pin loses its wires and is routed again by the incremental global and detailed router on M2 to M7. No other net is released by the script, no cell is added, moved, resized or removed, and M8 and M9 are not touched. The nets that can change are these, counted from the ECO netlist as upper bounds:

=========================================================  =====
Nets                                                       Bound
=========================================================  =====
new nets, one for each used spare's output                 75
base nets that the new logic reads: 15 port nets or port   40
buffer outputs, 13 register outputs, ``take``, the ring's
valid input, up to 7 reset nets, the 3 read-path D nets
clock nets: a present leaf left and a named net taken,     18
for each of the 9 registers
scan nets: the chain net split and the scan enable taken,  18
for each of the 9 registers
tie nets: up to 5 in each cluster used, in the 12          60
clusters of columns 0 to 5 and rows 10 and 11, where all
the logic's anchors lie
Total                                                      211
=========================================================  =====

The sign-off configuration therefore bounds ``nets_rerouted`` at 211, which leaves room for a few nets that the detailed router moves beside the new wires to clear a spacing conflict. The ECO releases 166 nets: 75 new, 34 tie nets, 10 clock nets, 5 scan enable nets and 42 other base nets. The router moved 2 more (``_000352_`` and ``_045100_``), so sign-off's frozen check counts 168 rerouted nets (run 39).

**Sign-off.** ``signoff/fse_table_stage_eco.toml`` includes the same locked limits and names a design file of its own (``eco/design.json``: the patched RTL and bench in the copy) and the patched synthesis as ``files.synth``. Its ``[frozen]`` table starts from the base DEF and keeps base_layers (the same cells in the same places, fill included), pins, pin_order and outline. Its layers entry names the layers that must stay as they were, M8, M9 and the vias V7 and V8, so the change may touch only M1 to M7 and V1 to V6. Goals of 0 bound cells_added, cells_removed, cells_moved and cells_resized. A crossing entry lists the new snapshot and copy bits by their spare names, and the unread-input allowance for bits 23 to 19 is gone. The hand-off views are rebuilt from the ECO layout, and the abstract and timing models are committed in ``views/eco`` apart from release 1.3's.

Release 1.4's targets, and the whole sign-off of the ECO layout (run 40 with ``--record``, run 41 with
``--release`` from a clean clone; run record of runs 38 to 41):

=========================  ================================  ===================================  ======
Figure                     Target                            Release 1.4                          Result
=========================  ================================  ===================================  ======
sign-off                   SIGNOFF PASS with ``--release``   SIGNOFF PASS, 31 checks; nothing     met
                           on the ECO configuration,         pending; own checks 16 of 16 on the
                           nothing pending, the project's    ECO layout
                           checks passing on the ECO layout
frozen                     cells added, removed, moved and   0, 0, 0, 0; 168 nets rerouted        met
                           resized 0; nets rerouted 211 or
                           fewer
setup at SS, sign-off      +50 ps or more                    +91.0 ps                             met
hold at FF, sign-off       +12.5 ps or more                  +14.9 ps                             met
port register skew         within 62.5 ps                    21.1 ps at SS                        met
workload power at TT       40.0 mW or less                   38.70 mW                             met
IR drop, each rail         3% or less                        0.76%, 1.15%                         met
equivalence                the ECO netlist with the patched  proved; rtl check 32,527 of 32,628   met
                           synthesis; the rtl check with     next states proved, 101 points on
                           the patched RTL                   random cycles
scan                       every functional register in a    32,614 flops in 16 chains, every     met
                           chain; the shift simulation       chain flushed
                           through every chain passing
coverage                   90% of lines and branches or      2,016 of 2,016 lines, 874 of 875     met
                           more, every new line covered      branches, every new line
mutants                    26 of 30 and 14 of 20 or more,    27 of 30, 20 of 20; release 1.3's    met
                           each survivor with a better test  three survivors with their reasons
                           or its reason
DRC draws                  a union of 376 of the 580         479 windows over 20 draws, 48 of     met
                           windows or more                   the 49 that hold the ECO's wiring
=========================  ================================  ===================================  ======

Release 2.0: the 1066.7 MHz grade
---------------------------------

The controller's next grade runs its buffer fabric, and this block, on the CK of LPDDR5X-8533: 1066.7 MHz, a period of 0.9375 ns. Release 2.0 closes the block at that clock with the function of release 1.4, the same ports and pin order, the same memory map of 11 macros, the same latencies in cycles and the same outline, so that it drops into the controller's four slots unchanged. The same layout is signed off at 800 MHz as well, so one GDS serves both grades.

**Function.** Release 1.4's change is part of the RTL: ``rtl/`` holds every hunk of the ECO's RTL patch except its file list, which named the copy's files (the folded files equal the patched copy apart from ``rtl/files.f``), and ``tb/`` holds the bench patch. The ring_config run carries the link_status phase in both design files, and neither configuration allows ``seq_data[23:19]`` to go unread. REVISION still reads 1, since the function is release 1.4's. The ECO stage and its configuration have left the repository; release 1.4 is built from its own commit.

Clock grades and budgets
~~~~~~~~~~~~~~~~~~~~~~~~

One set of constraints serves both grades. ``GRADE`` (1067 or 800, a Tcl or environment variable, with no default) picks the core period, the budgets outside the block and the crossing bound; each sign-off configuration sets it for its modes, and the flow closes at 1067.

======================================  ====================  ====================
Item                                    1066.7 MHz            800 MHz
======================================  ====================  ====================
core_clk in func                        0.9375 ns             1.25 ns
uncertainty, setup and hold             40 ps, 8 ps           40 ps, 8 ps
sequence link, outside (36%)            337.5 ps              450 ps
descriptor and table stream (40%)       375 ps                500 ps
crossings and asynchronous inputs       0.9375 ns             1.25 ns
ring ports, ring_clk, scan shift        4.5 ns, 10 ns, 10 ns  4.5 ns, 10 ns, 10 ns
scan ports in func (link's budget)      337.5 ps              450 ps
bench period (``+period_ns``)           0.9375 ns             1.25 ns
======================================  ====================  ====================

The fabric's jitter does not scale with its frequency, so the uncertainties stay. The partitions around the block run on the same clock and keep their share of the cycle. With the 40 ps setup uncertainty taken off, the inside share of a link input falls from 760 ps to 560 ps, and of a stream input or output from 710 ps to 522.5 ps. The combinational arc from ``seq_data`` to ``seq_ready`` keeps 937.5 - 2 x 337.5 = 262.5 ps inside, 222.5 ps after the uncertainty. A crossing keeps its bound of one core period, now 0.9375 ns: the words cross two core periods before they are taken, so the bound still leaves a cycle of margin.

Measurement
~~~~~~~~~~~

The folded RTL went through synthesis, placement and the clock tree at 0.9375 ns with release 1.4's flow unchanged (run 43, commit 77fceeb). ``make endpoint-slack`` reads every constrained endpoint at SS in the functional mode and sorts it by path class and by the units at its two ends (run record of release 2.0, run 43):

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

Before the tree stage's repair, setup read -27.5 ps on 151 endpoints; after it, every endpoint met, with 93 under +40 ps (the through arc from ``seq_data[18]`` to ``seq_ready`` among them, at +34.1 ps). The worst are spread over more than thirty unit pairs, none with more than eight endpoints under +40 ps: the histogram-to-cost paths (``u_block_of`` to ``u_cost.u_merged_of``, +18.4 ps), the builders' lanes, stage A's price terms and the normalizers. No class and no unit stands out. The registers' clock arrivals at SS span 397.0 to 421.5 ps (24.5 ps), and the SRAM clock pins arrive at up to 452.3 ps, after the registers. The closing flags of the sequence link (G2 of the plan's review) are the worst port inputs: ``seq_data[17]`` to the splitter's ``pass_state`` at +61.5 ps, and ``seq_data[17:18]`` into ``close_settle``, ``close_pending``, ``rule_ok``, ``open_field`` and ``block_count`` at +66 to +76 ps. The same flow routed the block (run 44) to +15.4 ps of setup and +17.2 ps of hold at FF in its own timing, with global route's repair aiming at +55 ps and stopping at +8.2 ps.

Levers
~~~~~~

In the plan's order, cheapest first, each judged against the measurement:

1. **Threshold voltage.** LVT is the primary flavour, as before, and RVT serves paths with slack. The repair at global route aimed at +55 ps and reached +8.2 ps with LVT and RVT alone (run 44), so the cells, not the effort, limit it. From release 2.0 the setup repair of the tree stage, of global route and of the ECO stage may take SLVT cells; design and hold repair, the clock tree and the flip-flops may not. Sign-off's size of the SLVT share stays the project's check (at most 28% of the cells), and the power target counts their leakage.
2. **Clock tree.** The registers' arrivals span 24.5 ps at SS (run 43), so a path between two registers loses at most that much to the tree. The plan's span of 167.5 to 393.1 ps was read on release 1.3 by another measure; the flow's own reading of the registers on the folded RTL gives no reason to change the tree, which is left as it is, and sign-off's clock figures of each layout stand in the run records. Clock-gate enables are the class with the most room (+113.7 ps).
3. **Placement by unit.** No unit pair holds a cluster of late paths, so the floorplan does not change.
4. **RTL.** One change, on the sequence link (RTL changes). No path outside it needs one. The through arc from ``seq_data[18]`` to ``seq_ready`` (+34.1 ps after the tree in run 43) is a chain of a few gates between two port buffers with no register to move; it is left to cell choice, and each run record gives its slack in the flow and in sign-off.

RTL changes
~~~~~~~~~~~

The closing flags ``seq_data[18:17]`` pass ``take_close`` (the intake: taken and closing) into four terms of the splitter: ``split_now``, ``fold_now``, ``cancel_now`` and ``in_flight_next``. This is the only path of the block whose time outside is set by the partition in front, and it keeps no cycle to spare: the refusal of a closing sequence, the drop of a split in the same cycle and the cancel one cycle later are cycle-exact and the bench checks them. The flow reads it at +61.5 ps after the tree (run 43), the least margin of any port input, while release 1.4's timing model puts it at about 610 ps inside the block, which would read about -50 ps at 0.9375 ns. The two readings differ in how synthesis and repair built the cone, so the margin rests on their choices. The splitter therefore forms each of the four terms from registered state for both values of ``take_close``, and ``take_close`` selects between them last:

* ``split_now`` and ``fold_now`` are zero when ``take_close`` is high, and their registered forms otherwise;
* ``in_flight_next`` is one when ``take_close`` is high;
* ``cancel_now`` is ``window && !rule_ok`` when ``take_close`` is high, and zero otherwise.

The function is unchanged: each term equals its release 1.4 form for either value of ``take_close``, which equivalence proves against the RTL and the bench's split, cancel and stall runs (``mark_after_split``, ``split_pressure``, ``close_together``, ``backpressure``) check at the bench period of both grades. The run records name this path's slack in every layout. The setup repair may give the cone SLVT cells where it needs them (Levers).

Cycle budget
~~~~~~~~~~~~

No cycle changes. ``BUILD_LANES`` stays 4, since the locked bench assumes four lanes (G1 of the plan's review). Stage B for a 512-state table stays at 205 cycles (13 + 512/4 + 64), within 185 to 212; no stage is added to pricing, stage A or stage B, so the bench's worst of 386 cycles and the derivation's bound of 398 for any admitted block (Latency budget), 2 cycles below the limit of 400, both stand. The chunk-count update stays a one-cycle loop, and throughput stays one sequence per cycle. The core's own cycle counts are the same at both periods; figures that cross from the ring, whose clock stays at 10 ns, change in core cycles with the grade (for example the ring-write arrival, whose bound is 89 core cycles at 0.9375 ns).

Hold
~~~~

The faster cells and SLVT repair shorten short paths. The flow counts the hold buffers of each layout by cause: on a scan hop (the buffer drives a scan input), on a port input (it follows an input port's buffer), or between registers, split into registers on one clock leaf and on two. The larger causes are removed where they arise, if the count shows one that the flow can avoid: for scan hops between leaves, by ordering each chain by leaf. Release 1.3's 4,072 hold buffers over release 1.1 are traced by the same count on both layouts, rebuilt from their commits.

What the count found and the flow now does (run record of release 2.0):

* On the first layout at 0.9375 ns (run 44), 75% of the 12,983 hold buffers sat on scan hops, almost all between two leaves: the chains are stitched by location before the tree exists, and a chain crossed to another leaf every few flops. Some of these buffers sat on a flop output that also feeds setup-critical logic, where the hold repair after the setup repair took back what the setup repair had won. Once the tree is built, the tree stage now orders each chain by leaf between its fixed first and last flops (``flow/scan_order.tcl``): hops between leaves fall from about 20,300 to about 4,300, with the chains' lengths, ports and ends unchanged.
* Release 1.3's extra buffers came from global route, whose first routing ran before the SDC was read, so the clock nets were routed as plain signals and the hold repair after them saw more skew than the tree has. Global route now reads the SDC before its first routing as well as after it.
* Together, the layout of release 2.0 holds 5,678 hold buffers (run 50), against 14,306 in release 1.4, with 3,097 on scan hops.

Power target
~~~~~~~~~~~~

The limits assume 27.50 mW for the 11 macros, which does not scale with the clock. Of release 1.4's 38.70 mW at TT, the block's own 11.20 mW is 14.0 pJ a sequence at 800 MHz. At 1066.7 MHz that energy may grow by at most 20% for low-Vt leakage and stronger cells: 27.50 + 11.20 x 1.333 x 1.20 = 45.4 mW at most at TT on the workload run at 0.9375 ns, with leakage and the low-Vt cell counts reported apart. One GDS serves both grades, so at 800 MHz the same layout is judged against release 1.4's target of 40.0 mW as well, and reported beside its 38.70 mW. A block that spent its whole allowance would take 27.50 + 11.20 x 1.20 = 40.94 mW there, so that target binds the energy per sequence more tightly than the one at 1066.7 MHz. Leakage counts in both figures and is reported apart besides.

Layout
~~~~~~

The same outline (the locked die-area goal), pin order, floorplan script and grid. Macros move only where a report gives the reason; run 43 gives none. Spare cells stay at 1% to 2% of the cell area and within 30 um of every cell. Full scan in 16 chains, shift at 100 MHz. Static IR drop within 3% per rail.

Targets of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

=====================================  ==================================================
Figure                                 Target
=====================================  ==================================================
sign-off at 1066.7 MHz                 SIGNOFF PASS with ``--release`` from a clean clone,
                                       nothing pending, the project's checks passing
sign-off at 800 MHz, same layout       SIGNOFF PASS with ``--release``, same clean clone
setup at SS, 1066.7 MHz                +40 ps or more (sign-off)
hold at FF                             +12.5 ps or more (sign-off)
port register skew                     within sign-off's limit
workload power at TT, 1066.7 MHz       45.4 mW or less, leakage counted and also reported apart
workload power at TT, 800 MHz           40.0 mW or less on the same layout
IR drop, each rail                     3% or less
close to descriptor                    400 cycles or fewer (bench at 0.9375 ns)
throughput                             1,000 sequences per kcycle or more
coverage                               90% of lines and of branches or more
mutants                                26 of 30 and 14 of 20 or more, survivors listed
DRC draws                              a union of 376 of the 580 windows or more
SLVT share                             28% of cells or less
=====================================  ==================================================

Where three different, well-founded attempts miss a target, the best figure, what limits it and the three attempts' records stand here and in the README's open items, with a pending row.

Results. Release 2.1's layout (run 57, the RTL of release 2.1, the same flow and constraints) is signed off with ``--release`` from a clean clone of commit 70fcd34 at 1066.7 MHz (run 63) and at 800 MHz (run 64). The timing, power and IR figures are those of the runs with ``--record`` on the same layout (runs 58 to 60), which the release runs matched within the record bars; the mutant figures are the release runs', on the release commit's bench; the DRC draws and own checks ran beside them (run record of release 2.1):

=============================  =============================  =========================  ========
Figure                         1066.7 MHz                     800 MHz, same layout       Result
=============================  =============================  =========================  ========
sign-off with ``--release``    SIGNOFF PASS, 30 checks        SIGNOFF PASS, 30 checks    met
setup at SS, register paths    +77.9 ps                       +332.6 ps                  met
setup at SS, through arc       +100.5 ps                      +188.0 ps                  met
hold at FF                     +16.9 ps                       +16.9 ps                   met
port register skew             19.5 ps (limit 46.9 ps)        19.5 ps (limit 62.5 ps)    met
workload power at TT           42.19 mW (target 45.4)         38.93 mW (target 40.0)     met
IR drop, VDD and VSS           0.80%, 1.28%                   0.75%, 1.16%               met
close to descriptor            386 worst, 238 workload        386 worst, 238 workload    met
throughput                     1,000 per kcycle               1,000 per kcycle           met
coverage, lines                2,034 of 2,034                 2,034 of 2,034             met
coverage, branches             896 of 897                     896 of 897                 met
mutants                        27 of 30, 20 of 20             27 of 30, 20 of 20         met
DRC draws                      396 of 580 windows             (same layout)              met
SLVT share                     5.91% of 140,256 cells         (same layout)              met
hold buffers                   6,377 (release 2.0: 5,678)     (same layout)              --
own checks                     16 of 16                       (same layout)              met
=============================  =============================  =========================  ========

Sizes
-----

``BUILD_LANES`` is 4, the smallest the requirements accept. The requirements estimate 50,000 instances and the plan 90,000. The first full synthesis gave about 160,000 cells. Clock gates on the assembly-array entries, in place of a hold select on each of their bits, brought it to about 139,000, and we record that as the corrected planned size. Synthesis of commit d933fec gives these figures:

==============================  =============  ==========================================================
Part                            Cells          Cause
==============================  =============  ==========================================================
flip-flops                      33,653         11,264 in the assembly arrays, 3,630 in the chunk banks,
                                               about 5,800 in stage A, the rest in pipelines and copies
inverters                       25,127         on the outputs of flip-flops that feed back into their
                                               own select, because the kit's scan-ready flip-flop has
                                               only an inverted output and registers keep their polarity
                                               for the equivalence check
clock gates                     1,295          one for each of the 1,280 assembly-array entries, the
                                               chunk banks and the handover copies
other logic                     78,518         the assembly arrays' write decode and 64-to-1 drain read,
                                               12 lanes of 53 comparators and 53-way next-index selects,
                                               nine cost multipliers, correction passes, chunk counters
total                           138,604        11 of them SRAM macros
==============================  =============  ==========================================================

Synthesis of commit 4883b29, the RTL of release 1.0, gives 138,083 cells with 33,688 flip-flops (run 15), against 138,604 and 33,653 above. The sign-off size check counts every cell but buffers and ties against 1.5 times the locked plan of 100,000, so the 138,000 cells fit it (137,878 counted in run 15). The assembly arrays are the largest single cost. A design with fewer cells would need a build that writes the state memories directly, which no lane count from 4 to 8 allows, because the position-order build scatters its writes.

Release 1.1 gates the clocks of every group that loads in few cycles (Clock gating), which removes the hold selects of 9,219 flip-flops, shares one incrementer among the counters of each chunk bank, narrows the cost sums to the widths they need, holds some registers between adders inverted (the kit's scan flip-flop then feeds its readers without an inverter), and merges the lanes' compare and priority-encode stages. Synthesis runs at high effort. The RTL of commit d9e11ee gives these figures (run 21):

==============================  =============  =============  ==============================================
Part                            Release 1.0    Release 1.1    Change
==============================  =============  =============  ==============================================
flip-flops                      33,688         32,605         lane stage merged, narrower sums, constant bits
inverters                       24,523         14,993         selects gone, registers held inverted
clock gates                     1,295          2,028          733 more, 14 of them on the SRAM macros' clocks
adders and xor                  10,419         9,640          narrower sums, one incrementer a chunk bank
other logic                     68,147         56,506         hold selects and the chunk counters' adders gone
total                           138,083        115,783        11 of them SRAM macros
==============================  =============  =============  ==============================================

Sign-off counts 115,772 cells, 16.2% fewer than release 1.0's 138,072 and below the target of 117,300 (Power). The gates bring 9,219 of the 10,678 flip-flops with a hold select onto a gated clock; the 1,459 left are in groups under 8 bits or keep a select for a condition that differs from their group's enable.

Power
-----

Power is sign-off's figure on the bench's workload run, on the routed netlist with extracted parasitics, at the typical corner and the signed-off period. Each SRAM macro counts with its Liberty view plus the 2.5 mW that the requirements assume. The block is placed four times, so every milliwatt counts four times in the controller's budget. Release 1.0 (run 15, measured in run 16) takes:

===============================  ========  =============================================================
Group                            mW        Where it goes
===============================  ========  =============================================================
SRAM macros                      59.05     27.50 assumed; 31.55 of clock power that the macros' Liberty
                                           views charge on every edge, with or without an access
flip-flops                       16.30     15.07 in the 16,070 flip-flops clocked on every edge, 1.24
                                           in the 17,618 behind the gates of release 1.0
clock network                    9.20      the tree, about 1,300 leaf buffers
combinational                    0.72
total                            85.28     of it 1.46 leakage, counted in each group
===============================  ========  =============================================================

Release 1.1 gates the register groups that load once per block or per chunk and the pipelines of stage A, stage B and the cost estimator (Clock gating), and the clocks of the SRAM macros. Its targets, against release 1.0:

=======================================  ==============  ===========================================
Figure                                   Release 1.0     Release 1.1 target
=======================================  ==============  ===========================================
workload power at TT                     85.28 mW        76.75 mW or less (10% lower)
standard-cell power (total less macros)  26.23 mW        20.98 mW or less (20% lower)
synthesized cells                        138,072         117,300 or less (15% fewer)
setup at SS, sign-off                    +83.1 ps        +50 ps or more
hold at FF, sign-off                     +14.3 ps        +12.5 ps or more
IR drop, each rail                       1.72%, 2.11%    2.7% or less (0.3 points below the limit)
=======================================  ==============  ===========================================

Cells are counted as sign-off's size check counts them, without the 11 macros (138,083 synthesized cells of release 1.0 less the macros). The macro gates' share of the saving is an estimate, because it rests on the macros' typical-only Liberty views, and the run records give it apart from the standard-cell saving. The total power target needs at least 3.3 mW from the macro gates unless the standard cells fall further than their own target, so it rests in part on that estimate.

Release 1.1 measures, in the whole sign-off of run 26 (run record of runs 22 to 26):

=======================================  ==============  ==============  ==========================================
Figure                                   Target          Release 1.1     Result
=======================================  ==============  ==============  ==========================================
workload power at TT                     76.75 mW        38.68 mW        met, 54.6% below release 1.0
standard-cell power (total less macros)  20.98 mW        6.87 mW         met, 73.8% below release 1.0
synthesized cells                        117,300         115,772         met, 16.2% fewer
setup at SS, sign-off                    +50 ps          +65.8 ps        met
hold at FF, sign-off                     +12.5 ps        +14.4 ps        met (run 24: +10.5 ps on a scan input)
IR drop, each rail                       2.7%            0.76%, 1.15%    met
=======================================  ==============  ==============  ==========================================

The macro gates take the macros' Liberty power from 31.55 to 4.31 mW. That 27.24 mW is the estimate named above; without it the block would take 65.92 mW, so the total power target does not rest on it. The layout of run 24 missed the hold target on one path, from the scan input of chain 13 to its first flop (+10.5 ps): sign-off reads the scan inputs' hold below the flow, because the flow's stages choose the register that launches the core clock's port budgets before they read the wires' parasitics (run record of runs 27 to 30). Two buffers after each core scan input, in shift paths with over 400 ps of setup margin, bring run 26 to +14.4 ps, on a ring input.

Release 1.3 adds the spare cells (Spare cells) and reads the functional SDC after the parasitics in every stage from the clock tree on, so the flow's hold repair reads the core clock's inputs as sign-off does and the two buffers after each core scan input are gone. Its targets, and the whole sign-off of run 35's layout with ``--record`` (run 36; run record of runs 31 to 37):

=======================================  ====================  ===================  ==========================================
Figure                                   Target                Release 1.3          Result
=======================================  ====================  ===================  ==========================================
setup at SS, sign-off                    +50 ps or more        +90.5 ps             met
hold at FF, sign-off                     +12.5 ps or more      +14.8 ps             met
workload power at TT                     40.0 mW or less       38.70 mW             met (release 1.2: 38.68 mW)
IR drop, each rail                       3%                    0.76%, 1.15%         met
spare cells, share of the cell area      1% to 2%              1.49% (363.5 um2)    met
farthest standard cell from a cluster    30 um                 23.4 um              met
flow against sign-off, core_clk inputs'  within 3 ps           +22.4, +21.6 ps      met, 0.75 ps apart on the same path
hold at FF
=======================================  ====================  ===================  ==========================================

RTL freeze
----------

The RTL was frozen at commit d933fec: the files under ``rtl/`` as that commit holds them are what runs 9 and 10 lay out and sign off. From run 11 on, the layouts carry the RTL of commit 4883b29, which holds the one change below; release 1.0 is built from it. A later RTL change needs a reason from a report, a review or a failing test, and the run record of its layout names that reason. Two such changes have been made. The first is the cancel of a split by a closing sequence that follows it while the split block is still in the table pipeline (Cancelling a split). Its reasons are the bench run ``mark_after_split``, which measured 163 cycles with ``seq_ready`` low when a 128 KiB mark followed a split within stage A's time, and the design review (second review, case 5). The same change guards the two reads that could pass the end of a vector (the chunk counters' read select and the description packer's count select), so that the equivalence reference holds no unknown values. The run record of the layout that carries the change names both reasons. The second is the clock gating of release 1.1 (Clock gating). Its reason is the power and cell report of release 1.0's layout in the run record of run 16, which shows 15.07 mW in the 16,070 flip-flops that are clocked on every edge and 10,678 flip-flops with a hold select; the function, ports, memory map, latencies and outline do not change.

Release 2.0 takes two more. The first is the fold of release 1.4's link status registers into the RTL (Release 2.0: the 1066.7 MHz grade, Function), whose reason is release 1.4 itself: its patch, signed off in run 41, enters ``rtl/`` unchanged but for the file list. The second is the splitter's four terms on the sequence link, formed for both values of ``take_close`` with ``take_close`` as the last select (Release 2.0, RTL changes). Its reasons are the measurement of run 43, in which the closing flags' paths are the worst port inputs (+61.5 ps at SS after the tree, at 0.9375 ns) on a path that can't gain a cycle, and the plan's review (G2), which reads the same path at about -50 ps on release 1.4's timing model. No cycle count changes.

Release 2.1 takes three more, each with a test at the ports that fails without it as its reason (verification plan, Configuration at back-to-back blocks, stream order and power-up; run record of release 2.1): the block boundary in the cycle of a closing sequence (Configuration handshake), the end of a buffer's stream at its ``tbl_last`` beat (Table pipeline), and the ring reset pin's synchronizer in the core (Clocks, resets and modes). No cycle count of an earlier test changes.

The outline is fixed with the RTL. The die and the core are one rectangle, 192.888 um wide and 289.440 um tall (aspect 1.5006, long edge west, 1,072 rows of 0.270 um, 55,830 um2). The frozen netlist fills it to 54% at the start of global placement: 30,071 um2 of cells, taps and macros over the core (24,179 um2 of cells after the scan swap, 5,666 um2 of macros, the rest taps). After the clock tree and timing repair the cells fill 56.4% (run 9). The floorplan script derives this outline from the placed cell area of run 8 and the 54% target, and stops if it would give another one. After release 1.0 the core was inset by one row at the north and south edges of the same die, so that the row rails and their vias stay inside the outline: 1,070 rows and 55,725 um2 of core, over which the same start reads 54.1% (run 17).
