Integration notes
=================

The table stage is delivered as one hard macro, ``fse_table_stage``, which the controller top places four times, once for each compression engine. All four copies come from one GDS and differ only in the value tied to ``engine_id``. Release 2.1 delivers one layout for two clock grades: it is closed at 1066.7 MHz (``core_clk`` at 0.9375 ns, the CK of LPDDR5X-8533) and signed off at 800 MHz as well, so the same GDS serves the controller's 1066.7 MHz grade and its 800 MHz grade (specification, Release 2.0). Against release 2.0 the ports, pin order, outline, supply pins and feed points, memory map and latencies in cycles stay, and REVISION still reads 1; the RTL mends three behaviours at the ports (interface document, Ring write against a block boundary, Table stream and Resets), and the top must hold ``ring_rst_n`` low from power-up until after the third rising edge of ``ring_clk`` (Clocks and resets). The layout is new: a new netlist, placement, clock tree and routing, so release 2.0's chain map, timing models and abstract do not fit it. Every figure below names the layout and the run that made it; the layout of release 2.1 is run 57's.

Hand-off views
--------------

==============  ===================================================  ==============================
View            File (``make views``)                                Notes
==============  ===================================================  ==============================
GDS             ``build/flow/final/fse_table_stage.gds``             macros merged in
Routed netlist  ``build/flow/final/fse_table_stage.v``               Verilog, scan stitched
Abstract        ``views/fse_table_stage.lef``                        LEF: pins, obstructions,
                                                                     M9 supply pins
Timing models   ``views/fse_table_stage_SS.lib``, ``_TT``,           Liberty, one per corner; the
                ``_FF``                                              same for both grades
Parasitics      ``build/flow/final/fse_table_stage.spef``            SPEF of the routed block
Constraints     ``build/flow/final/fse_table_stage_func_1067.sdc``,  each mode of each grade as the
                ``_shift_1067.sdc``, ``_func_800.sdc``,              routed block reads it
                ``_shift_800.sdc``
Pin order       ``flow/pin_order.txt``                               edge, order and bus direction
Memory map      specification, Memory map                            eleven SRAM macros
==============  ===================================================  ==============================

``make views`` builds every view from committed files into ``build/flow/final/``. The abstract and the timing models are also committed in ``views/`` as generated files: ``make views-commit`` copies them there, each names in its first line the script, the make target and the routed layout that it was written from (``build/flow/final/fse_table_stage.def``, SHA-256 ``ce672e9ec5931e9c``...), and sign-off's ``rebuilt`` check holds the committed copies equal to the built ones. The netlist, GDS and SPEF stay in ``build/``. Timing models are written in one session per corner, so that the fast view carries the fast clock-to-output, from the functional-mode SDC of the 1066.7 MHz grade without its driving cells; a model's arcs do not depend on the period, so the same three models serve both grades. The constraints of each mode are written for each grade from one set of files (``constraints/``, with ``GRADE`` set to 1067 or 800). ``make check-views`` reads the views as the top does (``flow/read_views.py``), against each grade's budgets: pins against the pin order, obstructions and supply pins, and each model's port arcs against the port budgets.

Release 1.4's views are built from its own commit (6874e63, ``make eco-views``).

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

``core_clk`` is the buffer fabric's clock: 1066.7 MHz (0.9375 ns) in the faster grade and 800 MHz (1.25 ns) in the other, on the same layout. ``ring_clk`` is the register ring's 100 MHz clock in both grades and is asynchronous to it. The top delivers each clock with its own tree to the north-edge pin. The port budgets count from the mean clock arrival at the block's port registers, which the timing models include as their clock tree paths and which the table at the end of this document gives per corner. The top's clock tree balances its own sinks against that insertion delay.

Each reset is synchronized inside the block, so the top may drive ``core_rst_n`` and ``ring_rst_n`` from any source and assert either alone, with one condition at power-up: ``ring_rst_n`` must be low from power-up at least until after the third rising edge of ``ring_clk`` (it is sampled low at the first three edges), so that the ring side's reset has acted before the core takes any configuration word, and the core applies the default configuration until the ring side's first offer arrives. Both clocks may run from power-up, and either reset may otherwise have any length (interface document, Resets):

