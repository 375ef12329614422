Integration notes
=================

The table stage is delivered as one hard macro, ``fse_table_stage``, which the controller top places four times, once for each compression engine. All four copies come from one GDS and differ only in the value tied to ``engine_id``. Release 1.4 delivers the ECO layout: release 1.3's routed layout (run 35's, which run 37 released) with changes in the metal layers M1 to M7 and the vias V1 to V6 only (specification, ECO of release 1.4). For the top it adds two read-only ring registers, REVISION at 0x0F and LINK_STATUS at 0x15 (interface document, Registers and Link status); the timing models gain five input arcs, on ``seq_data[23:19]``, which release 1.3 left unread (Port budgets); and nine new registers join five of the scan chains, which changes their lengths and parities (Test). The ports, pin order, outline, supply pins and feed points are release 1.3's, and so is the placement: the ECO adds, removes, moves and resizes no cell, and leaves M8 and M9 as they were. Release 1.3 delivered run 35's layout, which carries spare cells for metal-only ECOs (Spare cells, below); releases 1.1 and 1.2 delivered run 26's, with the same ports, pin order, outline, supply pins and feed points. Every figure below names the layout and the run that made it.

Hand-off views
--------------

==============  =================================================  ==============================
View            File (``make eco-views``)                          Notes
==============  =================================================  ==============================
GDS             ``build/eco/final/fse_table_stage.gds``            macros merged in
Routed netlist  ``build/eco/final/fse_table_stage.v``              Verilog, scan stitched
Abstract        ``views/eco/fse_table_stage.lef``                  LEF: pins, obstructions,
                                                                   M9 supply pins
Timing models   ``views/eco/fse_table_stage_SS.lib``, ``_TT``,     Liberty, one per corner
                ``_FF``
Parasitics      ``build/eco/final/fse_table_stage.spef``           SPEF of the routed block
Constraints     ``build/eco/final/fse_table_stage_func.sdc``,      each mode as the routed
                ``_shift.sdc``                                     block reads it
Pin order       ``flow/pin_order.txt``                             edge, order and bus direction
Memory map      specification, Memory map                          eleven SRAM macros
==============  =================================================  ==============================

``make eco-views`` builds every view of release 1.4 from committed files into ``build/eco/final/``: it rebuilds release 1.3's layout, stops unless its DEF has run 35's SHA-256, and draws the ECO on it (specification, ECO of release 1.4). The abstract and the timing models are also committed in ``views/eco/`` as generated files, apart from release 1.3's: ``make eco-views-commit`` copies them there, each names in its first line the script, the make target and the routed layout that it was written from (``build/eco/final/fse_table_stage.def``, SHA-256 ``085cea2829325f1b``...), and the ECO sign-off's ``rebuilt`` check holds the committed copies equal to the built ones. The netlist, GDS and SPEF stay in ``build/``. Timing models are written in one session per corner, so that the fast view carries the fast clock-to-output, from the functional-mode SDC without its driving cells. ``make check-views-eco`` reads the views as the top does (``flow/read_views.py``): pins against the pin order, obstructions and supply pins, and each model's port arcs against the port budgets.

Release 1.3's views stay as they were: the abstract and timing models in ``views/``, and ``make views`` still builds all of release 1.3's views from the same committed files into ``build/flow/final/`` (``make check-views`` reads them).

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

* A core reset alone: ``seq_ready``, ``desc_valid`` and ``tbl_valid`` fall just after the second core_clk edge of the reset and stay low until just after the second edge after it ends, so no transfer is made while the core logic is in reset; every block in the pipeline is lost, Repeat_Mode starts with no stored table, and the counters clear, and from release 1.4 the LINK_STATUS flags with them. The ring side keeps its registers and offers its configuration word to the core again, which applies it at the next block boundary.
* A ring reset alone: the configuration registers return to their defaults, words arriving at ``ring_in`` during the reset are dropped, and ``ring_out_valid`` stays low until the second ring_clk edge after the reset ends. The core keeps running and applies the default configuration at its next block boundary. From release 1.4 the ring side's copy of LINK_STATUS clears too, so a read in the 12 ring_clk cycles after the reset may return zero (interface document, Link status).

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

The timing models of release 1.4 (``views/eco/``, from the ECO layout), read as ``make check-views-eco`` reads them against these budgets from each model's mean clock arrival, give at the slow corner (SS) the worst figures below; every arc meets its budget at SS, TT and FF.

=====================================================  ===================  ===================
Arc (SS)                                               Inside               Margin
=====================================================  ===================  ===================
``seq_data[17]`` setup to core_clk                     306.0 ps             +150.0 ps
``seq_data[18]`` to ``seq_ready``, combinational       134.0 ps             +176.0 ps
``seq_ready`` clock-to-output, max                     701.6 ps             +362.4 ps
``desc_data[58]`` clock-to-output, max                 623.3 ps             +390.7 ps
``tbl_valid`` clock-to-output, max                     731.2 ps             +282.8 ps
``desc_ready``, ``tbl_ready`` setup                    100.8, 156.7 ps      +305.1, +249.2 ps
``ring_out_valid`` clock-to-output, max                432.0 ps             +4,855.6 ps
``seq_data[23:19]`` setup to core_clk (new)            -33.9 to -2.6 ps     +458.5 to +489.9 ps
``seq_data[23:19]`` hold to core_clk (new)             141.4 to 161.8 ps    +134.2 to +154.6 ps
=====================================================  ===================  ===================

