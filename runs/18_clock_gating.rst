Runs 18 to 21: the clock-gated RTL laid out, and the scan enables that the repair inverted
=========================================================================================

Runs 18 to 21 lay out the RTL of release 1.1 (Clock gating in the specification, with run 16 as its
reason) on the inset core of run 17, with the frozen outline, floorplan, grid and scan plan. The SRAM
clock gates take their clock one level above the flip-flops' leaf buffers (``flow/cts.tcl``).

Run 18: the first layout
------------------------

The RTL of commit c89f147 (every unit gated, first pass) synthesized to 120,799 cells at medium
effort. The flow reached the GDS with 3 tracks of global overflow and 0 router markers. Sign-off's
slack check on it gave setup +108.8 ps at SS and hold +15.7 ps at FF in the functional mode, but its
power check could not run::

    ERROR power        0 of 1 items passed, 1328 s
            error run: the workload test=workload,seed=1 fails on the final netlist: BENCH FAIL:
            cycle 920: workload block 0 ... LL field expected 9, got 4

The RTL passed the same run from random and from unknown starts, in Verilator and in the event
simulator, so the routed netlist was at fault. Sign-off's equivalence check confirmed it::

    FAIL  equiv        5 of 6 items passed, 328 s
            fail registers: 695 of 33343 registers' next states differ from the synthesised netlist:
            u_block_ll.bank_sym[0], ...

The equivalence job proved the detailed-placement netlist equal to the RTL and found the final one
different at the register file's write enable. Tracing the scan enables from ``scan_en`` showed the
cause: the timing repair of the clock-tree stage had rebuilt a leaf net of the scan_en tree with one
inverter (``rebuffer319``, CKINVDCx20) in front of 416 scan enables, 2 of them clock gates. Those
flip-flops took their scan input in functional mode.

Runs 19 to 21: the fix
----------------------

=====  ==================================================================  ==========================
Run    Change                                                              Scan enables not scan_en
=====  ==================================================================  ==========================
18     none                                                                416 of 35,363
19     the scan_en tree's nets held from repair (``setDoNotTouch``)          192 of 34,963
20     also: setup repair with ``scan_en`` and ``test_mode`` held at 0         224 of 34,633
21     also: after each repair, inverters in the tree become buffers         0 of 34,633
=====  ==================================================================  ==========================

The repair added its inverter to a held net in run 19, and in run 20 its buffer pass (507 buffers
removed, 431 inserted) rebuilt the tree although the scan enables carried no timed path. Since the
router's own settings did not keep it out, ``flow/scan_enable.tcl`` now walks the scan_en tree after
every repair and swaps each inverter whose loads are only the tree and scan enable pins for a buffer
of about its drive (one at the clock tree in run 21, none later). The final stage walks the tree once
more and stops unless every scan enable sees ``scan_en`` through buffers; on run 18's layout it
stops with ``416 of 35363 scan enables are not driven by scan_en``. Runs 19 and 20 carry the second
pass of the RTL as well (commits 502efe6 and d9e11ee), and run 20 the synthesis at high effort.

Run 21
------

==============================  ==============  ==============
Figure (flow)                   run 15          run 21
==============================  ==============  ==============
RTL                             4883b29         d9e11ee
synthesized cells               138,083         115,783
setup WNS, SS                   +75.0 ps        +49.7 ps
hold WNS, FF                    +12.9 ps        +16.3 ps
global route overflow           6 tracks        3 tracks
router markers                  0               0
cells after routing             156,178         135,804
utilization, global placement   54.0%           50.5%
utilization, routed             56.4%           53.4%
==============================  ==============  ==============

The equivalence job proves run 21's final netlist equal to the RTL, and the project's own checks pass
14 of 14 on it, the scan shift through all 16 chains among them.
