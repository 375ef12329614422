Unit interfaces
===============

The RTL is split into three groups that meet at the signals below: the front (intake, chunk counters, histogram memories, pricing, splitter, ring node and the crossings), stage A (``stage_a``) and stage B with the streamer (``stage_b``). Every unit is clocked by ``core_clk`` (port ``clk``) and reset by the synchronized core reset (port ``rst``, high active, synchronous), except the ring node and the ring sides of the handshakes, which use ``ring_clk`` and the synchronized ring reset. A cycle here is a core_clk cycle, and "in cycle t" means a value set up after edge t and sampled at edge t + 1.

Top-level structure
-------------------

======================  ================================================  ==================
Instance                Module                                            Group
======================  ================================================  ==================
u_core_reset            reset_sync                                        front
u_ring_reset            reset_sync                                        front
u_intake                seq_intake                                        front
u_chunk_{ll,ml,of}      chunk_hist                                        front
u_block_{ll,ml,of}      block_hist (holds u_hist_*)                       front
u_cost                  cost_est                                          front
u_splitter              splitter                                          front
u_ring                  ring_node                                         front
u_cfg_core, u_cnt_core  config_core, counter_core                         front
u_stage_a               stage_a                                           stage A
u_stage_b               stage_b (holds u_state_*, u_symtt_*)              stage B and stream
======================  ================================================  ==================

