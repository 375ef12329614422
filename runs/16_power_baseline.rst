Run 16: power and cells of release 1.0
======================================

Run 16 makes no layout. It reads release 1.0's layout (run 15, commit 0ec5ee1) as the release
run of sign-off left it: the figures of its report, its per-instance power on the workload at TT
(``power/instances.tsv``) and the routed and synthesized netlists of the same build. The tables
come from ``scripts/power_breakdown.py``::

    python3 scripts/power_breakdown.py --report build/signoff/full/report.json \
      --instances build/signoff/full/power/instances.tsv \
      --routed build/flow/final/fse_table_stage.v --synth build/flow/1_synth.v

The netlists are flat. Flip-flops, clock gates and macros keep their unit in their names; every
other cell is counted with the nearest register, gate or macro input that it feeds. Clock-tree,
hold and repair buffers keep rows of their own. A flip-flop whose synthesized name carries an
enable tag (``$_DFFE_``, ``$_SDFFE_``) holds its value by a select.

Power by group
--------------

=============  =======  =====
Group          mW       Share
=============  =======  =====
clock          9.20     10.8%
sequential     16.30    19.1%
combinational  0.72     0.9%
macro          59.05    69.2%
total          85.28    100%
=============  =======  =====

Leakage is 1.46 mW of the total, counted in each group. Of the macros' 59.05 mW, 27.50 mW is
the assumed 2.5 mW a macro and 31.55 mW comes from their Liberty views: 4.43 mW for each
register file and 2.28 mW for each single-port macro, the same on every macro whatever its
accesses, because the views charge their clock pin on every edge. Standard cells take 26.23 mW,
of which 8.69 mW is the clock tree and 16.81 mW the flip-flops and clock gates.

Of the 33,688 flip-flops, 17,618 sit behind the gates of release 1.0 (the assembly-array entries,
the chunk banks, the handover copies) and take 1.24 mW; the 16,070 on the free-running tree take
15.07 mW, about 0.94 uW each.

Power by unit
-------------

=================================  ======  ==========================
Unit                               mW      Of it in flip-flops, gates
=================================  ======  ==========================
SRAM macros (Liberty)              31.553
SRAM macros (assumed)              27.500
clock tree                         8.689
u_stage_b.u_build_*                6.966   6.814
u_stage_a.normalize_*              2.364   2.314
u_stage_a.select                   1.697   1.656
u_chunk_*                          1.130   1.071
u_stage_b.u_streamer               0.755   0.720
u_stage_b.u_desc_*                 0.672   0.661
u_block_*                          0.650   0.625
u_stage_b.u_transform_*            0.453   0.444
u_cost, u_cost.u_merged_*,         1.241   1.205
u_cost.u_chunk_*
u_stage_b.u_buffer                 0.433   0.425
u_stage_a                          0.222   0.218
repair and hold buffers            0.244
u_cnt_core, u_splitter, u_cfg_core 0.406   0.390
all other units                    0.305   0.271
total                              85.28
=================================  ======  ==========================

Within the builders, the assembly-array entries take only 0.57 mW for 11,264 flip-flops. The rest
of the builders' 6.2 mW is in registers loaded at stage B's set-up (keys, next-index counters,
the prefix pipelines of the walk boundaries) and in the lanes' pipelines, all on the free-running
clock although stage B builds for about 140 cycles of each block. The normalized counts
(``entry.value``, 1,331 flip-flops, 1.23 mW) are written once a block, and the mode cost pipelines
of ``select`` run only during the count pass.

Synthesized cells by unit
-------------------------

=======================  ======  =========  ==========  =========  ===========  ===========
Unit                     Cells   Flip-flops Inverters   Adders     Other logic  With a hold
                                                        and xor                 select
=======================  ======  =========  ==========  =========  ===========  ===========
u_stage_b.u_build_*      64,093  19,260     8,868       3,954      30,573       3,189
u_chunk_*                18,862  3,630      4,788       295        10,139       3,630
u_stage_a.normalize_*    17,630  3,708      3,553       1,810      8,554        561
u_stage_a.select         10,328  1,752      1,890       2,409      4,276        819
u_cost (all parts)       7,072   1,247      1,217       1,440      3,167        443
u_block_*                4,373   648        648         171        2,901        243
u_stage_b.u_desc_*       4,141   690        929         106        2,413        409
u_stage_b.u_transform_*  2,904   465        633         67         1,736        465
u_stage_b.u_streamer     2,685   752        481         51         1,394        209
other units              5,995   1,536      1,516       116        2,800        710
total                    138,083 33,688     24,523      10,419     67,953       10,678
=======================  ======  =========  ==========  =========  ===========  ===========

The total also holds 1,295 clock gates (1,283 in the builders), 193 buffers, 11 macros and one tie
cell. The synthesis of this build counts 138,083 cells; sign-off's size check counts 138,072.

What follows from it
--------------------

* The macros' clock pins are the largest single item. A gate in each SRAM wrapper, open only in a
  cycle with an access, removes most of their 31.55 mW on the workload; the figure rests on the
  typical-only views and is reported apart.
* The 16,070 flip-flops on the free-running clock take 15.07 mW, and most of them load in few
  cycles: stage B's set-up registers and lanes, the normalized counts, the mode-cost and
  pricing pipelines, the streamer's slots, the description packers and transform pipelines, the
  SRAM wrappers' read registers. These are gated by their load conditions and stage valids.
* 10,678 flip-flops hold their value by a select. Those in groups of 8 bits or more lose the
  select with a gate. The chunk counters, 3,630 flip-flops with a hold select each and 4,788
  inverters, are the densest group.

The reason for the RTL change of release 1.1 in the specification (RTL freeze) is this record.
