Interface of the table stage
============================

The table stage receives one sequence per cycle from the match finder, groups the sequences into Zstandard blocks, and for every block sends one 64-bit block descriptor and, for every stream coded with an FSE table, that table on a 128-bit stream. Configuration and counters are reached over the controller's register ring. This document gives what can be seen at the ports and in the registers, precisely enough to verify the block from outside.

All core-side ports are sampled and driven on the rising edge of ``core_clk``. All ring ports belong to ``ring_clk``. A transfer on a valid/ready port happens at a rising edge where both valid and ready are high. Once raised, ``desc_valid`` and ``tbl_valid`` stay high, with their data unchanged, until the transfer.

Ports
-----

=================  ====  =====  ==========  =====================================================
Port               Dir   Width  Clock       Function
=================  ====  =====  ==========  =====================================================
core_clk           in    1                  800 MHz core clock
core_rst_n         in    1      async       core reset, low active, synchronized inside
ring_clk           in    1                  100 MHz ring clock, asynchronous to core_clk
ring_rst_n         in    1      async       ring reset, low active, synchronized inside
seq_valid          in    1      core_clk    a sequence is offered
seq_ready          out   1      core_clk    the sequence is taken
seq_data           in    24     core_clk    codes and framing flags
desc_valid         out   1      core_clk    a block descriptor is offered
desc_ready         in    1      core_clk    the descriptor is taken
desc_data          out   64     core_clk    block descriptor
tbl_valid          out   1      core_clk    a table beat is offered
tbl_ready          in    1      core_clk    the beat is taken
tbl_last           out   1      core_clk    last beat of a block's tables
tbl_data           out   128    core_clk    table beat
ring_in_valid      in    1      ring_clk    a word arrives from the previous ring node
ring_in_data       in    16     ring_clk    ring word
ring_out_valid     out   1      ring_clk    a word leaves to the next ring node
ring_out_data      out   16     ring_clk    ring word
engine_id          in    2      static      ring address of this engine, tied at the controller top
scan_en            in    1      static      scan shift enable, 0 in functional mode
test_mode          in    1      static      test mode, 0 in functional mode
scan_in            in    16     both        scan chain inputs (chains 0 to 14 on core_clk, 15 on ring_clk)
scan_out           out   16     both        scan chain outputs
=================  ====  =====  ==========  =====================================================

Data ports. ``desc_data`` and ``tbl_data`` carry a value only in a cycle with their valid high; in other cycles they may show an earlier beat or descriptor, and the encoder must not use them.

Scan ports. With ``scan_en`` high, each chain shifts one flop per rising edge of its clock (chains 0 to 14 on core_clk, chain 15 on ring_clk, both at 100 MHz in shift mode), from ``scan_in[i]`` to ``scan_out[i]``. The kit's scan flop has only an inverted output, so a bit leaves a chain with an odd number of flops inverted. ``scan_out[i]`` is test data: it shows the state of the last flop of chain i, a data register without reset, so outside shift mode its value is undefined, and it may be unknown after reset. The chains' lengths and order are those of the routed netlist; the integration notes say how to read them.

Sequence link
-------------

=========  ===========  ===========================================================
Bits       Field        Meaning
=========  ===========  ===========================================================
[5:0]      ll_code      literal-length code, 0 to 35
[11:6]     ml_code      match-length code, 0 to 52
[16:12]    of_code      offset code, 0 to 31
[17]       frame_end    the block closes after this sequence, and the frame ends
[18]       mark_128k    the block closes after this sequence (128 KiB of source)
[23:19]    reserved     sent as zero; from release 1.4 a set bit is recorded in LINK_STATUS
=========  ===========  ===========================================================

A sequence with ``frame_end`` or ``mark_128k`` set is a closing sequence. A literal-length code above 35 is counted as 35, and a match-length code above 52 as 52. The match finder never sends such codes; from release 1.4 the core records them in LINK_STATUS (Link status).

``seq_ready`` is low in exactly these cases:

* during and shortly after a core reset, as given under Resets;
* for a closing sequence (decoded from ``seq_data`` in the same cycle) while the table pipeline cannot finish one more block within the latency bound and no split is open. The conditions are listed under Closing sequence against a busy pipeline and Closing sequence after a split.

``seq_ready`` is therefore combinational from ``seq_data[18:17]`` and ``seq_valid`` has no effect on it. ``seq_valid`` and ``seq_data`` may change in any cycle, also while a closing sequence is refused; only a transfer counts, and a sequence that is not taken belongs to no block (STALLS counts the cycles in which one is offered and refused). A sequence that is not a closing sequence is never refused outside reset, so a match finder that offers one sequence per cycle has every one taken, except for the closing sequence of a block that follows the previous one too closely.