* A core reset alone: ``seq_ready``, ``desc_valid`` and ``tbl_valid`` fall just after the second core_clk edge of the reset and stay low until just after the second edge after it ends, so no transfer is made while the core logic is in reset; every block in the pipeline is lost, Repeat_Mode starts with no stored table, and the counters clear, and the LINK_STATUS flags with them (from release 1.4). The ring side keeps its registers and offers its configuration word to the core again, which applies it at the next block boundary.
* A ring reset alone: the configuration registers return to their defaults, words arriving at ``ring_in`` during the reset are dropped, and ``ring_out_valid`` stays low until the second ring_clk edge after the reset ends. The core keeps running and applies the default configuration at its next block boundary. From release 1.4 the ring side's copy of LINK_STATUS clears too, so a read in the 12 ring_clk cycles after the reset may return zero (interface document, Link status).

Port budgets
------------

=======================================  =====================  =====================  =================
Interface                                Outside, 1066.7 MHz    Outside, 800 MHz       Clock
=======================================  =====================  =====================  =================
``seq_*`` (both directions)              337.5 ps (36%)         450 ps (36%)           core_clk
``desc_*``, ``tbl_*`` (both directions)  375 ps (40%)           500 ps (40%)           core_clk
``ring_*``                               4.5 ns                 4.5 ns                 ring_clk
``scan_in``, ``scan_out`` (shift mode)   4.5 ns                 4.5 ns                 core_clk, ring_clk
crossings, asynchronous inputs           0.9375 ns              1.25 ns                (bound)
=======================================  =====================  =====================  =================

The partitions around the block run on the same clock, so the budgets keep their share of the period in both grades; the ring, scan shift at 100 MHz and the hold budgets (0 ps) are the same in both. ``seq_ready`` depends combinationally on ``seq_data[18:17]`` in the same cycle (interface document, Sequence link). Its budget therefore covers the path from the match finder's flags through the block to the match finder's ready input, and the top must leave that path the period less both ``seq_*`` budgets: 262.5 ps at 1066.7 MHz and 350 ps at 800 MHz, less the clock uncertainty.