The clock-to-output figures count from the clock pin, so they include the block's clock insertion (the table at the end of this document). Hold is smallest at FF: ``ring_in_data[7]`` keeps +24.2 ps and ``scan_in[15]`` +27.8 ps against ring_clk, ``scan_in[14]`` +41.8 ps and ``seq_data[17]`` +43.7 ps against core_clk. The minimum period inside the block is 1,164.6 ps at SS against 1,250 ps. The models hold the functional mode; shift-mode timing at the top uses the shift-mode SDC (``make eco-views``). Paths into and out of the SRAM macros rest on their typical-only timing views, so those figures are estimates.

**New arcs.** Release 1.3's models carried no arc on ``seq_data[23:19]``, which nothing read. In release 1.4 each of these bits has a port buffer on a spare cell and feeds the LINK_STATUS flag for a set reserved bit, so each model has a setup and a hold arc to core_clk on each bit, under the 450 ps budget of the sequence link like the other ``seq_data`` bits. Each arc meets its budget at every corner, at SS and FF by these margins:

==================  ======================  ======================  ======================  ===============
Input               Setup (SS), margin      Hold (SS), margin       Hold (FF), margin       Capacitance
==================  ======================  ======================  ======================  ===============
``seq_data[19]``    -2.6 ps, +458.5 ps      141.4 ps, +154.6 ps     105.2 ps, +70.1 ps      2.9 fF
``seq_data[20]``    -3.1 ps, +459.0 ps      143.6 ps, +152.4 ps     106.1 ps, +69.1 ps      2.7 fF
``seq_data[21]``    -12.1 ps, +468.1 ps     154.4 ps, +141.6 ps     110.9 ps, +64.3 ps      3.4 fF
``seq_data[22]``    -13.6 ps, +469.6 ps     157.5 ps, +138.5 ps     112.5 ps, +62.7 ps      3.0 fF
``seq_data[23]``    -33.9 ps, +489.9 ps     161.8 ps, +134.2 ps     112.3 ps, +62.9 ps      5.8 fF
==================  ======================  ======================  ======================  ===============

The capacitance is the pin's at SS in the models. Each of these pins drives a wire to its buffer in one of the two spare clusters by the west edge (``spare_c0r10``, ``spare_c0r11``), up to 32 um away for ``seq_data[23]``, so it loads the top's driver about five to ten times as much as another ``seq_data`` bit (0.53 to 0.63 fF). A match finder that keeps to its contract sends these bits as zero, and nothing changes for it.

Test
----

The block has 16 scan chains, stitched by location after placement: chains 0 to 14 on ``core_clk`` through ``scan_in[0..14]`` and ``scan_out[0..14]``, and chain 15 on ``ring_clk``. Shift mode holds ``scan_en`` and ``test_mode`` high and runs both clocks at 100 MHz; functional mode holds both low. The scan flip-flops of the kit have only an inverting output, so a chain inverts at every stage, and a bit leaves a chain with an odd number of stages inverted. ``checks/trace_chains.py`` traces the chains of a netlist and writes each flop's chain and position (``--map``), which is the chain description for pattern generation, in the order from ``scan_in`` to ``scan_out``.

Release 1.4's nine new registers stand on spare flip-flops, and the ECO stitches each into a chain after the nearest register on its own clock net, so five chains change. In the routed netlist of release 1.4, chains 2, 4, 11 and 14 hold 2,160 flops each and chain 5 holds 2,162, and they give their data out as shifted in; chains 7 and 8 hold 2,161 each and the other eight core_clk chains (0, 1, 3, 6, 9, 10, 12 and 13) 2,159 each, and they give it out inverted; chain 15 holds 218 and gives its data out as shifted in: 32,614 scan flops in all. Against release 1.3 (run 35, 32,605 scan flops):

=====  =========  ===============  ===============  ==================================
Chain  Clock      Release 1.3      Release 1.4      New registers (Spare cells)
=====  =========  ===============  ===============  ==================================
4      core_clk   2,159, inverted  2,160, same      ``flag_rsv``
5      core_clk   2,160, same      2,162, same      ``flag_ll``, ``flag_ml``
7      core_clk   2,159, inverted  2,161, inverted  ``snap_ll``, ``snap_ml``
8      core_clk   2,160, same      2,161, inverted  ``snap_rsv``
15     ring_clk   215, inverted    218, same        ``copy_ml``, ``copy_rsv``, ``copy_ll``
=====  =========  ===============  ===============  ==================================

Chains 4, 8 and 15 change their parity. Pattern generation must take the chain map of release 1.4's netlist (``build/eco/final/fse_table_stage.v``); release 1.3's map does not fit it. The project's scan shift check flushes every chain of the routed netlist at 100 MHz and compares every bit, and passes on both releases' netlists. Every clock gate of the design, those of the SRAM macros included, takes ``scan_en`` on its test enable (the spare clock gates, unconnected, have theirs tied low), so in shift mode every flop and macro is clocked on every edge. ``scan_out`` is test data, valid in shift mode only.