Block descriptor
----------------

One descriptor is sent for every block, in block order.

=========  ==============  ===================================================================
Bits       Field           Meaning
=========  ==============  ===================================================================
[1:0]      ll_mode         0 Predefined_Mode, 1 RLE_Mode, 2 FSE_Compressed_Mode, 3 Repeat_Mode
[3:2]      ml_mode         as ll_mode
[5:4]      of_mode         as ll_mode
[9:6]      ll_log          table log: the table's for modes 2 and 3, 6 for mode 0, 0 for mode 1
[13:10]    ml_log          as ll_log (mode 0: 6)
[17:14]    of_log          as ll_log (mode 0: 5)
[34:18]    seq_count       number of sequences in the block, 1 to 131071
[41:35]    ll_field        RLE symbol in mode 1, description length in bytes in modes 2 and 3, else 0
[48:42]    ml_field        as ll_field
[55:49]    of_field        as ll_field
[56]       by_frame_end    the block was closed by a sequence with frame_end
[57]       by_mark         the block was closed by a sequence with mark_128k
[58]       by_split        the block was closed by the splitter at a chunk end
[63:59]    block_index     number of descriptors sent since the core reset, modulo 32 (the first is 0)
=========  ==============  ===================================================================

Exactly one of bits 56 and 58 is set, or bit 57 alone, or bits 56 and 57 together when the closing sequence carried both flags.

Table stream
------------

For each block, the stream carries one section group for every stream whose mode is 2 or 3, in the order literal lengths, match lengths, offsets. A block whose three modes are 0 or 1 sends no beat. ``tbl_last`` is high on the last beat of a block. A group holds three sections, in this order:

#. The FSE table description (RFC 8878, section 4.1.1), as many beats as its length in bytes needs. Byte i of the description is in bits ``[8*(i%16)+7 : 8*(i%16)]`` of beat ``i/16``. Unused bytes of the last beat are zero.
#. The state table, N/8 beats for a table of N states. Entry i is in bits ``[16*(i%8)+15 : 16*(i%8)]`` of beat ``i/8``. Entry values are defined in the specification (State table).
#. The symbol transforms, one 34-bit word per symbol of the stream's whole alphabet (36, 53 and 32 words), three to a beat. Word k is in bits ``[34*(k%3)+33 : 34*(k%3)]`` of beat ``k/3``. Bits [127:102] are zero, and unused word slots are zero: the third slot, bits [101:68], of the last beat of the match-length and offset transforms. A word holds deltaFindState in bits [33:22] (two's complement) and deltaNbBits in bits [21:0].

The table stream of a block may start before, together with or after its descriptor. A block's stream ends when its ``tbl_last`` beat is transferred; the empty stream of a block without tables ends when the stream of the block before it has ended. The descriptor of a block is never offered before the descriptor of the previous block has been taken, and the stream of a block never starts before the stream of the previous block has ended. The descriptor may run ahead of the stream by at most one block, and every block counts, a block without tables included: the descriptor of a block is offered only after the stream of the block two before it has ended.

Block close
-----------

A block closes in one of three ways:

* after a sequence with ``frame_end``;
* after a sequence with ``mark_128k``;
* at the end of a chunk, when the splitter finds that coding the chunk as the start of a new block is cheaper (by_split). A split is only made 256 or more sequences after the previous close, and never without room in the table pipeline (below). A split block holds every sequence up to the end of the chunk before the one priced; the priced chunk starts the next block. A closing sequence that follows soon after a split can cancel it (below); the split block then never leaves the table stage.

Latency. For every block, the descriptor is valid (``desc_valid`` rises) at most 400 core_clk cycles after the closing event, provided that the encoder takes each earlier descriptor and table beat in the cycle it is offered. The closing event is the transfer of the closing sequence, or for a split, the split decision. The decision is internal: it follows the pricing of the chunk, at least 55 and at most 68 cycles after the transfer of the chunk's last sequence, so a figure measured from that transfer overstates a split block's latency by the pricing time. The bound holds for a merged block too, counted from its closing sequence.

Where requests meet
-------------------

