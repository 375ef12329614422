Run 10: the whole sign-off on run 9, and the M8 and M9 pitch halved
==================================================================

The whole sign-off ran for the first time to its verdict, on the layout of run 9 (RTL of
commit d933fec, flow of 0b28b0f), in both modes and at every corner, in 79 minutes with
eight jobs and at most 29 GB of memory. Three checks failed::

    FAIL  gatesim      24 of 26 items passed
          fail pending/final/test=repeat,seed=1: nothing fails under the pending row ...: remove the row
          fail pending/final/test=lowprob,seed=1: nothing fails under the pending row ...: remove the row
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 5.5441 % (at most 3), 38.8 mV at u_block_ll.u_hist.u_macro (29.236, 275.328)
          error drop/VSS: power.sources: ['M9', 196.5, 49.0] lies on no wire of VSS
    ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for fse_table_stage: run once with --record, and commit it
    SIGNOFF FAIL fse_table_stage (not signed off): 26 passed; failed: gatesim, ir, record

Every other check passed, DRC, LVS, grid, routing, equivalence, crossings, coverage and mutants
among them.

Diagnosis
---------

* gatesim: both gate-level runs of the routed netlist that had failed on run 7's layout, while the
  bench was being edited, pass on run 9's; their pending rows were stale.
* ir, VSS: the feed points had been written for the wider outline of run 7 (207.4 um). The die of
  the frozen outline is 192.888 um wide, so one column of VSS points lay beyond its east edge.
* ir, VDD: a map of the drop, in 20 by 30 tiles, ran from 4 to 5.5% in the north-west, over the
  histogram macros and the intake and chunk-count logic, down to 0.5% in the lightly used east.
  Average drop was 1.1% at 85 mW. An estimate layer by layer put most of it in the M5 straps
  (0.12 um wide, 3.9 ohm/um), which had to carry current up to 10.8 um to the next M8 strap,
  and in the M9 straps between feed points, with the M5 to M8 via stacks next.
* record: no sign-off run had yet been recorded.

Fix
---

M8 and M9 carry no signal, so each net now has a strap every 10.8 um on both, in place of 21.6,
still between the M6 strap pairs so that the stacked vias from M5 pass no strap of the other net.
That halves the longest M5 run to an M8 strap and doubles the via stacks. The feed points are now
written from the final DEF by ``flow/power_sources.py``: each modelled 16 um pad (every 43.2 um
across and 50 um up for each rail, VSS offset by 10.8 um and 25 um) joins every M9 strap of its net
under it, with three points along each. The flow ran again from the floorplan to the GDS and views
in 5.5 minutes on eight threads; only the grid changed.

==============================  ==============  ==============
Figure                          Run 9           Run 10
==============================  ==============  ==============
IR drop, VDD (sign-off)         5.54%           2.51%
IR drop, VSS (sign-off)         no verdict      2.87%
worst IR drop at                hist. macro LL  hist. macros ML, LL
setup WNS, func, SS (flow)      +45.2 ps        +42.2 ps
hold WNS, FF (flow)             +8.3 ps         +8.1 ps
global route overflow           2 tracks        6 tracks on 6 gcell edges
router markers                  0               0
cells (no fill or taps)         154,743         154,752
utilization                     56.4%           56.4%
==============================  ==============  ==============

The worst drop now lies at the pins of the histogram macros (17.6 mV on VDD, 20.1 mV on VSS), whose
2.5 mW each enter the grid through the M4 bars and the M5 straps above them; the standard cells see at
most 1.3%. VSS has 60 feed points against VDD's 180, because only four columns of VSS pads fall on the
die, and keeps 0.13 points of margin.

Whole sign-off on run 10
------------------------

The whole sign-off ran again on run 10's layout (commit a3a0f85), with ``--record``, in 75 minutes
with eight jobs, and passed::

    PASS  gatesim      24 of 24 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 116 of the die's 580 windows; --seed draws others
          note: 56432 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fse_table_stage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ==============  ==============  ==============
Sign-off figure                 SS              TT              FF
==============================  ==============  ==============  ==============
setup, func                     +51.7 ps        +216.2 ps       +239.0 ps
hold, func                      +33.8 ps        +22.5 ps        +12.5 ps
setup, shift                    +1,024.8 ps     +1,103.4 ps     +1,143.0 ps
hold, shift                     +33.8 ps        +22.5 ps        +12.5 ps
port register skew, core_clk    10.0 ps         8.9 ps          9.7 ps
mean clock arrival, core_clk    305.6 ps        228.6 ps        185.3 ps
==============================  ==============  ==============  ==============

The worst setup path at SS still runs in the cost estimator (``u_cost.totals[2]`` to
``u_cost.greater[38]``); the worst hold at FF is a scan input in the OF builder's drain register.
Other figures of the run: IR drop 2.51% (VDD) and 2.87% (VSS), 85.5 mW at TT on the workload run
(59.1 mW of it the macros' assumed 2.5 mW each and their Liberty), clock slew 39.1 ps at TT, 0 router
violations, 0.92 m of signal wire, coverage 100% of lines and branches, mutants 28 of 30 and 20 of 20.

Two notes of the run limit what it shows: the rtl check's proof left 117 of 102,144 compare points
(the top bits of the normalizers' sums) to 20,000 random cycles, and the DRC deck ran on 116 of the
die's 580 windows. The project's own checks passed on the same layout (``make own-checks``): scan
shift through all 16 chains, the reset simulation of the RTL and the routed netlist, SLVT 0%, the
floorplan and scan targets, and clock insertion at the port registers within 10 ps of the integration
notes' table; each self-test saw its check fail.