Of the 188 spare flip-flops (Spare cells), the 9 that the ECO uses are the new registers, on the chains with their scan enable from the ``scan_en`` tree. The other 179 stand outside the chains, with their scan input and scan enable tied low. The chain trace takes the ECO's list of used spares (``build/eco/final/used_spares.txt``), counts the 179 free spare flip-flops apart, and fails on any other flop that is on no chain.

Supply and IR drop
------------------

The block's supply pins are M9 straps over the whole height: 18 for VDD and 18 for VSS, 1.6 um wide, each net every 10.8 um, VSS from x = 1.3 um and VDD from x = 6.7 um (centres 2.1 um and 7.5 um). Below M9 the block's own grid runs M8 straps at the same places, M6 and M5 straps every 5.4 um (with three more M5 strap pairs at 2.7 um over the column of histogram macros), and M1 and M2 rails.

The block's static IR drop figure assumes these feed points, which the controller top must provide for the figure to hold: bump-like pads 16 um wide, one every 43.2 um across and every 50 um up for each rail, the first VDD pad centred at x = 12.9 um, y = 30 um, and the VSS pads offset from the VDD pads by 10.8 um across and 25 um up. Each pad joins every M9 strap of its net that lies under it, with three feed points 6 um apart along each strap. On the die that gives 180 VDD points (6 columns of pads) and 60 VSS points (4 columns). ``flow/power_sources.py`` writes the points from the final DEF into the sign-off configuration.

The ECO changes no supply shape, so these feed points and the block's grid are release 1.3's. With 2.5 mW for each SRAM macro (an estimate from the requirements) and the workload run's activity, the whole sign-off of the ECO layout (run 40, release 1.4) measures a static drop of 0.76% on VDD (5.31 mV, at the ML histogram macro's supply pins) and 1.15% on VSS (8.07 mV, at the LL even state-table macro on the south edge), as for release 1.3 (run 36) and releases 1.1 and 1.2 (run 26), and against 1.72% and 2.11% for release 1.0 (run 15), against the limit of 3% per rail; both figures are estimates, since the macros' power is assumed. The drop in the top's grid, from the bumps to these points, adds to the block's; the block takes that share of the chip's drop limit, and the top keeps its own drop within what remains.

Power
-----

On the bench's workload run at the typical corner, the whole sign-off of the ECO layout (run 40) measures 38.7 mW for the block of release 1.4, as for release 1.3 (run 36) and releases 1.1 and 1.2 (run 26; 85.3 mW for release 1.0, run 15), with 100% of its pins annotated with activity; the controller's four copies take 154.8 mW. Of the 38.7 mW, 27.5 mW is the assumed 2.5 mW a macro, 4.3 mW the macros' clock power from their Liberty views behind their clock gates, and 6.9 mW the standard cells, of which the 3,312 spare cells take 0.017 mW: 0.004 mW in the 75 that the ECO uses and 0.013 mW in the 3,237 free ones (sign-off's power by instance). Glitch power is left out, since the activity comes from a run without cell delays. The macros' share rests on the assumed 2.5 mW each and on their typical-only views, so the figure is an estimate.

Memory map
----------

The block holds eleven SRAM macros (three 64x64 register files for the block histograms, six 256x64 for the state tables, two 256x34 for the symbol transforms), none of the withdrawn 128x64 shape. The specification (Memory map) gives each instance, its contents and its addressing; the macros are inside the block and the top sees none of them. Since release 1.1 each macro's clock passes a clock gate in its wrapper, open only in a cycle with an access and in shift mode.

Spare cells
-----------

This section is generated: ``scripts/spare_map.py`` (``make spare-map-eco``) writes it from the layout ``build/eco/final/fse_table_stage.def`` (sha256 ``085cea2829325f1b``); change the script or the layout, not the text.

The block holds 3,312 spare cells for logic fixes in the metal layers only, 363.5 um2; 75 of them are used by an ECO (``build/eco/final/used_spares.txt``) and 3,237 are free, 354.6 um2 or 1.45% of the standard-cell area, in 94 clusters on a grid of 24 um pitch: 8 columns c = 0 to 7 at x = 12 + 24c um and 12 rows r = 0 to 11 at y = 12 + 24r um. Of the 7 grid points over a macro or its 2 um halo, 5 hold a cluster moved beside the macro and 2 hold none, since no free place lies within reach. A cluster may stand up to 12 um from its grid point to keep out of the macros' halos and of the bands 4 um wide along the west and north edges, where the port buffers stand; the centres lie within 12.13 um of their grid points. Every standard cell, the used spares among them, lies within 23.4 um of a cluster's free cells (limit 30 um).

