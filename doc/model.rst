Reference model
===============

The reference model (``model/fse_model.py``) computes what the table stage sends for a list of sequences: the descriptor of every block and the beats of its table stream, bit for bit. It follows the specification step by step in plain Python 3 with the standard library only, so that the testbench can compare the RTL against it and a reader can run any rule of the specification on a case of their own.

What it covers
--------------

=========================  ==================================================================
Part                       Functions
=========================  ==================================================================
Pricing and splitting      ``log_fixed`` (L), ``entropy_term`` (E), ``cost``, ``chunk_prices``, ``split_wanted``
Table log                  ``table_log``, ``reciprocal``
Normalization              ``scaled_counts`` (low-probability rule), ``correct`` (including the pass loop)
Modes                      ``distribution_cost``, ``new_table_cost``, ``choose_mode``, ``choose_stream``, ``update_stored``
Tables                     ``spread``, ``state_table``, ``state_table_by_lanes``, ``symbol_transforms``, ``describe``
Outputs                    ``pack_descriptor``, ``unpack_descriptor``, ``group_beats``, ``block_beats``
Blocks                     ``TableStage``, ``run_blocks``
=========================  ==================================================================

``run_blocks`` takes sequences as ``(ll, ml, of, frame_end, mark)`` tuples or as 24-bit ``seq_data`` words. It counts chunks from each block's start, prices each chunk after the first against the open block, closes blocks on the framing flags and on splits, and keeps the Repeat_Mode state of each stream across blocks (cleared by a frame end). A configuration can be given per block. ``Normalized.passes`` records how many correction passes a stream needed.

``state_table_by_lanes`` builds the state table the way ``table_build`` does, in position order with the step inverse, the skip mask and the walk ranges. It must equal ``state_table`` for every table.

From the command line the model reads one ``seq_data`` word in hexadecimal per line and prints one ``desc`` line per block and one ``beat`` line per table beat with its ``tbl_last`` bit:

.. code-block:: text

   python3 model/fse_model.py tests/cases/NAME.hex --chunk-size 512 --table-log 0x899 --cancel-window 80

Self-check
----------

``make model-check`` runs ``model/check_model.py``, which takes a few seconds and ends with the line ``N passed, 0 failed``. The checks decode everything from the outside, as an RFC 8878 decoder would:

* Every description is parsed back into normalized counts following RFC 8878 section 4.1.1. The counts must equal the model's, the decoder must use exactly the description's bytes, and the padding bits must be zero.
* A decoding table is built from the parsed counts alone. Random symbol streams are FSE-coded with the model's state table and symbol transforms, as the zstd encoder does, and must decode back to the same symbols with every bit used.
* Normalized counts keep a cell for every used symbol and none for an unused one, and sum to the table size.
* The cases include a few hundred random distributions, every table log from 5 to 9, many low-probability symbols, the ML correction case (codes 0 to 29 counted 186 times and 30 to 50 once, 5,601 sequences, log 9), the predefined distributions against the decoding tables of RFC 8878 appendix A, RLE blocks and clamped codes.
* Block workloads check splits (at the penalty threshold, refused, dropped by a close during pricing, and cancelled by a close while open: at the window's first and last sequence and one after it, with a merged block equal to the block made when the split is refused, and with a chunk end inside the window folded), the Repeat_Mode rules, the descriptor fields and the table stream layout. The codes of every block are coded with the tables taken from the beats and must decode back.

``make model-fault`` runs the check with ``--inject-fault``, which corrupts entry 0 of every state table, and passes only when the check fails.

What it leaves out
------------------

The model has no notion of cycles. It does not model latency, the admission rule (``pipe_accept``), back-pressure on the descriptor and the table stream, resets, the register ring or the configuration handshake. The testbench brings these in through three parameters of ``run_blocks``. ``accept`` tells whether a split can be made at a given chunk end, and ``decision_delay`` gives the number of sequences taken while a chunk is priced, so that a close in that window keeps the chunk in the closing block. ``cancel_window`` gives the number of sequences after a split decision during which the split stays open (a number, or a function of the block index and the decision's sequence index; 0, the default, confirms every split at once). A closing sequence of either kind inside that window cancels the split: the split block and the next one become one block closed by it, with the sum of their counts, the closing sequence's flags and the split block's index. The split block is built only at its confirmation, so a cancelled one never changes the Repeat_Mode state, and a chunk end inside the window is folded, because the admission rule fails while a split is open. A configuration change is given per block, at the block boundary where the core applies it; a split is no boundary, so the block after a split keeps the split block's configuration.

Two points are taken as follows. The first descriptor after a reset has ``block_index`` 0. In the correction, the largest symbol is the one with the largest count, the lowest on a tie (specification, Stage A).
