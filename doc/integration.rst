Integration notes
=================

The table stage is delivered as one hard macro, ``fse_table_stage``, which the controller top places four times, once for each compression engine. All four copies come from one GDS and differ only in the value tied to ``engine_id``. Releases 1.1 and 1.2 deliver the same layout, run 26's: release 1.2 rebuilds it from its own commit to the same DEF and signs it off (run 30), so every figure below that names run 26 holds for both.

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

The block is a rectangle of 192.888 um by 289.440 um (the abstract's SIZE and the die; the core spans the die's width and leaves one 0.270 um row free at the north and south edges). The controller top places four copies from the one GDS, each in orientation R0 (N), with the west edge facing its engine's encoder partition:

* No flip or rotation is allowed. The west edge carries the sequence link, the descriptor and the table stream in the encoder partition's pin order, north to south; a flip about the x axis would reverse that order, and a flip about the y axis or any rotation would move these pins off the edge that faces the encoder. The M9 supply pins repeat every 10.8 um with VSS 5.4 um west of each VDD strap, so a flip about the y axis would also put each net where the top's grid expects the other.
* ``engine_id[1:0]`` is the ring address of the copy: tie it to a different constant in each copy, 0 to 3 (engine 0 to 3), with the top's tie cells. The ring compares header bits [12:11] with it (interface document, Register ring). It is a static input: the timing models carry no hold arc for it.
* Every shape of the block lies inside its outline: the GDS, the special nets and pins of the DEF, and the abstract's pins and obstructions (``make check-outline``). The row rails and their vias stop one row inside the north and south edges; the M5 straps, the M9 straps with the supply pins on them, the north-edge pins and the obstructions end on the edges. Copies stacked north to south need only the spacing rules between them; on release 1.0 the rails and their vias reached 23 nm beyond both edges, and the obstructions with them.

Pin order and routing over the block
------------------------------------

``flow/pin_order.txt`` gives every signal pin with its edge and position, and the abstract holds exactly those pins:

* West edge: 223 pins, north to south in the file's order, alternating on M4 and M6: ``seq_*`` (sequence link), ``desc_*`` (descriptor) and ``tbl_*`` (table stream).
* North edge: 74 pins, west to east in the file's order, alternating on M5 and M7: both clocks, both resets, the ring, ``engine_id``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``.
* No signal pin lies above M7; the block's signals use M1 to M7.

The abstract blocks M1 to M8 over the whole block, and M9 everywhere except on the block's supply pins. The top routes no signal over the block, and connects VDD and VSS on M9 only, with straps that lie on the block's supply pins (below). The Pad layer is free.

Clocks and resets
-----------------

``core_clk`` is the buffer fabric's 800 MHz clock. ``ring_clk`` is the register ring's 100 MHz clock and is asynchronous to it. The top delivers each clock with its own tree to the north-edge pin. The port budgets count from the mean clock arrival at the block's port registers, which the timing models include as their clock tree paths and which the table at the end of this document gives per corner. The top's clock tree balances its own sinks against that insertion delay.

Each reset is synchronized inside the block, so the top may drive ``core_rst_n`` and ``ring_rst_n`` from any source and assert either alone (interface document, Resets):

* A core reset alone: ``seq_ready``, ``desc_valid`` and ``tbl_valid`` fall just after the second core_clk edge of the reset and stay low until just after the second edge after it ends, so no transfer is made while the core logic is in reset; every block in the pipeline is lost, Repeat_Mode starts with no stored table, and the counters clear. The ring side keeps its registers and offers its configuration word to the core again, which applies it at the next block boundary.
* A ring reset alone: the configuration registers return to their defaults, words arriving at ``ring_in`` during the reset are dropped, and ``ring_out_valid`` stays low until the second ring_clk edge after the reset ends. The core keeps running and applies the default configuration at its next block boundary.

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

``seq_ready`` depends combinationally on ``seq_data[18:17]`` in the same cycle (interface document, Sequence link). Its budget therefore covers the path from the match finder's flags through the block to the match finder's ready input, and the top must leave that path 1.25 ns less both 450 ps budgets, that is 350 ps, less the clock uncertainty.