The timing models (``views/``, run 57's layout), read as ``make check-views`` reads them against each grade's budgets from each model's mean clock arrival, give at the slow corner (SS) the worst figures below; every arc meets its budget at SS, TT and FF in both grades.

=====================================================  ===========  ===================  ===================
Arc (SS)                                               Inside       Margin, 1066.7 MHz   Margin, 800 MHz
=====================================================  ===========  ===================  ===================
``seq_data[5]`` setup to core_clk                      103.7 ps     +138.3 ps            +338.3 ps
``seq_data[18]`` to ``seq_ready``, combinational       116.5 ps     +106.0 ps            +193.5 ps
``seq_ready`` clock-to-output, max                     661.8 ps     +216.2 ps            +416.2 ps
``desc_data[58]`` clock-to-output, max                 618.6 ps     +221.9 ps            +409.4 ps
``tbl_valid`` clock-to-output, max                     655.6 ps     +184.9 ps            +372.4 ps
``desc_ready`` setup                                   20.8 ps      +183.7 ps            +371.2 ps
``tbl_ready`` setup                                    6.4 ps       +198.1 ps            +385.6 ps
=====================================================  ===========  ===================  ===================

The clock-to-output figures count from the clock pin, so they include the block's clock insertion (the table at the end of this document). The minimum period inside the block is 863.7 ps at SS against 937.5 ps. Hold is smallest at FF and is the same in both grades: ``ring_in_data[1]`` keeps +29.7 ps and ``scan_in[15]`` +34.0 ps against ring_clk, ``scan_in[14]`` +38.3 ps, ``seq_data[6]`` +46.9 ps, ``desc_ready`` +57.0 ps and ``tbl_ready`` +58.0 ps against core_clk. The models hold the functional mode; shift-mode timing at the top uses the shift-mode SDC of either grade. Paths into and out of the SRAM macros rest on their typical-only timing views, so those figures are estimates. The figures are from run 57's views as ``make check-views`` read them.

Test
----

The block has 16 scan chains: chains 0 to 14 on ``core_clk`` through ``scan_in[0..14]`` and ``scan_out[0..14]``, and chain 15 on ``ring_clk``. Shift mode holds ``scan_en`` and ``test_mode`` high and runs both clocks at 100 MHz in both grades; functional mode holds both low. The chains are stitched by location after placement, and from release 2.0 each is ordered again once the clock tree is built: between its first and last flop, which stay, its flops run leaf by leaf of the tree (``flow/scan_order.tcl``), so that a chain crosses from one leaf to another about 4,300 times in all instead of about 20,300, and needs far fewer hold buffers (run record of release 2.0). The scan flip-flops of the kit have only an inverting output, so a chain inverts at every stage, and a bit leaves a chain with an odd number of stages inverted. ``checks/trace_chains.py`` traces the chains of a netlist and writes each flop's chain and position (``--map``), which is the chain description for pattern generation, in the order from ``scan_in`` to ``scan_out``.

In the routed netlist of run 57, chains 7 and 14 hold 2,161 flops each and give their data out inverted; chains 0 to 6 and 8 to 13 hold 2,160 each and chain 15 holds 218, and they give it out as shifted in: 32,620 scan flops in all, the nine link status registers among them. Every chain's order and most lengths and parities differ from release 2.0's, so pattern generation must take the chain map of this netlist (``build/flow/final/fse_table_stage.v``); release 2.0's map does not fit it. The project's scan shift check flushes every chain of the routed netlist at 100 MHz and compares every bit. Every clock gate of the design, those of the SRAM macros included, takes ``scan_en`` on its test enable (the spare clock gates, unconnected, have theirs tied low), so in shift mode every flop and macro is clocked on every edge. ``scan_out`` is test data, valid in shift mode only.

The 188 spare flip-flops (Spare cells) stand outside the chains, with their scan input and scan enable tied low; the chain trace counts them apart and fails on any other flop that is on no chain.

Supply and IR drop
------------------

The block's supply pins are M9 straps over the whole height: 18 for VDD and 18 for VSS, 1.6 um wide, each net every 10.8 um, VSS from x = 1.3 um and VDD from x = 6.7 um (centres 2.1 um and 7.5 um). Below M9 the block's own grid runs M8 straps at the same places, M6 and M5 straps every 5.4 um (with three more M5 strap pairs at 2.7 um over the column of histogram macros), and M1 and M2 rails.

The block's static IR drop figure assumes these feed points, which the controller top must provide for the figure to hold: bump-like pads 16 um wide, one every 43.2 um across and every 50 um up for each rail, the first VDD pad centred at x = 12.9 um, y = 30 um, and the VSS pads offset from the VDD pads by 10.8 um across and 25 um up. Each pad joins every M9 strap of its net that lies under it, with three feed points 6 um apart along each strap. On the die that gives 180 VDD points (6 columns of pads) and 60 VSS points (4 columns). ``flow/power_sources.py`` writes the points from the final DEF into the sign-off configuration.

Release 2.1 keeps release 1.4's supply pins, grid and feed points. With 2.5 mW for each SRAM macro (an estimate from the requirements) and the workload run's activity, sign-off of run 57's layout measures a static drop of 0.80% on VDD (5.6 mV, at the ML histogram macro's supply pins) and 1.28% on VSS (8.96 mV, at a core_clk leaf buffer) at 1066.7 MHz (run 58) and of 0.75% on VDD (5.25 mV, at the ML histogram macro's supply pins) and 1.16% on VSS (8.10 mV, at the LL even state-table macro on the south edge) at 800 MHz (run 60), against the limit of 3% per rail (release 2.0: 0.81% and 1.19% at 1066.7 MHz). Both figures are estimates, since the macros' power is assumed. The drop in the top's grid, from the bumps to these points, adds to the block's; the block takes that share of the chip's drop limit, and the top keeps its own drop within what remains.

Power
-----

On the bench's workload run at the typical corner, with 100% of the pins annotated with activity, sign-off of run 57's layout measures (``scripts/leakage_by_vt.py`` on each run's ``power/instances.tsv``):

======================================  =====================  ===================  ========================
Figure                                  1066.7 MHz (run 58)    800 MHz (run 60)     Release 2.0, 1066.7 MHz
======================================  =====================  ===================  ========================
total                                   42.19 mW               38.93 mW             42.31 mW
the four copies                         168.7 mW               155.7 mW             169.2 mW
assumed for the 11 macros               27.50 mW               27.50 mW             27.50 mW
macros' clock power (Liberty, gated)    5.27 mW                4.31 mW              5.27 mW
standard cells                          9.42 mW                7.12 mW              9.54 mW
leakage, cells and macros               1.58 mW                1.58 mW              1.61 mW
SLVT cells: count, leakage              8,284; 0.099 mW        8,284; 0.099 mW      10,222; 0.123 mW
LVT cells: count, leakage               19,299; 0.048 mW       19,299; 0.048 mW     19,238; 0.048 mW
RVT cells: count, leakage               112,673; 0.018 mW      112,673; 0.018 mW    107,742; 0.018 mW
======================================  =====================  ===================  ========================

The limit at 1066.7 MHz is 45.4 mW (specification, Release 2.0, Power target), and the same layout is held to 40.0 mW at 800 MHz; both are met. The block's own share (standard cells and the macros' Liberty clock power) is 14.69 mW at 1066.7 MHz, 13.8 pJ a sequence, and 11.43 mW at 800 MHz, 14.3 pJ a sequence. Leakage is part of each total. Glitch power is left out, since the activity comes from a run without cell delays. The macros' share rests on the assumed 2.5 mW each and on their typical-only views, so the figures are estimates.

Memory map
----------

The block holds eleven SRAM macros (three 64x64 register files for the block histograms, six 256x64 for the state tables, two 256x34 for the symbol transforms), none of the withdrawn 128x64 shape. The specification (Memory map) gives each instance, its contents and its addressing; the macros are inside the block and the top sees none of them. Since release 1.1 each macro's clock passes a clock gate in its wrapper, open only in a cycle with an access and in shift mode.

Spare cells
-----------

This section is generated: ``scripts/spare_map.py`` (``make spare-map``) writes it from the layout ``build/flow/final/fse_table_stage.def`` (sha256 ``ce672e9ec5931e9c``); change the script or the layout, not the text.

The block holds 3,312 spare cells for logic fixes in the metal layers only, 363.5 um2 or 1.49% of the standard-cell area, in 94 clusters on a grid of 24 um pitch: 8 columns c = 0 to 7 at x = 12 + 24c um and 12 rows r = 0 to 11 at y = 12 + 24r um. Of the 7 grid points over a macro or its 2 um halo, 5 hold a cluster moved beside the macro and 2 hold none, since no free place lies within reach. A cluster may stand up to 12 um from its grid point to keep out of the macros' halos and of the bands 4 um wide along the west and north edges, where the port buffers stand; the centres lie within 12.13 um of their grid points. Every standard cell lies within 23.4 um of a cluster (limit 30 um).

Each cluster fills 4 adjacent rows and holds 4 NAND2x1_ASAP7_75t_R (``nand2``), 4 NOR2x1_ASAP7_75t_R (``nor2``), 3 INVx1_ASAP7_75t_R (``inv1``), 2 INVx3_ASAP7_75t_R (``inv3``), 2 BUFx2_ASAP7_75t_R (``buf2``), 2 BUFx4_ASAP7_75t_R (``buf4``), 2 AOI21x1_ASAP7_75t_R (``aoi21``), 2 OAI21x1_ASAP7_75t_R (``oai21``), 2 AOI22x1_ASAP7_75t_R (``aoi22``), 2 OAI22x1_ASAP7_75t_R (``oai22``), 2 XOR2x2_ASAP7_75t_R (``xor2``), 1 XNOR2x2_ASAP7_75t_R (``xnor2``), 2 SDFHx1_ASAP7_75t_R (``dff``). The clusters of even c and even r hold 1 ICGx1_ASAP7_75t_L (``icg``, a clock gate) besides. Every input is tied low by tie cells at the ends of the cluster's rows (5 a cluster, TIELOx1_ASAP7_75t_R), at most 16 inputs on a tie net ``spare_c<c>r<rr>_tie_net_<n>``, the clock gate's clock and enables among them. The 188 flip-flops have their clock on the core clock's tree (``core_clk``), each on the nearest leaf net (the output of a leaf buffer or clock gate that clocks registers), so its clock arrives with the registers around it; an ECO connects its data pins, and moves its clock pin to another leaf net only where the new register joins another register group. Their scan enable and scan input are tied low, so they stand outside the scan chains. Every output is unconnected, and every spare cell is fixed.

An ECO finds a cell by name: cluster ``spare_c<c>r<rr>`` is the one of grid column c and row rr (two digits), and its cells are ``spare_c<c>r<rr>_<kind>_<n>``, n from 0, with kind ``nand2``, ``nor2``, ``inv1``, ``inv3``, ``buf2``, ``buf4``, ``aoi21``, ``oai21``, ``aoi22``, ``oai22``, ``xor2``, ``xnor2``, ``dff``, ``icg``; or by a query of the layout database for the instances named ``spare_*`` that are FIXED and whose outputs are unconnected, which leaves out the cells that earlier ECOs have used. A used cell's input comes off its tie net, which keeps its other inputs. The table gives each cluster's centre and bounding box in um and its cells by kind.

===========  ======  ======  ===========================  =====  ====  ====  ====  ====  ====  =====  =====  =====  =====  ====  =====  ===  ===  ===
Cluster      x       y       Box x0 y0 x1 y1              nand2  nor2  inv1  inv3  buf2  buf4  aoi21  oai21  aoi22  oai22  xor2  xnor2  dff  icg  tie
===========  ======  ======  ===========================  =====  ====  ====  ====  ====  ====  =====  =====  =====  =====  ====  =====  ===  ===  ===
spare_c0r00  12.12   11.88   10.15 11.34 14.09 12.42      4      4     3     2     2     2     2      2      2      2      2     1      2    1    5
spare_c1r00  36.94   11.88   35.10 11.34 38.77 12.42      4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c3r00  84.13   11.88   82.30 11.34 85.97 12.42      4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c4r00  108.14  11.88   106.16 11.34 110.11 12.42    4      4     3     2     2     2     2      2      2      2      2     1      2    1    5
spare_c5r00  132.14  11.88   130.30 11.34 133.97 12.42    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c6r00  156.11  11.88   154.17 11.34 158.06 12.42    4      4     3     2     2     2     2      2      2      2      2     1      2    1    5
spare_c7r00  180.14  11.88   178.31 11.34 181.98 12.42    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c0r01  12.15   35.91   10.31 35.37 13.99 36.45      4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c1r01  36.94   35.91   35.10 35.37 38.77 36.45      4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c2r01  72.04   35.91   70.20 35.37 73.87 36.45      4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c3r01  84.13   35.91   82.30 35.37 85.97 36.45      4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c4r01  108.16  35.91   106.33 35.37 110.00 36.45    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c5r01  132.14  35.91   130.30 35.37 133.97 36.45    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c6r01  156.11  35.91   154.28 35.37 157.95 36.45    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c7r01  180.14  35.91   178.31 35.37 181.98 36.45    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c0r02  12.12   59.94   10.15 59.40 14.09 60.48      4      4     3     2     2     2     2      2      2      2      2     1      2    1    5
spare_c1r02  36.94   59.94   35.10 59.40 38.77 60.48      4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c3r02  84.13   59.94   82.30 59.40 85.97 60.48      4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c4r02  108.14  59.94   106.16 59.40 110.11 60.48    4      4     3     2     2     2     2      2      2      2      2     1      2    1    5
spare_c5r02  132.14  59.94   130.30 59.40 133.97 60.48    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c6r02  156.11  59.94   154.17 59.40 158.06 60.48    4      4     3     2     2     2     2      2      2      2      2     1      2    1    5
spare_c7r02  180.14  59.94   178.31 59.40 181.98 60.48    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c0r03  12.15   83.97   10.31 83.43 13.99 84.51      4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c1r03  36.94   83.97   35.10 83.43 38.77 84.51      4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c2r03  55.13   87.21   53.30 86.67 56.97 87.75      4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c3r03  84.13   83.97   82.30 83.43 85.97 84.51      4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c4r03  108.16  83.97   106.33 83.43 110.00 84.51    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c5r03  132.14  83.97   130.30 83.43 133.97 84.51    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c6r03  156.11  83.97   154.28 83.43 157.95 84.51    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c7r03  180.14  83.97   178.31 83.43 181.98 84.51    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c0r04  12.12   108.00  10.15 107.46 14.09 108.54    4      4     3     2     2     2     2      2      2      2      2     1      2    1    5
spare_c1r04  36.94   108.00  35.10 107.46 38.77 108.54    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c2r04  54.97   108.00  53.03 107.46 56.92 108.54    4      4     3     2     2     2     2      2      2      2      2     1      2    1    5
spare_c3r04  84.13   108.00  82.30 107.46 85.97 108.54    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c4r04  108.14  108.00  106.16 107.46 110.11 108.54  4      4     3     2     2     2     2      2      2      2      2     1      2    1    5
spare_c5r04  132.14  108.00  130.30 107.46 133.97 108.54  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c6r04  156.11  108.00  154.17 107.46 158.06 108.54  4      4     3     2     2     2     2      2      2      2      2     1      2    1    5
spare_c7r04  180.14  108.00  178.31 107.46 181.98 108.54  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c0r05  12.15   132.03  10.31 131.49 13.99 132.57    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c1r05  36.94   132.03  35.10 131.49 38.77 132.57    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c2r05  55.13   132.03  53.30 131.49 56.97 132.57    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c3r05  84.13   132.03  82.30 131.49 85.97 132.57    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c4r05  108.16  132.03  106.33 131.49 110.00 132.57  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c5r05  132.14  132.03  130.30 131.49 133.97 132.57  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c6r05  156.11  132.03  154.28 131.49 157.95 132.57  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c7r05  180.14  132.03  178.31 131.49 181.98 132.57  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c0r06  12.12   156.06  10.15 155.52 14.09 156.60    4      4     3     2     2     2     2      2      2      2      2     1      2    1    5
spare_c1r06  36.94   156.06  35.10 155.52 38.77 156.60    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c2r06  54.97   156.06  53.03 155.52 56.92 156.60    4      4     3     2     2     2     2      2      2      2      2     1      2    1    5
spare_c3r06  84.13   156.06  82.30 155.52 85.97 156.60    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c4r06  108.14  156.06  106.16 155.52 110.11 156.60  4      4     3     2     2     2     2      2      2      2      2     1      2    1    5
spare_c5r06  132.14  156.06  130.30 155.52 133.97 156.60  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c6r06  156.11  156.06  154.17 155.52 158.06 156.60  4      4     3     2     2     2     2      2      2      2      2     1      2    1    5
spare_c7r06  180.14  156.06  178.31 155.52 181.98 156.60  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c0r07  12.15   180.09  10.31 179.55 13.99 180.63    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c1r07  36.13   180.09  34.29 179.55 37.96 180.63    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c2r07  60.16   180.09  58.32 179.55 61.99 180.63    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c3r07  84.13   180.09  82.30 179.55 85.97 180.63    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c4r07  108.16  180.09  106.33 179.55 110.00 180.63  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c5r07  132.14  180.09  130.30 179.55 133.97 180.63  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c6r07  156.11  180.09  154.28 179.55 157.95 180.63  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c7r07  180.14  180.09  178.31 179.55 181.98 180.63  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c0r08  12.12   204.12  10.15 203.58 14.09 204.66    4      4     3     2     2     2     2      2      2      2      2     1      2    1    5
spare_c1r08  37.48   204.12  35.64 203.58 39.31 204.66    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c2r08  58.37   204.12  56.43 203.58 60.32 204.66    4      4     3     2     2     2     2      2      2      2      2     1      2    1    5
spare_c3r08  83.59   204.12  81.76 203.58 85.43 204.66    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c4r08  108.14  204.12  106.16 203.58 110.11 204.66  4      4     3     2     2     2     2      2      2      2      2     1      2    1    5
spare_c5r08  132.14  204.12  130.30 203.58 133.97 204.66  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c6r08  156.11  204.12  154.17 203.58 158.06 204.66  4      4     3     2     2     2     2      2      2      2      2     1      2    1    5
spare_c7r08  180.14  204.12  178.31 203.58 181.98 204.66  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c0r09  12.15   227.88  10.31 227.34 13.99 228.42    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c1r09  37.48   227.88  35.64 227.34 39.31 228.42    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c2r09  58.73   227.88  56.81 227.34 60.64 228.42    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c3r09  83.59   227.88  81.76 227.34 85.43 228.42    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c4r09  108.16  227.88  106.33 227.34 110.00 228.42  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c5r09  132.14  227.88  130.30 227.34 133.97 228.42  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c6r09  156.11  227.88  154.28 227.34 157.95 228.42  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c7r09  180.14  227.88  178.31 227.34 181.98 228.42  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c0r10  12.12   251.91  10.15 251.37 14.09 252.45    4      4     3     2     2     2     2      2      2      2      2     1      2    1    5
spare_c1r10  37.48   251.91  35.64 251.37 39.31 252.45    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c2r10  58.51   251.91  56.54 251.37 60.48 252.45    4      4     3     2     2     2     2      2      2      2      2     1      2    1    5
spare_c3r10  83.43   251.91  81.59 251.37 85.27 252.45    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c4r10  108.14  251.91  106.16 251.37 110.11 252.45  4      4     3     2     2     2     2      2      2      2      2     1      2    1    5
spare_c5r10  132.14  251.91  130.30 251.37 133.97 252.45  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c6r10  156.11  251.91  154.17 251.37 158.06 252.45  4      4     3     2     2     2     2      2      2      2      2     1      2    1    5
spare_c7r10  180.14  251.91  178.31 251.37 181.98 252.45  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c0r11  12.15   275.94  10.31 275.40 13.99 276.48    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c1r11  37.48   275.94  35.64 275.40 39.31 276.48    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c2r11  58.73   275.94  56.81 275.40 60.64 276.48    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c3r11  83.59   275.94  81.76 275.40 85.43 276.48    4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c4r11  108.16  275.94  106.33 275.40 110.00 276.48  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c5r11  132.14  275.94  130.30 275.40 133.97 276.48  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c6r11  156.11  275.94  154.28 275.40 157.95 276.48  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
spare_c7r11  180.14  275.94  178.31 275.40 181.98 276.48  4      4     3     2     2     2     2      2      2      2      2     1      2    0    5
===========  ======  ======  ===========================  =====  ====  ====  ====  ====  ====  =====  =====  =====  =====  ====  =====  ===  ===  ===

Clock insertion at the port registers
-------------------------------------

The top meets each port group at the clock arrival of the registers that capture its inputs (the first register behind every input port) and launch its outputs (the last register before every output port). The figures below are that clock insertion delay, propagated through the block's clock tree with the extracted parasitics, one timing session per corner with the functional-mode constraints. The arrival of a register is midway between its early and late arrival, as the port budgets count it; with the symmetric on-chip variation derates that is the nominal arrival. The spread from the lowest to the highest is the skew of the port registers, whose limit the sign-off run judges.

``ring_*`` counts the ring's data ports, not ``ring_clk`` and ``ring_rst_n``. The reserved bits ``seq_data[23:19]`` reach the LINK_STATUS flag's register and count with ``seq_*``; ``seq_data[18:17]`` reach ``seq_ready`` combinationally as well as their registers.

Measured on the routed design of run 57, ``build/flow/final/fse_table_stage.def`` with ``build/flow/final/fse_table_stage.spef``, on 2026-12-23. ``checks/port_clocks.tcl`` measures each corner and writes ``build/checks_sta/port_clocks_SS.txt``, ``_FF.txt`` and ``_TT.txt``; ``checks/port_clocks.py table`` writes this section from them (``make port-clocks-table``). ``make check-port-clocks`` measures again and fails when a port has no register, the clock has no propagated tree, or a group's mean is more than 10 ps from the figure here.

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
     - 287.4
     - 300.4
     - 324.9
   * - ``seq_*`` sequence link
     - core_clk
     - FF
     - 169.7
     - 176.1
     - 189.6
   * - ``seq_*`` sequence link
     - core_clk
     - TT
     - 212.6
     - 220.8
     - 238.5
   * - ``desc_*`` descriptor
     - core_clk
     - SS
     - 288.8
     - 302.4
     - 324.1
   * - ``desc_*`` descriptor
     - core_clk
     - FF
     - 172.3
     - 178.7
     - 188.8
   * - ``desc_*`` descriptor
     - core_clk
     - TT
     - 214.6
     - 223.0
     - 237.7
   * - ``tbl_*`` table stream
     - core_clk
     - SS
     - 291.2
     - 298.0
     - 301.6
   * - ``tbl_*`` table stream
     - core_clk
     - FF
     - 174.4
     - 180.8
     - 182.8
   * - ``tbl_*`` table stream
     - core_clk
     - TT
     - 218.7
     - 223.2
     - 225.7
   * - ``ring_*`` register ring
     - ring_clk
     - SS
     - 84.4
     - 85.5
     - 86.2
   * - ``ring_*`` register ring
     - ring_clk
     - FF
     - 50.5
     - 51.8
     - 52.5
   * - ``ring_*`` register ring
     - ring_clk
     - TT
     - 62.8
     - 63.9
     - 64.6

Registers measured per group: seq 137, desc 73, tbl 528, ring 85.