Each cluster fills 4 adjacent rows and holds 4 NAND2x1_ASAP7_75t_R (``nand2``), 4 NOR2x1_ASAP7_75t_R (``nor2``), 3 INVx1_ASAP7_75t_R (``inv1``), 2 INVx3_ASAP7_75t_R (``inv3``), 2 BUFx2_ASAP7_75t_R (``buf2``), 2 BUFx4_ASAP7_75t_R (``buf4``), 2 AOI21x1_ASAP7_75t_R (``aoi21``), 2 OAI21x1_ASAP7_75t_R (``oai21``), 2 AOI22x1_ASAP7_75t_R (``aoi22``), 2 OAI22x1_ASAP7_75t_R (``oai22``), 2 XOR2x2_ASAP7_75t_R (``xor2``), 1 XNOR2x2_ASAP7_75t_R (``xnor2``), 2 SDFHx1_ASAP7_75t_R (``dff``). The clusters of even c and even r hold 1 ICGx1_ASAP7_75t_L (``icg``, a clock gate) besides. Every input is tied low by tie cells at the ends of the cluster's rows (5 a cluster, TIELOx1_ASAP7_75t_R), at most 16 inputs on a tie net ``spare_c<c>r<rr>_tie_net_<n>``, the clock gate's clock and enables among them. The 188 flip-flops have their clock on the core clock's tree (``core_clk``), each on the nearest leaf net (the output of a leaf buffer or clock gate that clocks registers), so its clock arrives with the registers around it; an ECO connects its data pins, and moves its clock pin to another leaf net only where the new register joins another register group. Their scan enable and scan input are tied low, so they stand outside the scan chains. Every output is unconnected, and every spare cell is fixed. This holds for the free spares; the 75 used ones are the ECO's logic, 9 of them flip-flops that are registers on the scan chains, and are marked below.

An ECO finds a cell by name: cluster ``spare_c<c>r<rr>`` is the one of grid column c and row rr (two digits), and its cells are ``spare_c<c>r<rr>_<kind>_<n>``, n from 0, with kind ``nand2``, ``nor2``, ``inv1``, ``inv3``, ``buf2``, ``buf4``, ``aoi21``, ``oai21``, ``aoi22``, ``oai22``, ``xor2``, ``xnor2``, ``dff``, ``icg``; or by a query of the layout database for the instances named ``spare_*`` that are FIXED and whose outputs are unconnected, which leaves out the cells that earlier ECOs have used. A used cell's input comes off its tie net, which keeps its other inputs. The table gives each cluster's centre and bounding box in um and its cells by kind, used ones included, with the count of used cells; the second table names each used cell and the ECO's cell that it holds.