The timing models of run 26 (``views/``), read by ``make check-views`` against these budgets from each model's mean clock arrival, give at the slow corner (SS) the worst figures below; every arc meets its budget at SS, TT and FF.

=====================================================  ===============  ================
Arc (SS)                                               Inside           Margin
=====================================================  ===============  ================
``seq_data[17]`` setup to core_clk                     318.4 ps         +139.5 ps
``seq_data[18]`` to ``seq_ready``, combinational       141.5 ps         +168.5 ps
``seq_ready`` clock-to-output, max                     719.7 ps         +342.3 ps
``desc_valid`` clock-to-output, max                    733.9 ps         +278.2 ps
``tbl_data[104]`` clock-to-output, max                 826.0 ps         +186.0 ps
``desc_ready``, ``tbl_ready`` setup                    97.0, 120.2 ps   +311.0, +287.8 ps
``ring_out_valid`` clock-to-output, max                360.3 ps         +4,925.6 ps
=====================================================  ===============  ================

The clock-to-output figures count from the clock pin, so they include the block's clock insertion (the table at the end of this document). Hold is smallest at FF: ``ring_in_valid`` keeps +22.2 ps and ``scan_in[15]`` +32.0 ps against ring_clk, ``seq_data[12]`` +35.6 ps and ``scan_in[3]`` +39.5 ps against core_clk. The minimum period inside the block is 1,192.0 ps at SS against 1,250 ps. The models hold the functional mode; shift-mode timing at the top uses the shift-mode SDC (``make views``). Paths into and out of the SRAM macros rest on their typical-only timing views, so those figures are estimates.

Test
----

The block has 16 scan chains, stitched by location after placement: chains 0 to 14 on ``core_clk`` through ``scan_in[0..14]`` and ``scan_out[0..14]``, and chain 15 on ``ring_clk``. Shift mode holds ``scan_en`` and ``test_mode`` high and runs both clocks at 100 MHz; functional mode holds both low. The scan flip-flops of the kit have only an inverting output, so a chain inverts at every stage, and a bit leaves a chain with an odd number of stages inverted. ``checks/trace_chains.py`` traces the chains of a netlist and writes each flop's chain and position (``--map``), which is the chain description for pattern generation, in the order from ``scan_in`` to ``scan_out``. In the routed netlist of run 26 chains 2, 5, 8, 11 and 14 hold 2,160 flops each and give their data out as shifted in, the other ten core_clk chains hold 2,159 each and give it out inverted, and chain 15 holds 215 and inverts: 32,605 scan flops in all. The project's scan shift check flushes every chain of the routed netlist at 100 MHz and compares every bit. Every clock gate, those of the SRAM macros included, takes ``scan_en`` on its test enable, so in shift mode every flop and macro is clocked on every edge. ``scan_out`` is test data, valid in shift mode only.

Supply and IR drop
------------------

The block's supply pins are M9 straps over the whole height: 18 for VDD and 18 for VSS, 1.6 um wide, each net every 10.8 um, VSS from x = 1.3 um and VDD from x = 6.7 um (centres 2.1 um and 7.5 um). Below M9 the block's own grid runs M8 straps at the same places, M6 and M5 straps every 5.4 um (with three more M5 strap pairs at 2.7 um over the column of histogram macros), and M1 and M2 rails.

The block's static IR drop figure assumes these feed points, which the controller top must provide for the figure to hold: bump-like pads 16 um wide, one every 43.2 um across and every 50 um up for each rail, the first VDD pad centred at x = 12.9 um, y = 30 um, and the VSS pads offset from the VDD pads by 10.8 um across and 25 um up. Each pad joins every M9 strap of its net that lies under it, with three feed points 6 um apart along each strap. On the die that gives 180 VDD points (6 columns of pads) and 60 VSS points (4 columns). ``flow/power_sources.py`` writes the points from the final DEF into the sign-off configuration.

With 2.5 mW for each SRAM macro (an estimate from the requirements) and the workload run's activity, the whole sign-off of run 26 (release 1.1) and that of the same layout in run 30 (release 1.2) measure a static drop of 0.76% on VDD (5.3 mV, at the ML histogram macro's supply pins) and 1.15% on VSS (8.1 mV, at the LL even state-table macro on the south edge), against 1.72% and 2.11% for release 1.0 (run 15), against the limit of 3% per rail; both figures are estimates, since the macros' power is assumed. The drop in the top's grid, from the bumps to these points, adds to the block's; the block takes that share of the chip's drop limit, and the top keeps its own drop within what remains.