Closing sequence against a busy pipeline
  A closing sequence is refused (``seq_ready`` low in that cycle), unless a split is open (Closing sequence after a split), unless all three of these hold: stage A of the table pipeline is idle; stage B has at most 184 cycles of work left; and the table buffer that the block will use is free, or is being streamed with at most 118 read cycles left. It is taken in the first cycle in which they hold. The same conditions decide whether a split is made: when they fail at a chunk end whose pricing asks for a split, the chunk is folded into the open block instead, and no sequence is refused.

Split decision against a close
  A closing sequence that arrives while a chunk is being priced ends the block, and the chunk being priced stays in the closing block. The split decision is then dropped. This includes a closing sequence in the cycle of the split decision: the decision is not made.

Closing sequence after a split
  A split stays open from the cycle after its decision until it is confirmed, in the first cycle in which a closing sequence would be taken by the rule above, or when stage B has finished the split block, whichever comes first. A closing sequence of either kind offered while a split is open is taken in that cycle, and cancels the split: the split block and the block after it become one block, closed by that sequence, with the sum of their sequence counts, ``by_split`` clear and the closing sequence's flags. The merged block stays within 128 KiB of source, because the match finder raises ``mark_128k`` within 128 KiB of source since its previous mark or frame start. The split block sends no descriptor and no table beat, is not counted in BLOCKS or SPLITS, and does not change what Repeat_Mode refers to; ``block_index`` of the merged block follows the previous descriptor's. The merged block's descriptor is valid at most 400 cycles after its closing sequence. Once the split is confirmed, a closing sequence is taken or refused by the rule above. Before the confirmation a closing sequence cancels the split, and a confirmation by the rule means that the rule holds, so a closing sequence that follows a split is refused only after a confirmation by stage B, while the rule still fails on the buffer condition: the stream of an earlier block is still busy, because ``desc_ready`` or ``tbl_ready`` held it back or because the blocks before the split were short enough to fill it.

Close during a fold or a first-chunk write
  The closing block still contains exactly its own sequences. The specification describes how the counts are taken (Block counts at a close).

Drain against stream on a table memory
  The state-table memories have one port. Writes of the block being built always win, and the streamer waits. The order of beats on the table stream is unchanged.

Ring write against a block boundary
  A configuration write on the ring reaches the core by a handshake, and the core applies the newest word it holds at each block boundary. A block boundary is the cycle after the transfer of a closing sequence and each later cycle up to the transfer of the next block's first sequence, as is each cycle from a core reset up to the first sequence; while the open block has no sequence, the core therefore applies a word at once. A word that the core holds at an edge before the transfer of the next block's first sequence applies to that block, even when that sequence follows the closing sequence at once; the closing block keeps the configuration it had. Every block uses one configuration from its first sequence to its close. A split never changes the configuration, because the new block already holds the priced chunk, so a word that arrives during a run of split blocks is applied at the next close by a closing sequence. A read of a configuration register returns the value last written, which the core uses from the next block boundary on. After a core reset the core uses the default configuration until it takes the ring side's first offer (Resets).

  Arrival bound. Let W be the rising edge of ``ring_clk`` at which the data word of a configuration write (to CHUNK_SIZE, TABLE_LOG, SPLIT_PENALTY or CONTROL) is sampled at ``ring_in``. The core holds the new word, ready to apply it at the next block boundary, at the latest at the fourth rising edge of ``core_clk`` after edge W + 8: within 8 ring_clk cycles plus 4 core_clk cycles of edge W, provided that neither domain is reset in between. With no handshake in flight the bound is 1 ring_clk cycle plus 4 core_clk cycles. The bounds arise from the stages of the four-phase handshake, at the clocks of this interface, where four core_clk cycles are shorter than one ring_clk cycle:

  * Ring-side register. At edge W the write sets the ring side's pending flag. At edge W + 1 the ring side loads the registers' word into its offer register and raises its request.
  * Request synchronizer. The request passes two flip-flops on ``core_clk``: the first takes it at the first core_clk edge after it rises, the second at the next edge.
  * Capture. At the next core_clk edge the core loads the offer into its received word and raises its acknowledge. With no handshake in flight, the word is held at the third core_clk edge after edge W + 1.
  * Handshake in flight. The write waits longest when the ring side loads an earlier word into its offer at edge W itself: the new word then waits for that handshake to finish. The core takes the earlier word at the third core_clk edge after edge W, before edge W + 1. The acknowledge passes two flip-flops on ``ring_clk`` (edges W + 1 and W + 2), and the ring side drops its request at edge W + 3. The core sees the request fall through its synchronizer and drops its acknowledge at the third core_clk edge after edge W + 3, before edge W + 4. The ring side's synchronizer takes the low acknowledge at edges W + 4 and W + 5, and at edge W + 6 the ring side loads the new word and raises its request, which the core takes at the third core_clk edge after edge W + 6: 6 ring_clk cycles plus 3 core_clk cycles.
  * Synchronizer uncertainty. A synchronizer's first flip-flop may take a level that changes close to its edge only one edge later. This adds one ring_clk cycle at each of the two crossings into the ring side and one core_clk cycle at the last crossing into the core. At the two earlier crossings into the core the extra core_clk cycle ends before the next ring_clk edge and adds nothing. Hence 8 ring_clk cycles plus 4 core_clk cycles, and 1 ring_clk cycle plus 4 core_clk cycles with no handshake in flight.

  A write that arrives while an offer is in flight is kept in the registers and goes with the next offer, so the bound is counted from each write's own data word. A write to a read-only or unused address starts no handshake. The word is applied at the next block boundary after it arrives, as stated above.