===========  ======  ======  ===========================  =====  ====  ====  ====  ====  ====  =====  =====  =====  =====  ====  =====  ===  ===  ===  ====
Cluster      x       y       Box x0 y0 x1 y1              nand2  nor2  inv1  inv3  buf2  buf4  aoi21  oai21  aoi22  oai22  xor2  xnor2  dff  icg  tie  used
===========  ======  ======  ===========================  =====  ====  ====  ====  ====  ====  =====  =====  =====  =====  ====  =====  ===  ===  ===  ====
spare_c0r00  12.12   11.88   10.15 11.34 14.09 12.42      4      4     3     2     2     2     2      2      2      2      2     1      2    1    5    0
spare_c1r00  36.94   11.88   35.10 11.34 38.77 12.42      4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c3r00  84.13   11.88   82.30 11.34 85.97 12.42      4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c4r00  108.14  11.88   106.16 11.34 110.11 12.42    4      4     3     2     2     2     2      2      2      2      2     1      2    1    5    0
spare_c5r00  132.14  11.88   130.30 11.34 133.97 12.42    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c6r00  156.11  11.88   154.17 11.34 158.06 12.42    4      4     3     2     2     2     2      2      2      2      2     1      2    1    5    0
spare_c7r00  180.14  11.88   178.31 11.34 181.98 12.42    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c0r01  12.15   35.91   10.31 35.37 13.99 36.45      4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c1r01  36.94   35.91   35.10 35.37 38.77 36.45      4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c2r01  72.04   35.91   70.20 35.37 73.87 36.45      4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c3r01  84.13   35.91   82.30 35.37 85.97 36.45      4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c4r01  108.16  35.91   106.33 35.37 110.00 36.45    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c5r01  132.14  35.91   130.30 35.37 133.97 36.45    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c6r01  156.11  35.91   154.28 35.37 157.95 36.45    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c7r01  180.14  35.91   178.31 35.37 181.98 36.45    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c0r02  12.12   59.94   10.15 59.40 14.09 60.48      4      4     3     2     2     2     2      2      2      2      2     1      2    1    5    0
spare_c1r02  36.94   59.94   35.10 59.40 38.77 60.48      4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c3r02  84.13   59.94   82.30 59.40 85.97 60.48      4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c4r02  108.14  59.94   106.16 59.40 110.11 60.48    4      4     3     2     2     2     2      2      2      2      2     1      2    1    5    0
spare_c5r02  132.14  59.94   130.30 59.40 133.97 60.48    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c6r02  156.11  59.94   154.17 59.40 158.06 60.48    4      4     3     2     2     2     2      2      2      2      2     1      2    1    5    0
spare_c7r02  180.14  59.94   178.31 59.40 181.98 60.48    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c0r03  12.15   83.97   10.31 83.43 13.99 84.51      4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c1r03  36.94   83.97   35.10 83.43 38.77 84.51      4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c2r03  55.13   87.21   53.30 86.67 56.97 87.75      4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c3r03  84.13   83.97   82.30 83.43 85.97 84.51      4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c4r03  108.16  83.97   106.33 83.43 110.00 84.51    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c5r03  132.14  83.97   130.30 83.43 133.97 84.51    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c6r03  156.11  83.97   154.28 83.43 157.95 84.51    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c7r03  180.14  83.97   178.31 83.43 181.98 84.51    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c0r04  12.12   108.00  10.15 107.46 14.09 108.54    4      4     3     2     2     2     2      2      2      2      2     1      2    1    5    0
spare_c1r04  36.94   108.00  35.10 107.46 38.77 108.54    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c2r04  54.97   108.00  53.03 107.46 56.92 108.54    4      4     3     2     2     2     2      2      2      2      2     1      2    1    5    0
spare_c3r04  84.13   108.00  82.30 107.46 85.97 108.54    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c4r04  108.14  108.00  106.16 107.46 110.11 108.54  4      4     3     2     2     2     2      2      2      2      2     1      2    1    5    0
spare_c5r04  132.14  108.00  130.30 107.46 133.97 108.54  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c6r04  156.11  108.00  154.17 107.46 158.06 108.54  4      4     3     2     2     2     2      2      2      2      2     1      2    1    5    0
spare_c7r04  180.14  108.00  178.31 107.46 181.98 108.54  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c0r05  12.15   132.03  10.31 131.49 13.99 132.57    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c1r05  36.94   132.03  35.10 131.49 38.77 132.57    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c2r05  55.13   132.03  53.30 131.49 56.97 132.57    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c3r05  84.13   132.03  82.30 131.49 85.97 132.57    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c4r05  108.16  132.03  106.33 131.49 110.00 132.57  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c5r05  132.14  132.03  130.30 131.49 133.97 132.57  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c6r05  156.11  132.03  154.28 131.49 157.95 132.57  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c7r05  180.14  132.03  178.31 131.49 181.98 132.57  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c0r06  12.12   156.06  10.15 155.52 14.09 156.60    4      4     3     2     2     2     2      2      2      2      2     1      2    1    5    0
spare_c1r06  36.94   156.06  35.10 155.52 38.77 156.60    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c2r06  54.97   156.06  53.03 155.52 56.92 156.60    4      4     3     2     2     2     2      2      2      2      2     1      2    1    5    0
spare_c3r06  84.13   156.06  82.30 155.52 85.97 156.60    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c4r06  108.14  156.06  106.16 155.52 110.11 156.60  4      4     3     2     2     2     2      2      2      2      2     1      2    1    5    0
spare_c5r06  132.14  156.06  130.30 155.52 133.97 156.60  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c6r06  156.11  156.06  154.17 155.52 158.06 156.60  4      4     3     2     2     2     2      2      2      2      2     1      2    1    5    0
spare_c7r06  180.14  156.06  178.31 155.52 181.98 156.60  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c0r07  12.15   180.09  10.31 179.55 13.99 180.63    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c1r07  36.13   180.09  34.29 179.55 37.96 180.63    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c2r07  60.16   180.09  58.32 179.55 61.99 180.63    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c3r07  84.13   180.09  82.30 179.55 85.97 180.63    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c4r07  108.16  180.09  106.33 179.55 110.00 180.63  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c5r07  132.14  180.09  130.30 179.55 133.97 180.63  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c6r07  156.11  180.09  154.28 179.55 157.95 180.63  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c7r07  180.14  180.09  178.31 179.55 181.98 180.63  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c0r08  12.12   204.12  10.15 203.58 14.09 204.66    4      4     3     2     2     2     2      2      2      2      2     1      2    1    5    0
spare_c1r08  37.48   204.12  35.64 203.58 39.31 204.66    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c2r08  58.37   204.12  56.43 203.58 60.32 204.66    4      4     3     2     2     2     2      2      2      2      2     1      2    1    5    0
spare_c3r08  83.59   204.12  81.76 203.58 85.43 204.66    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c4r08  108.14  204.12  106.16 203.58 110.11 204.66  4      4     3     2     2     2     2      2      2      2      2     1      2    1    5    0
spare_c5r08  132.14  204.12  130.30 203.58 133.97 204.66  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c6r08  156.11  204.12  154.17 203.58 158.06 204.66  4      4     3     2     2     2     2      2      2      2      2     1      2    1    5    0
spare_c7r08  180.14  204.12  178.31 203.58 181.98 204.66  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c0r09  12.15   227.88  10.31 227.34 13.99 228.42    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c1r09  37.48   227.88  35.64 227.34 39.31 228.42    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c2r09  58.73   227.88  56.81 227.34 60.64 228.42    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c3r09  83.59   227.88  81.76 227.34 85.43 228.42    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c4r09  108.16  227.88  106.33 227.34 110.00 228.42  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c5r09  132.14  227.88  130.30 227.34 133.97 228.42  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c6r09  156.11  227.88  154.28 227.34 157.95 228.42  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c7r09  180.14  227.88  178.31 227.34 181.98 228.42  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c0r10  12.12   251.91  10.15 251.37 14.09 252.45    4      4     3     2     2     2     2      2      2      2      2     1      2    1    5    6
spare_c1r10  37.48   251.91  35.64 251.37 39.31 252.45    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    2
spare_c2r10  58.51   251.91  56.54 251.37 60.48 252.45    4      4     3     2     2     2     2      2      2      2      2     1      2    1    5    5
spare_c3r10  83.43   251.91  81.59 251.37 85.27 252.45    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    9
spare_c4r10  108.14  251.91  106.16 251.37 110.11 252.45  4      4     3     2     2     2     2      2      2      2      2     1      2    1    5    2
spare_c5r10  132.14  251.91  130.30 251.37 133.97 252.45  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c6r10  156.11  251.91  154.17 251.37 158.06 252.45  4      4     3     2     2     2     2      2      2      2      2     1      2    1    5    0
spare_c7r10  180.14  251.91  178.31 251.37 181.98 252.45  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c0r11  12.15   275.94  10.31 275.40 13.99 276.48    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    13
spare_c1r11  37.48   275.94  35.64 275.40 39.31 276.48    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c2r11  58.73   275.94  56.81 275.40 60.64 276.48    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c3r11  83.59   275.94  81.76 275.40 85.43 276.48    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    16
spare_c4r11  108.16  275.94  106.33 275.40 110.00 276.48  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    17
spare_c5r11  132.14  275.94  130.30 275.40 133.97 276.48  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    5
spare_c6r11  156.11  275.94  154.28 275.40 157.95 276.48  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
spare_c7r11  180.14  275.94  178.31 275.40 181.98 276.48  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5    0
===========  ======  ======  ===========================  =====  ====  ====  ====  ====  ====  =====  =====  =====  =====  ====  =====  ===  ===  ===  ====

