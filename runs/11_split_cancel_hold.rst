Runs 11 to 13: the split cancel laid out, and where hold at FF is mended
=======================================================================

Reason for the RTL change
-------------------------

Run 11 lays out the first RTL changed after the freeze, commit 4883b29: the cancel of a split by a
closing sequence that follows it while the split block is still in the table pipeline (specification,
Cancelling a split). Its reasons are the bench run ``mark_after_split``, which measured 163 cycles with
``seq_ready`` low when a 128 KiB mark followed a split within stage A's time, and the design review's
second review, case 5. The text of the change had its own review first (design review, third review).
The same commit pads the two symbol selects that could read past the end of a vector, so the
equivalence job now runs with ``golden_x`` at its strict default.

Run 11: the new RTL on run 10's floorplan and grid
--------------------------------------------------

Synthesis gives 138,083 cells (138,604 for the frozen RTL). The flow ran from synthesis to the GDS on
the frozen outline with the same floorplan, grid and scan plan, in about 6 minutes on four threads.
The stitched netlist of the CI stages is proved equal to the RTL without ``golden_x: dont_care``::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free ...
    equivalence proved

Sign-off's timing checks alone (``--only slack,clocks``) on the routed layout::

    PASS  slack        36 of 36 items passed, 1536 s
    PASS  clocks       16 of 16 items passed, 2335 s
    figures: period_ns=1.25 setup_slack_ns=0.083988 hold_slack_ns=0.011057

Setup at SS gained (+84.0 ps against run 10's +51.7; the worst path is in a mode-cost adder), but hold
at FF fell to +11.1 ps, below run 10's +12.5 ps, on the OF builder's drain register into the odd state
memory's data input. The flow's own report shows the cause: hold is repaired to 15 ps at global
route, and detailed routing takes 3.6 ps of it at FF (15.0 to 11.4 ps).

Run 12: hold repaired to 20 ps at global route (not kept)
---------------------------------------------------------

A 20 ps hold margin at global route added 6,850 buffers (160,399 cells before the ECO), one of which
broke the slew limit after routing (422.9 ps against 320 ps) and set off an ECO round of 588 more.
Routed hold at FF came out at +13.1 ps. The gain of 1.7 ps cost 4.5% more cells, so the margin went
back to 15 ps.

Run 13: the ECO stage mends hold below 15 ps
--------------------------------------------

The ECO stage on the routed database now also runs when hold at FF is below the 15 ps target, and
repairs hold to that target; only the nets of new and moved cells are routed again. It placed 2,629
buffers and left hold at FF at +12.8 ps after the final extraction (+15.0 ps in the ECO's own
session), with setup unchanged. The two paths under 15 ps after the final extraction are single full
adders between registers, in the OF builder and in a mode cost.

==============================  ==============  ==============  ==============  ==============
Figure (flow)                   run 10          run 11          run 12          run 13
==============================  ==============  ==============  ==============  ==============
RTL                             d933fec         4883b29         4883b29         4883b29
synthesized cells               138,604         138,083         138,083         138,083
setup WNS, SS                   +42.2 ps        +69.9 ps        +74.2 ps        +69.9 ps
hold WNS, FF                    +8.1 ps         +11.4 ps        +13.1 ps        +12.8 ps
cells after routing             154,752         153,550         160,987         156,179
utilization                     56.4%           56.0%           57.0%           56.4%
global route overflow           6 tracks        6 tracks        6 tracks        6 tracks
router markers                  0               0               0               0
==============================  ==============  ==============  ==============  ==============

The mutants check on the new RTL and bench (``--only mutants``) catches what it caught on run 10::

    PASS  mutants      2 of 2 items passed, 751 s
    all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

The two survivors are the same as before (``u_cfg_core.seen`` stuck at 1, and the LL description
packer started without an LL table); the verification plan explains why no test at the ports can
see either. The coverage check on the bench of commit 57cc7eb reaches 100% of 2,022 lines and 921
branches.