Descriptor and table stream back-pressure
  While ``desc_ready`` or ``tbl_ready`` is held low, the pipeline fills and then refuses closing sequences by the rule above. Ordinary sequences are still taken, and blocks grow up to the next closing sequence, so no block is lost.

Resets
------

Each reset acts on its own clock domain and leaves the other domain running.

Power-up. ``ring_rst_n`` must be low from power-up at least until after the third rising edge of ``ring_clk`` (it is sampled low at the first three edges), so that the ring side's reset has acted before the core takes any configuration word. Both clocks may run from power-up, and either reset may otherwise have any length. The core takes no configuration word while ``ring_rst_n`` is low, nor until it has seen the pin high for three core_clk cycles (its two-flop synchronizer of the pin adds two or three core_clk cycles to each change), so every block boundary until the ring side's first offer arrives applies the default configuration.

Core reset. Let E0 be the first rising edge of ``core_clk`` at which ``core_rst_n`` is sampled low, and E1 the first later edge at which it is sampled high. ``seq_ready``, ``desc_valid`` and ``tbl_valid`` fall just after edge E0 + 1 and stay low until just after edge E1 + 1, so no sequence, descriptor or beat is transferred at edges E0 + 2 to E1 + 1. A transfer at edge E0 + 1 or earlier completes as usual, and its block is then lost with the rest of the core's state. ``seq_ready`` rises just after edge E1 + 1 while nothing refuses, so a sequence offered then is taken at edge E1 + 2. After a core reset the core has no open block, no block in its pipeline, no table in effect for Repeat_Mode, all counters at zero, and the default configuration until it takes the ring side's first offer: every block boundary in between applies the default configuration, including a boundary while the ring side cannot answer because it is held in its own reset. The ring side offers its registers' value again without any ring access. The core takes no offer before edge E1 + 7, because its synchronizer of ``ring_rst_n`` restarts with the core reset, and it holds the value that the registers have at E1 at the latest at the fourth rising edge of ``core_clk`` after the eighth rising edge of ``ring_clk`` after edge E1 + 7: within 8 ring_clk cycles plus 11 core_clk cycles of edge E1. The word waits longest when the offer in flight at E1 holds an earlier word, written over before E1: the core takes that word at E1 + 7, and the registers' word follows as after a handshake in flight (Ring write against a block boundary, Arrival bound), counted from the first ring_clk edge after E1 + 7: 7 ring_clk cycles plus 4 core_clk cycles. A configuration word that the core received before the core reset is never applied after it; each word that it takes after the core reset is applied at the next block boundary after it arrives, as a ring write is.

Ring reset. Let R0 be the first rising edge of ``ring_clk`` at which ``ring_rst_n`` is sampled low, and R1 the first later edge at which it is sampled high. ``ring_out_valid`` falls just after edge R0 + 1 and stays low until just after edge R1 + 2 at the earliest; words arriving at ``ring_in`` at edges R0 + 1 to R1 + 1 are dropped, and a word at edge R1 + 2 is passed on as usual. The configuration registers return to their defaults. The ring side makes its first offer at edge R1 + 5, once its synchronizers have run for three ring_clk cycles after its reset, with the registers' value: the defaults, or a write whose data word arrived before that edge. The core has dropped any acknowledge by then and holds the word at the latest at the fourth rising edge of ``core_clk`` after edge R1 + 5, within 5 ring_clk cycles plus 4 core_clk cycles of edge R1, whatever handshake was in flight at the reset, and applies it at the next block boundary. The core keeps running throughout.

Register ring
-------------

The ring carries 16-bit words. Every node passes each word on one ring_clk cycle later. A transaction is two consecutive valid words, a header followed by a data word.