Power
-----

On the bench's workload run at the typical corner, the sign-offs of run 26 and run 30 measure 38.7 mW for the block of releases 1.1 and 1.2 (85.3 mW for release 1.0, run 15), with 100% of its pins annotated with activity; the controller's four copies take 154.7 mW. Of the 38.7 mW, 27.5 mW is the assumed 2.5 mW a macro, 4.3 mW the macros' clock power from their Liberty views behind their clock gates, and 6.9 mW the standard cells (the run record of runs 22 to 26 gives the split by group and unit); glitch power is left out, since the activity comes from a run without cell delays. The macros' share rests on the assumed 2.5 mW each and on their typical-only views, so the figure is an estimate.

Memory map
----------

The block holds eleven SRAM macros (three 64x64 register files for the block histograms, six 256x64 for the state tables, two 256x34 for the symbol transforms), none of the withdrawn 128x64 shape. The specification (Memory map) gives each instance, its contents and its addressing; the macros are inside the block and the top sees none of them. Since release 1.1 each macro's clock passes a clock gate in its wrapper, open only in a cycle with an access and in shift mode.

Clock insertion at the port registers
-------------------------------------

The top meets each port group at the clock arrival of the registers that capture its inputs (the first register behind every input port) and launch its outputs (the last register before every output port). The figures below are that clock insertion delay, propagated through the block's clock tree with the extracted parasitics, one timing session per corner with the functional-mode constraints. The arrival of a register is midway between its early and late arrival, as the port budgets count it; with the symmetric on-chip variation derates that is the nominal arrival. The spread from the lowest to the highest is the skew of the port registers, whose limit the sign-off run judges.

``ring_*`` counts the ring's data ports, not ``ring_clk`` and ``ring_rst_n``. The reserved bits ``seq_data[23:19]`` are connected to nothing and have no register; ``seq_data[18:17]`` reach ``seq_ready`` combinationally as well as their registers.

Measured on the routed design of run 26, ``build/flow/final/fse_table_stage.def`` with ``build/flow/final/fse_table_stage.spef``, on 2026-12-21. ``checks/port_clocks.tcl`` measures each corner and writes ``build/checks_sta/port_clocks_SS.txt``, ``_FF.txt`` and ``_TT.txt``; ``checks/port_clocks.py table`` writes this section from them (``make port-clocks-table``). ``make check-port-clocks`` measures again and fails when a port has no register, the clock has no propagated tree, or a group's mean is more than 10 ps from the figure here.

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
     - 288.0
     - 305.4
     - 315.3
   * - ``seq_*`` sequence link
     - core_clk
     - FF
     - 168.4
     - 184.5
     - 191.7
   * - ``seq_*`` sequence link
     - core_clk
     - TT
     - 211.7
     - 227.9
     - 236.1
   * - ``desc_*`` descriptor
     - core_clk
     - SS
     - 289.0
     - 310.9
     - 317.6
   * - ``desc_*`` descriptor
     - core_clk
     - FF
     - 171.2
     - 183.3
     - 186.4
   * - ``desc_*`` descriptor
     - core_clk
     - TT
     - 213.6
     - 229.2
     - 233.6
   * - ``tbl_*`` table stream
     - core_clk
     - SS
     - 289.0
     - 312.3
     - 318.1
   * - ``tbl_*`` table stream
     - core_clk
     - FF
     - 171.2
     - 188.2
     - 191.6
   * - ``tbl_*`` table stream
     - core_clk
     - TT
     - 213.6
     - 232.4
     - 236.7
   * - ``ring_*`` register ring
     - ring_clk
     - SS
     - 82.6
     - 83.5
     - 84.0
   * - ``ring_*`` register ring
     - ring_clk
     - FF
     - 49.5
     - 50.4
     - 51.1
   * - ``ring_*`` register ring
     - ring_clk
     - TT
     - 61.4
     - 62.2
     - 62.8

Registers measured per group: seq 137, desc 73, tbl 526, ring 85.