===================  ===================  =============
Used spare           Cell                 ECO cell
===================  ===================  =============
spare_c0r10_buf4_0   BUFx4_ASAP7_75t_R    reserved_23
spare_c0r10_inv1_2   INVx1_ASAP7_75t_R    ll_over
spare_c0r10_inv3_1   INVx3_ASAP7_75t_R    ll_43
spare_c0r10_nor2_1   NOR2x1_ASAP7_75t_R   ml_10_n
spare_c0r10_nor2_2   NOR2x1_ASAP7_75t_R   ll_43_n
spare_c0r10_oai21_1  OAI21x1_ASAP7_75t_R  ll_over_n
spare_c0r11_aoi21_0  AOI21x1_ASAP7_75t_R  ml_low_n
spare_c0r11_buf2_0   BUFx2_ASAP7_75t_R    reserved_22
spare_c0r11_buf2_1   BUFx2_ASAP7_75t_R    reserved_21
spare_c0r11_buf4_0   BUFx4_ASAP7_75t_R    reserved_20
spare_c0r11_buf4_1   BUFx4_ASAP7_75t_R    reserved_19
spare_c0r11_inv1_0   INVx1_ASAP7_75t_R    reserved
spare_c0r11_inv1_2   INVx1_ASAP7_75t_R    ml_10
spare_c0r11_nand2_2  NAND2x1_ASAP7_75t_R  ml_54_n
spare_c0r11_nand2_3  NAND2x1_ASAP7_75t_R  reserved_ab
spare_c0r11_nor2_0   NOR2x1_ASAP7_75t_R   reserved_n
spare_c0r11_nor2_1   NOR2x1_ASAP7_75t_R   reserved_a_n
spare_c0r11_nor2_2   NOR2x1_ASAP7_75t_R   ml_over
spare_c0r11_nor2_3   NOR2x1_ASAP7_75t_R   reserved_b_n
spare_c1r10_nand2_3  NAND2x1_ASAP7_75t_R  rsv_take_n
spare_c1r10_oai21_1  OAI21x1_ASAP7_75t_R  rsv_next
spare_c2r10_dff_0    SDFHx1_ASAP7_75t_R   flag_rsv
spare_c2r10_nand2_1  NAND2x1_ASAP7_75t_R  ll_take_n
spare_c2r10_nand2_2  NAND2x1_ASAP7_75t_R  ml_take_n
spare_c2r10_oai21_0  OAI21x1_ASAP7_75t_R  ml_next
spare_c2r10_oai21_1  OAI21x1_ASAP7_75t_R  ll_next
spare_c3r10_dff_0    SDFHx1_ASAP7_75t_R   flag_ll
spare_c3r10_dff_1    SDFHx1_ASAP7_75t_R   flag_ml
spare_c3r10_inv1_0   INVx1_ASAP7_75t_R    address_15_n
spare_c3r10_inv1_1   INVx1_ASAP7_75t_R    flag_ml_q
spare_c3r10_inv3_0   INVx3_ASAP7_75t_R    flag_ll_q
spare_c3r10_inv3_1   INVx3_ASAP7_75t_R    flag_rsv_q
spare_c3r10_nand2_3  NAND2x1_ASAP7_75t_R  read_high_n
spare_c3r10_nor2_0   NOR2x1_ASAP7_75t_R   read_15
spare_c3r10_nor2_3   NOR2x1_ASAP7_75t_R   read_0f
spare_c3r11_aoi21_0  AOI21x1_ASAP7_75t_R  out_1_n
spare_c3r11_aoi21_1  AOI21x1_ASAP7_75t_R  out_2_n
spare_c3r11_dff_0    SDFHx1_ASAP7_75t_R   copy_rsv
spare_c3r11_dff_1    SDFHx1_ASAP7_75t_R   copy_ml
spare_c3r11_inv1_0   INVx1_ASAP7_75t_R    copy_ml_q
spare_c3r11_inv1_1   INVx1_ASAP7_75t_R    out_1
spare_c3r11_inv3_0   INVx3_ASAP7_75t_R    out_2
spare_c3r11_inv3_1   INVx3_ASAP7_75t_R    copy_rsv_q
spare_c3r11_nand2_0  NAND2x1_ASAP7_75t_R  read_valid_n
spare_c3r11_nand2_1  NAND2x1_ASAP7_75t_R  read_idle
spare_c3r11_nand2_2  NAND2x1_ASAP7_75t_R  out_0_status
spare_c3r11_nand2_3  NAND2x1_ASAP7_75t_R  address_520_n
spare_c3r11_nor2_0   NOR2x1_ASAP7_75t_R   address_20
spare_c3r11_nor2_1   NOR2x1_ASAP7_75t_R   read_strobe
spare_c3r11_nor2_2   NOR2x1_ASAP7_75t_R   address_high
spare_c3r11_nor2_3   NOR2x1_ASAP7_75t_R   read_eh
spare_c4r10_nor2_1   NOR2x1_ASAP7_75t_R   out_0_rest_n
spare_c4r10_nor2_2   NOR2x1_ASAP7_75t_R   address_15
spare_c4r11_dff_0    SDFHx1_ASAP7_75t_R   snap_ml
spare_c4r11_dff_1    SDFHx1_ASAP7_75t_R   snap_ll
spare_c4r11_inv1_0   INVx1_ASAP7_75t_R    copy_ll_q
spare_c4r11_inv1_1   INVx1_ASAP7_75t_R    ring_ack
spare_c4r11_inv1_2   INVx1_ASAP7_75t_R    copy_ll_inv
spare_c4r11_inv3_0   INVx3_ASAP7_75t_R    copy_ml_inv
spare_c4r11_inv3_1   INVx3_ASAP7_75t_R    copy_keep
spare_c4r11_nand2_0  NAND2x1_ASAP7_75t_R  address_76
spare_c4r11_nand2_1  NAND2x1_ASAP7_75t_R  address_0f_n
spare_c4r11_nand2_2  NAND2x1_ASAP7_75t_R  address_31_n
spare_c4r11_nand2_3  NAND2x1_ASAP7_75t_R  out_0
spare_c4r11_nor2_0   NOR2x1_ASAP7_75t_R   copy_rsv_next
spare_c4r11_nor2_1   NOR2x1_ASAP7_75t_R   copy_ml_next
spare_c4r11_nor2_2   NOR2x1_ASAP7_75t_R   copy_ll_next
spare_c4r11_nor2_3   NOR2x1_ASAP7_75t_R   copy_take
spare_c4r11_oai22_0  OAI22x1_ASAP7_75t_R  copy_ml_mux
spare_c4r11_oai22_1  OAI22x1_ASAP7_75t_R  copy_ll_mux
spare_c5r11_dff_0    SDFHx1_ASAP7_75t_R   copy_ll
spare_c5r11_dff_1    SDFHx1_ASAP7_75t_R   snap_rsv
spare_c5r11_inv3_0   INVx3_ASAP7_75t_R    copy_rsv_inv
spare_c5r11_nor2_0   NOR2x1_ASAP7_75t_R   address_31
spare_c5r11_oai22_0  OAI22x1_ASAP7_75t_R  copy_rsv_mux
===================  ===================  =============