Header word
  =======  ========  =============================================================
  Bits     Field     Meaning
  =======  ========  =============================================================
  [15]     header    1 in a header word
  [14]     write     1 write, 0 read
  [13]     done      0 when sent; set by the addressed node
  [12:11]  engine    the engine addressed, compared with ``engine_id``
  [10:8]   reserved  passed unchanged
  [7:0]    address   register address
  =======  ========  =============================================================

A valid word with bit 15 set is a header. The next valid word after a header is its data word, whatever its bit 15. The addressed node (engine equal to ``engine_id``, done clear) sets done, performs a write with the data word, or replaces the data word by the register's value on a read. Other words, and words addressed elsewhere, are passed unchanged. A write to a read-only or unused address only sets done. A read of an unused address returns zero.

Registers
  ========  =============  ======  =======  ===========================================================
  Address   Name           Access  Reset    Contents
  ========  =============  ======  =======  ===========================================================
  0x00      ID             R       0x5EF7   identification
  0x01      CHUNK_SIZE     RW      512      [9:0] sequences per chunk, 256 to 512; the written 16-bit value is clamped to 256 to 512
  0x02      TABLE_LOG      RW      0x0899   [3:0] literal-length, [7:4] match-length, [11:8] offset table log limits; 6 to 9, 6 to 9 and 5 to 8, clamped
  0x03      SPLIT_PENALTY  RW      1024     [15:0] bits added to the cost of separate coding
  0x04      CONTROL        RW      1        [0] split enable
  0x0F      REVISION       R       1        design revision; 1 from release 1.4 (reads 0 on earlier releases)
  0x10      BLOCKS         R       0        descriptors sent, modulo 2^16
  0x11      SPLITS         R       0        descriptors sent with by_split set, modulo 2^16
  0x12      SEQ_LO         R       0        sequences taken, bits [15:0]
  0x13      SEQ_HI         R       0        sequences taken, bits [31:16]
  0x14      STALLS         R       0        cycles with seq_valid high and seq_ready low, modulo 2^16; in a core reset, cycles up to edge E1 + 1 (Resets) are not counted
  0x15      LINK_STATUS    R       0        sticky link flags from release 1.4: [0] ll_code above 35, [1] ml_code above 52, [2] a reserved bit (23 to 19) set
  ========  =============  ======  =======  ===========================================================

Unused bits read as zero. A write to a configuration register (0x01 to 0x04) reaches the core within 8 ring_clk cycles plus 4 core_clk cycles of its data word, and the core applies it at the next block boundary (Ring write against a block boundary). The counters are kept in the core and copied to the ring side by a handshake, so a read returns a value that the core held within the 12 ring_clk cycles before the read's data word arrives. A core reset clears the counters; from edge E0 until 12 ring_clk cycles after edge E1 (Resets) a read may return a value from before the reset. A ring reset clears the ring side's copy; in the 12 ring_clk cycles after edge R1 a read may return zero or a value that the core held before R1. A read of SEQ_LO also captures SEQ_HI from the same copy. A read of SEQ_HI returns the value captured by the last SEQ_LO read, zero after a ring reset until the next SEQ_LO read; a core reset leaves it.

Link status (from release 1.4)
  The sequence link's contract excludes a literal-length code above 35, a match-length code above 52 and a set reserved bit (``seq_data[23:19]``). The core clamps such codes as before, counting them as 35 and 52, and also records them in LINK_STATUS. A sequence taken at a core_clk edge (``seq_valid`` and ``seq_ready`` high) sets bit 0 when ``seq_data[5:0]`` is above 35, bit 1 when ``seq_data[11:6]`` is above 52, and bit 2 when any of ``seq_data[23:19]`` is set. A refused sequence (``seq_valid`` high, ``seq_ready`` low) sets nothing, whatever its bits. A set bit stays set until a core reset, across blocks, frames and ring resets.

  The flags are kept in the core and reach the ring side with the counters, in the same handshake. A read of LINK_STATUS whose data word arrives 12 ring_clk cycles or more after the edge that took the sequence returns the bit set; an earlier read may return it clear. A core reset clears the flags in the core, and a read in the 12 ring_clk cycles after E1 may still return the flags from before the reset; later reads return them clear until a new sequence sets one. A ring reset alone clears the ring side's copy: a read in the 12 ring_clk cycles after ``ring_rst_n`` is sampled high may return zero, and later reads return the core's flags again. REVISION and LINK_STATUS are read-only, so a write to either only sets done.
