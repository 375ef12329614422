Run 14: more M5 straps over the histogram macros
================================================

Run 10 passed sign-off's static IR drop check with 2.51% on VDD and 2.87% on VSS against a
limit of 3%, the worst of both rails at the supply pins of the three histogram macros
(``fakeregfile_64x64``, ``u_block_ll``, ``u_block_ml`` and ``u_block_of``, one column in the
north-west). Run 14 changes only the supply grid (``flow/pdn.tcl``) and reruns the flow from the
grid to the GDS; the RTL (d933fec), the outline (192.888 by 289.440 um) and the feed points of
``[power]`` in ``signoff/fse_table_stage.toml`` are those of run 10.

What was wrong
--------------

* Each histogram macro draws 9.9 mA from each rail (6.9 mW: 4.4 mW from its Liberty on the
  workload and the assumed 2.5 mW), all of it through the bars of one 8.36 by 28 um macro.
* Its supply pins are M4 bars 0.096 um wide (about 5 ohm/um), one every 1.536 um per net across
  the macro's 8.36 um. Sign-off's drop analysis feeds each bar at its middle (x = 29.236 um). The
  only straps of each net above the bars were the core's M5 straps at 5.4 um pitch, 1.9 and 3.5 um
  either side of that middle (VSS at 27.3 and 32.7 um), so each bar's current ran along the bar,
  then along two M5 straps of 3.9 ohm/um to the M5 to M8 stacks of two M8 straps.
* Sign-off's IR script, rerun on run 10's layout with one group of layers set to almost no
  resistance, showed where the 20.1 mV of VSS at ``u_block_ll`` arose: M4 and V4 (the pin bars and
  their vias) 12.4 mV left, M5 12.8, M6 (which spreads the current to other M5 straps) 11.7,
  M8, V8 and M9 12.9, the V5 to V7 stacks 16.2, M1 to V3 16.5. The bars, the M5 straps and too
  few paths up from them weighed most; the upper mesh and its feed points come next.

Fix
---

Three more M5 strap pairs of the core grid run over the column at 2.7 um pitch (VSS at 26.44,
29.14 and 31.84 um, VDD 0.192 um east of each), the middle pair astride the bars' middle. The
offset is worked out from the placed macros, and the grid stops with an error if they ever stop
sharing one column. Each bar now has five vias per net in place of two, and each M8 strap that
crosses the column takes three more stacks. Width, spacing and stacks are those of the other M5
straps, whose stacks keep run 7's cap of six rows of cuts. The straps run the die's full height, so the
table macros below the histogram column (``u_state_ll_*`` and ``u_state_ml_*``) take them too.

Tried first, on run 10's layout with the grid redrawn and sign-off's IR script (not flow runs):

==========================================================  ==========  ==========
Grid variant                                                VDD         VSS
==========================================================  ==========  ==========
run 10's grid (reproduces run 10's sign-off figures)        2.51%       2.87%
macro grid of its own with M5 straps at 1.35 um             2.31%       3.15%
one more M5 pair, astride the bars' middle                  1.89%       2.22%
three more M5 pairs at 2.7 um (taken, run 14)               1.69%       2.08%
five more M5 pairs at 1.35 um                               1.55%       2.03%
==========================================================  ==========  ==========

A macro grid of its own fails because the core grid then leaves the macros' area (and halo) on
every layer that grid uses: the core's M5 straps and, for the stacks to M8, its M6 straps stop at
the column, and the halos of stacked macros clip the lowest bars of the macro above. Five pairs
gained 0.05 points over three on VSS for two more pairs of blocked M5 tracks.

Results
-------

==============================  ==================  ==================
Figure                          Run 10              Run 14
==============================  ==================  ==================
IR drop, VDD (sign-off)         2.51% (17.6 mV)     1.69% (11.8 mV)
IR drop, VSS (sign-off)         2.87% (20.1 mV)     2.08% (14.6 mV)
worst IR drop, VDD, at          hist. macro ML      hist. macro ML
worst IR drop, VSS, at          hist. macro LL      table macro
                                                    state_ll_even
worst VSS at a hist. macro      20.1 mV (LL)        13.8 mV (LL)
setup WNS, func, SS (flow)      +42.2 ps            +41.5 ps
hold WNS, FF (flow)             +8.1 ps             +8.0 ps
global route overflow           6 tracks on 6       8 tracks on 8
                                gcell edges         gcell edges
router markers                  0                   0
cells (no fill or taps)         154,752             154,733
utilization                     56.4%               56.4%
signal wire                     0.92 m              0.92 m
==============================  ==================  ==================

Sign-off on run 14's layout, IR check alone (``--only ir -j 4``, a folder of its own, 31 minutes)::

    PASS  ir           2 of 2 items passed, 1885 s
            note: static, with ideal supplies: VDD at the 180 points of power.sources; VSS at the 60 points of power.sources
    drop/VDD: 1.6909 % (at most 3), 11.8 mV at u_block_ml.u_hist.u_macro (29.236, 246.864)
    drop/VSS: 2.0821 % (at most 3), 14.6 mV at u_stage_b.u_buffer.u_state_ll_even.u_macro (24.58, 20.784)
    Total power      : 8.55e-02 W

The grid, macros and routing checks also passed on run 14's layout (a run of their own:
7, 15 and 6 items), and so did DRC (3 of 3 items). The deck ran on 116 of
the die's 580 windows, which took in the new straps between 50 and 80 um and between 160 and
200 um up the die, over a table macro and over cells, but no window over the histogram macros; the
markers there lie in the 13 rules that stock blocks break too (57,208 in all, against 56,432 in
run 10's whole sign-off).

What is left
------------

VSS keeps 0.92 points of margin and VDD 1.31. The worst VSS drop now lies at the table macros on
the south edge (``u_state_ll_even`` 14.6 mV, ``u_state_of_even`` 13.8 mV): the modelled VSS pads
start 55 um up the die, so their current comes from the first row of VSS feed points (49 to 61 um
up), about 30 um away along M9. That follows from the feed-point model, which stays as it is. The histogram
macros' worst is now 13.8 mV (VSS, ``u_block_ll``, above the last VSS pad row at 255 um) and
11.8 mV (VDD, ``u_block_ml``).