Spares used by release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~

This subsection is written by hand from ``build/eco/final/eco_cells.txt``, which ``make eco-layout`` writes with each ECO cell's name, kind, spare instance, place and connections, and from ``build/eco/final/used_spares.txt``; the first holds the full list. Release 1.4 uses 75 of the 3,312 spares, 66 gates and 9 flip-flops, in 9 clusters of rows 10 and 11 (the north end of the block, columns 0 to 5), and leaves 3,237 free. By kind it uses 19 ``nor2``, 14 ``nand2``, 10 ``inv1``, 9 ``dff``, 8 ``inv3``, 4 ``oai21``, 3 ``aoi21``, 3 ``buf4``, 3 ``oai22`` and 2 ``buf2``.

===============  ====  ===============================================  ===================================
Cluster          Used  Used cells by kind                               Kinds with no free cell left
===============  ====  ===============================================  ===================================
``spare_c0r10``  6     nor2 2, inv1, inv3, buf4, oai21                  none
``spare_c0r11``  13    nor2 4, nand2 2, inv1 2, buf2 2, buf4 2, aoi21   nor2, buf2, buf4
``spare_c1r10``  2     nand2, oai21                                     none
``spare_c2r10``  5     nand2 2, oai21 2, dff                            oai21
``spare_c3r10``  9     nor2 2, inv1 2, inv3 2, dff 2, nand2             inv3, dff
``spare_c3r11``  16    nand2 4, nor2 4, inv1 2, inv3 2, aoi21 2, dff 2  nand2, nor2, inv3, aoi21, dff
``spare_c4r10``  2     nor2 2                                           none
``spare_c4r11``  17    nand2 4, nor2 4, inv1 3, inv3 2, oai22 2, dff 2  nand2, nor2, inv1, inv3, oai22, dff
``spare_c5r11``  5     dff 2, nor2, inv3, oai22                         dff
===============  ====  ===============================================  ===================================