Shared wrappers, all in the front group: ``clock_gate`` (ports clk, enable, test_enable, gated_clk; the kit's ICG cell inside), ``sync_2ff`` (two-flop synchronizer for a level), ``reset_sync``, ``sram_rf64x64``, ``sram_sp256x64`` and ``sram_sp256x34``.

SRAM wrappers
-------------

``sram_rf64x64`` (fakeregfile_64x64): ports clk, rd_en, rd_addr[5:0], rd_data[63:0], wr_en, wr_addr[5:0], wr_data[63:0], wr_mask[63:0]. A read requested in cycle t gives rd_data in cycle t + 2, registered in the wrapper, and held until the next read. A write in cycle t changes the bits set in wr_mask; a read of the same word in cycle t + 1 or later sees it.

``sram_sp256x64`` (fakeram_256x64) and ``sram_sp256x34`` (fakeram7_256x34): ports clk, en, we, addr[7:0], wdata, rdata. A read (en high, we low) in cycle t gives rdata in cycle t + 2, registered in the wrapper and held until the next read. A write is en and we high.

Front to stage A
----------------

================================  ======  ============================================================
Signal                            Width   Meaning
================================  ======  ============================================================
close_valid                       1       one-cycle pulse: a block has closed; only while a_idle is high
close_seq_count                   17      sequences in the block
close_frame_end, close_mark       1, 1    the closing sequence's flags
close_split                       1       closed by the splitter
close_limit_ll, _ml, _of          4 x 3   table log limits in effect for the block
rd_valid, rd_sym                  1, 6    stage A reads symbol rd_sym of all three streams
rd_cnt_ll, _ml, _of               17 x 3  block counts of that symbol, exactly 3 cycles after rd_valid
rd_prev_ll, _ml, _of              11 x 3  stored normalized counts of that symbol, with rd_cnt
counts_done                       1       pulse: stage A has read every count; the front frees the block's banks and field
wb_valid, wb_sym                  1, 6    write-back of normalized counts, one symbol per cycle
wb_en                             3       streams written (bit 0 LL, 1 ML, 2 OF)
wb_norm_ll, _ml, _of              11 x 3  the counts to store
a_idle                            1       stage A holds no block
================================  ======  ============================================================

A symbol outside a stream's alphabet reads as zero. Reads are never refused: the front gives stage A's reads the memory's read port whenever rd_valid is high, and the write-back the write port whenever wb_valid is high.

Stage A to stage B
------------------

Valid/ready handover (hand_valid from stage A, hand_ready from stage B). The data stay constant while hand_valid is high.

================================  ========  ==========================================================
Signal                            Width     Meaning
================================  ========  ==========================================================
hand_seq_count                    17        sequences in the block
hand_flags                        3         {split, mark, frame_end}
hand_mode_ll, _ml, _of            2 x 3     0 predefined, 1 RLE, 2 new table, 3 repeat
hand_log_ll, _ml, _of             4 x 3     table log (modes 2 and 3), else as the descriptor gives it
hand_sym_ll, _ml, _of             6 x 3     RLE symbol (mode 1); largest symbol with a non-zero count (modes 2 and 3)
hand_norm_ll, _ml, _of            583 x 3   normalized counts, symbol s in bits [11s + 10 : 11s], two's complement, zero outside the alphabet
================================  ========  ==========================================================

Stage B to the front
--------------------

``pipe_accept`` (1 bit, registered in stage B) is high when stage A is idle, stage B has at most 184 cycles of work left, and the buffer that the next block will use is free or being streamed with at most 118 read cycles left. The front takes a closing sequence or makes a split only with pipe_accept high, and never takes a second one before close_valid of the first has reached stage A and a_idle has fallen.

Description packer
------------------

``table_desc`` belongs to the stage A group and is instantiated three times inside stage B: ports clk, rst, start (pulse), log[3:0], max_sym[5:0], norm[582:0] (held while busy), word_valid, word_ready, word[31:0] (four bytes, byte 0 in bits [7:0]), done (pulse after the last word), length[6:0] (bytes, valid from done until the next start).

Clock gates
-----------

Every gate is a ``clock_gate`` with its test enable on ``scan_en`` and follows the rules of the specification (Clock gating): at least 8 bits behind a gate, the synchronous reset or a local clear in the enable of every group with a reset value, enables taken from flip-flops, pipeline data loaded only when the stage in front is valid and the stage can move. Groups that the table marks "reset" have a reset value; the others have none and are loaded before they are read. The groups of release 1.1, by unit:

========================  ==============================================  ==================================================
Unit                      Group                                           Enable
========================  ==============================================  ==================================================
chunk_hist                each bank's clock, feeding its counters' gates  a count in that bank, or its clear (reset)
chunk_hist                each symbol's 10-bit counter in each bank       the symbol's code counted in that bank, or the
                                                                          bank's clear (reset); one shared incrementer a bank
sram_rf64x64              macro read clock, macro write clock             rd_en, wr_en in this cycle
sram_rf64x64              read register                                   a read in the cycle before
block_hist                stage 1 and stage 2 of the read pipeline        a read request; stage 1 valid
block_hist                count outputs, stored count of a read           stage 2 valid; stage 2 valid with a read of stage A
block_hist                write-back count, write address and mask        a write-back; a write-back or stage 2 valid
cost_est (entropy_term)   each of the four stages of the six units        the stage in front valid
cost_est                  pass totals, totals term, running sums          the pass start; an injected step at the units'
                                                                          output; the start or a symbol at the output
cost_est                  sum terms, compare operands, block terms        first finish step, second finish step, keep
splitter                  close registers and split total                 a closing sequence, or the decision state
splitter                  sequences since the close                       a close, the decision state, a sequence below 256,
                                                                          or the reset (reset)
counter_core              each event counter                              its event, or the reset (reset)
counter_core              snapshot                                        a capture
config_core               received word                                   a word taken
config_core               working configuration                           a word waiting, or the reset (reset); the
                                                                          boundary condition stays a select
stage_a                   pass registers and log floor                    the start, or a count arriving from the read
stage_a                   read symbol delay                               a read in one of its places
stage_a                   write-back counts                               the write-back running
stage_a (divider)         divisor, quotient and remainder                 the start; the divider running or starting
stage_a (normalizer)      each symbol's normalized count                  the pass or the adjustment writing that symbol, or
                                                                          a correction cycle (the decrement is a select)
stage_a (normalizer)      each symbol's stored count for Repeat_Mode      the pass reading that symbol (gate of release 1.0)
stage_a (normalizer)      each stage of the scaled-count pipeline         the stage in front valid
stage_a (normalizer)      pass sums, largest count and symbol             the start, or the valid count in front
stage_a (normalizer)      decision, loop and partial-pass registers       the decision, a loop cycle, or the partial pass
stage_a (mode choice)     each pipeline stage of the mode costs           the stage in front valid, or holding the total slot
stage_a (mode choice)     running sums and each class sum                 the start, or a valid count in front for that sum
stage_a (mode choice)     block facts                                     the start, a valid count, or the reset (reset)
stage_a (mode choice)     predefined rows and final prices                the last count in stage 3; the finish
stage_a (mode choice)     chosen modes, logs and symbols                  the choice, or the reset (reset)
stage_b_ctrl              block fields (modes, counts, flags, logs)       the handover
table_build               skip mask and threshold above high              set-up step 2
table_build               group skip counts                               set-up steps 3 to 5
table_build               prefix pipelines of the set-up                  the stage in front valid
table_build               keys of each group of sixteen symbols           the group's load at set-up
table_build               next-index counters of each group               the group's load at set-up, or lane stage 5 valid
table_build               each lane pipeline stage, all lanes             the stage in front valid (stages 3 and 7 also at
                                                                          set-up step 4)
table_build               drain word, address and positions               the drain starting or running
symbol_tt                 each pipeline stage                             the pipeline moving with the stage in front valid
table_desc                fetch and field stages                          the packer moving with the stage in front valid
table_desc                bit buffer and output word                      the start, or the packer not idle; the output word
                                                                          keeps a select for a word that waits
transform_arbiter         write register                                  a grant
transform_arbiter         description word counts                         the start, or a description word offered
streamer                  descriptor and each buffer's job                stage B ready to end its block (for a job, into
                                                                          that buffer); the descriptor keeps its load select
streamer                  read sequence; read tags                        a job starting or a read made; the stream active,
                                                                          then the first tag valid
streamer                  each slot's 128-bit data                        a read word arriving for the slot; the first word
                                                                          of a beat replaces the slot, zeros outside it
sram_sp256x64, _x34       macro clock                                     en, an access in this cycle
sram_sp256x64, _x34       read register                                   a read in the cycle before
========================  ==============================================  ==================================================

The assembly-array entries and the handover copies keep the gates of release 1.0. These stay on the free-running clock: port registers, valid bits, state machines and counters that move every cycle; groups under 8 bits; stage A's block registers (total, flags, limits), whose load is the close itself and whose total is read in the start cycle; the kinds and logs for Repeat_Mode, loaded on the handover and confirmation; the splitter's block total and its sequence counters; the read pass counters and valid-up-to registers of ``block_hist``; the ring domain.
