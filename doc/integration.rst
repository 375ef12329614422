Integration notes
=================

The table stage is delivered as one hard macro, ``fse_table_stage``, which the controller top places four times, once for each compression engine. All four copies come from one GDS and differ only in the value tied to ``engine_id``.

Hand-off views
--------------

==============  ==============================================  ==============================
View            File (``make views``)                           Notes
==============  ==============================================  ==============================
GDS             ``build/flow/final/fse_table_stage.gds``        macros merged in
Routed netlist  ``build/flow/final/fse_table_stage.v``          Verilog, scan stitched
Abstract        ``views/fse_table_stage.lef``                   LEF: pins, obstructions,
                                                                M9 supply pins
Timing models   ``views/fse_table_stage_SS.lib``, ``_TT``,      Liberty, one per corner
                ``_FF``
Parasitics      ``build/flow/final/fse_table_stage.spef``       SPEF of the routed block
Constraints     ``build/flow/final/fse_table_stage_func.sdc``,  each mode as the routed
                ``_shift.sdc``                                  block reads it
Pin order       ``flow/pin_order.txt``                          edge, order and bus direction
Memory map      specification, Memory map                       eleven SRAM macros
==============  ==============================================  ==============================

``make views`` builds every view from committed files into ``build/flow/final/``. The abstract and the timing models are also committed in ``views/`` as generated files: ``make views-commit`` copies them there, each names in its first line the script, the make target and the routed layout (the DEF's path and the start of its SHA-256) that it was written from, and sign-off's ``rebuilt`` check holds the committed copies equal to the built ones. The netlist, GDS and SPEF stay in ``build/``. Timing models are written in one session per corner, so that the fast view carries the fast clock-to-output, from the functional-mode SDC without its driving cells. ``make check-views`` reads the views as the top does (``flow/read_views.py``): pins against the pin order, obstructions and supply pins, and each model's port arcs against the port budgets.

Placement at the top
--------------------

* The west edge carries the sequence link, the descriptor and the table stream, from north to south, in the encoder partition's order, on M4 and M6. Place the block with its west edge facing the encoder partition, and route these nets without a flip of the block, because the order is not symmetric.
* The north edge carries both clocks, both resets, the ring, ``engine_id``, ``scan_en``, ``test_mode`` and the scan ports, on M5 and M7.
* Signals use M1 to M7 inside the block. M8 and M9 carry the block's power mesh, and its supply pins are on M9. The top connects VDD and VSS on M9 and must not route signals over the block on M8 or M9.
* The abstract blocks M1 to M8 over the whole block, and M9 everywhere but on its supply pins: 18 VDD and 18 VSS straps, 1.6 um wide, over the whole height, each net every 10.8 um (VSS from x = 1.3 um, VDD from 6.7 um). The top's M9 straps over the block lie on those pins. Pad is free.
* The block's grid straps and their vias reach up to 23 nm beyond its north and south edges, and the abstract's obstructions with them: copies stacked north to south need that much room between them besides the spacing rules.

Clocks and resets
-----------------

``core_clk`` is the buffer fabric's 800 MHz clock. ``ring_clk`` is the register ring's 100 MHz clock and is asynchronous to it. The block's port budgets assume the top delivers each clock with its own tree and counts port timing from the mean clock arrival at the block's registers, which the abstract's timing models include. Each reset is synchronized inside the block, so the top may drive ``core_rst_n`` and ``ring_rst_n`` from any source; each resets only its own domain.

Port budgets
------------

=======================================  =====================  =================
Interface                                Outside the block      Clock
=======================================  =====================  =================
``seq_*`` (both directions)              450 ps                 core_clk
``desc_*``, ``tbl_*`` (both directions)  500 ps                 core_clk
``ring_*``                               4.5 ns                 ring_clk
``scan_in``, ``scan_out`` (shift mode)   4.5 ns                 core_clk, ring_clk
=======================================  =====================  =================

``seq_ready`` depends combinationally on ``seq_data[18:17]`` in the same cycle (interface document, Sequence link). Its budget therefore covers the path from the match finder's flags through the block to the match finder's ready input, and the top must leave that path 1.25 ns less both 450 ps budgets.

Test
----

The block has 16 scan chains, stitched by location after placement: chains 0 to 14 on ``core_clk`` through ``scan_in[0..14]`` and ``scan_out[0..14]``, and chain 15 on ``ring_clk``. Shift mode holds ``scan_en`` and ``test_mode`` high and runs both clocks at 100 MHz. The scan flip-flops of the kit have an inverting output, so each chain inverts at every stage. ``checks/trace_chains.py`` traces the chains of a netlist and writes each flop's chain and position (``--map``), which is the chain description for pattern generation. In the routed netlist of run 10, chains 4, 9 and 14 hold 2,230 flops and give their data out as shifted in; the other core chains hold 2,229 and chain 15 holds 215, and these give it out inverted. The project's scan shift check flushes every chain of that netlist at 100 MHz. Clock gates take ``scan_en`` on their test enable.

Power
-----

The block's static IR drop is held to 3% of the supply per rail, measured from feed points on its M9 straps, at 2.5 mW for each SRAM macro. The drop in the top's own grid adds to the block's, so the top's share of the budget is what remains of the chip's limit after this figure.

Clock insertion at the port registers
-------------------------------------

The top meets each port group at the clock arrival of the registers that capture its inputs (the first register behind every input port) and launch its outputs (the last register before every output port). The figures below are that clock insertion delay, propagated through the block's clock tree with the extracted parasitics, one timing session per corner with the functional-mode constraints. The arrival of a register is midway between its early and late arrival, as the port budgets count it; with the symmetric on-chip variation derates that is the nominal arrival. The spread from the lowest to the highest is the skew of the port registers, whose limit the sign-off run judges.

``ring_*`` counts the ring's data ports, not ``ring_clk`` and ``ring_rst_n``. The reserved bits ``seq_data[23:19]`` are connected to nothing and have no register; ``seq_data[18:17]`` reach ``seq_ready`` combinationally as well as their registers.

Measured on the routed design of run 15, ``build/flow/final/fse_table_stage.def`` with ``build/flow/final/fse_table_stage.spef``, on 2026-12-21. ``checks/port_clocks.tcl`` measures each corner and writes ``build/checks_sta/port_clocks_SS.txt``, ``_FF.txt`` and ``_TT.txt``; ``checks/port_clocks.py table`` writes this section from them (``make port-clocks-table``). ``make check-port-clocks`` measures again and fails when a port has no register, the clock has no propagated tree, or a group's mean is more than 10 ps from the figure here.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Corner
     - Min (ps)
     - Mean (ps)
     - Max (ps)
   * - ``seq_*`` sequence link
     - core_clk
     - SS
     - 282.8
     - 286.2
     - 300.4
   * - ``seq_*`` sequence link
     - core_clk
     - FF
     - 170.5
     - 174.1
     - 183.3
   * - ``seq_*`` sequence link
     - core_clk
     - TT
     - 211.2
     - 214.6
     - 223.9
   * - ``desc_*`` descriptor
     - core_clk
     - SS
     - 282.4
     - 285.8
     - 291.1
   * - ``desc_*`` descriptor
     - core_clk
     - FF
     - 170.3
     - 174.4
     - 177.5
   * - ``desc_*`` descriptor
     - core_clk
     - TT
     - 210.5
     - 214.4
     - 218.2
   * - ``tbl_*`` table stream
     - core_clk
     - SS
     - 286.5
     - 295.0
     - 300.5
   * - ``tbl_*`` table stream
     - core_clk
     - FF
     - 170.1
     - 173.4
     - 184.0
   * - ``tbl_*`` table stream
     - core_clk
     - TT
     - 213.9
     - 217.1
     - 225.1
   * - ``ring_*`` register ring
     - ring_clk
     - SS
     - 82.9
     - 83.8
     - 84.8
   * - ``ring_*`` register ring
     - ring_clk
     - FF
     - 50.0
     - 51.0
     - 52.4
   * - ``ring_*`` register ring
     - ring_clk
     - TT
     - 61.9
     - 62.8
     - 64.0

Registers measured per group: seq 137, desc 73, tbl 526, ring 85.