The other 85 clusters are untouched. Five clusters no longer hold the whole mix among their free cells: ``spare_c0r11`` lacks NOR2 and both buffers, ``spare_c3r10`` the larger inverter and the flip-flop, ``spare_c3r11`` NAND2, NOR2, the larger inverter and the flip-flop, ``spare_c4r11`` NAND2, NOR2, both inverters and the flip-flop, and ``spare_c5r11`` the flip-flop. Of the 188 spare flip-flops, 179 stay free, on 97 clock nets.

The nine registers, each on a spare flip-flop with its clock pin moved to the named net (specification, ECO of release 1.4):

============  =========================  =====================  ============================  ===============
ECO register  Function                   Spare instance         Clock net                     Chain, position
============  =========================  =====================  ============================  ===============
``flag_ll``   LINK_STATUS bit 0, core    ``spare_c3r10_dff_0``  ``clknet_leaf_205_core_clk``  5, 228
``flag_ml``   LINK_STATUS bit 1, core    ``spare_c3r10_dff_1``  ``clknet_leaf_205_core_clk``  5, 229
``flag_rsv``  LINK_STATUS bit 2, core    ``spare_c2r10_dff_0``  ``clknet_leaf_205_core_clk``  4, 257
``snap_ll``   snapshot of ``flag_ll``    ``spare_c4r11_dff_1``  ``clknet_leaf_1__035136_``    7, 87
``snap_ml``   snapshot of ``flag_ml``    ``spare_c4r11_dff_0``  ``clknet_leaf_1__035136_``    7, 88
``snap_rsv``  snapshot of ``flag_rsv``   ``spare_c5r11_dff_1``  ``clknet_leaf_5__035136_``    8, 34
``copy_ll``   ring copy of ``snap_ll``   ``spare_c5r11_dff_0``  ``clknet_leaf_13_ring_clk``   15, 149
``copy_ml``   ring copy of ``snap_ml``   ``spare_c3r11_dff_1``  ``clknet_leaf_6_ring_clk``    15, 111
``copy_rsv``  ring copy of ``snap_rsv``  ``spare_c3r11_dff_0``  ``clknet_leaf_6_ring_clk``    15, 112
============  =========================  =====================  ============================  ===============

The flags' net is the ungated core_clk leaf of the intake's port register, so the flags count as port registers (``seq_*``, 140 registers in the table at the end of this document); the snapshot bits' nets are leaves of the snapshot's clock gate, and the copies' nets are ring_clk leaves of the ring's counter copy. The position counts from ``scan_in`` (1 is the first flop), as the chain map of the ECO netlist gives it.

Clock insertion at the port registers
-------------------------------------

The top meets each port group at the clock arrival of the registers that capture its inputs (the first register behind every input port) and launch its outputs (the last register before every output port). The figures below are that clock insertion delay, propagated through the block's clock tree with the extracted parasitics, one timing session per corner with the functional-mode constraints. The arrival of a register is midway between its early and late arrival, as the port budgets count it; with the symmetric on-chip variation derates that is the nominal arrival. The spread from the lowest to the highest is the skew of the port registers, whose limit the sign-off run judges.

``ring_*`` counts the ring's data ports, not ``ring_clk`` and ``ring_rst_n``. The reserved bits ``seq_data[23:19]`` reach the LINK_STATUS flag's register and count with ``seq_*``; ``seq_data[18:17]`` reach ``seq_ready`` combinationally as well as their registers.

Measured on the routed design of release 1.4's ECO layout, ``build/eco/final/fse_table_stage.def`` with ``build/eco/final/fse_table_stage.spef``, on 2026-12-22. ``checks/port_clocks.tcl`` measures each corner and writes ``build/checks_sta/eco/port_clocks_SS.txt``, ``_FF.txt`` and ``_TT.txt``; ``checks/port_clocks.py table`` writes this section from them (``make port-clocks-table``). ``make check-port-clocks`` measures again and fails when a port has no register, the clock has no propagated tree, or a group's mean is more than 10 ps from the figure here.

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
     - 292.0
     - 310.4
     - 321.3
   * - ``seq_*`` sequence link
     - core_clk
     - FF
     - 167.0
     - 183.8
     - 190.1
   * - ``seq_*`` sequence link
     - core_clk
     - TT
     - 212.2
     - 229.2
     - 236.8
   * - ``desc_*`` descriptor
     - core_clk
     - SS
     - 292.0
     - 314.3
     - 319.1
   * - ``desc_*`` descriptor
     - core_clk
     - FF
     - 167.0
     - 187.2
     - 190.3
   * - ``desc_*`` descriptor
     - core_clk
     - TT
     - 212.2
     - 232.5
     - 236.2
   * - ``tbl_*`` table stream
     - core_clk
     - SS
     - 292.0
     - 310.5
     - 317.0
   * - ``tbl_*`` table stream
     - core_clk
     - FF
     - 167.0
     - 186.6
     - 190.0
   * - ``tbl_*`` table stream
     - core_clk
     - TT
     - 212.2
     - 230.8
     - 235.3
   * - ``ring_*`` register ring
     - ring_clk
     - SS
     - 81.0
     - 83.6
     - 86.9
   * - ``ring_*`` register ring
     - ring_clk
     - FF
     - 48.6
     - 50.7
     - 52.9
   * - ``ring_*`` register ring
     - ring_clk
     - TT
     - 60.2
     - 62.5
     - 65.0

Registers measured per group: seq 140, desc 73, tbl 526, ring 85.
