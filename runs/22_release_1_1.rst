Runs 22 to 26: the whole sign-off of the clock-gated layout, the scan_en tree's slew, the scan inputs' hold, and release 1.1
===========================================================================================================================

Run 22 is the first whole sign-off of the clock-gated RTL of release 1.1, on run 21's layout. It
failed on slew in the scan_en tree, which the flow had held from design repair since run 19. Runs 23
and 24 repair that tree and one SRAM clock gate; run 24's whole sign-off passed every check but the
open mutants and missed the release's hold target at FF on one scan input. Runs 25 and 26 delay the
core scan inputs; run 26 is the layout of release 1.1 and carries its recorded sign-off.

Run 22: the whole sign-off of run 21's layout
---------------------------------------------

Every stage was rebuilt from the committed files of commit 982ce0d in an empty build folder (the
RTL of commit d9e11ee). The final DEF equals run 21's byte for byte (SHA-256 700b8f00...). The
whole sign-off ran with ``--record`` and eight jobs, and was stopped after 68 minutes, with its
failures known and the power figures written::

    PASS  bench        16 of 16 items passed, 390 s
    ERROR coverage     1 of 2 items passed, 410 s
            error run: run test=mark_after_split,seed=1 of fse_table_stage_tb does not pass:
            %Error: tb/fse_table_stage_tb.sv:1990: Null pointer dereferenced
    PASS  lvs          7 of 7 items passed, 1978 s
    PASS  gatesim      24 of 24 items passed, 2040 s
    PASS  drc          3 of 3 items passed, 2671 s
    FAIL  electrical   7 of 13 items passed, 2761 s
            fail slew/func/SS: 1148 pins over; worst scan_en_middle_35/A 0.9461 ns (at most 0.32), ...
            fail slew/func/TT: 30 pins over; worst scan_en_middle_35/A 0.9299 ns (at most 0.32), ...
    PASS  slack        36 of 36 items passed, 2773 s    (setup +55.5 ps at SS, hold +13.4 ps at FF)
    OPEN  mutants      1 of 2 items passed, 2922 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
    PASS  clocks       16 of 16 items passed, 3718 s
    PASS  power        4 of 4 items passed, 4081 s

The remaining checks (ir, routing, record and the goals) had not run when it was stopped. Every
other check that ran passed: lock, rebuilt, size, design, structure, equiv, crossings, placement,
grid, rtl, parasitics, corners, macros, exceptions, constrained, sdc.

**Slew.** Every pin over the limit is in the scan_en tree or behind it. The tree is built by place
(``flow/cts.tcl``): a leaf buffer for each 8 um tile of scan enables, a middle buffer for each 40 um
tile of leaves, and one BUFx16f root at the die's centre. Since run 19 its nets were held from
repair (so that timing repair would not rebuild them), and the hold kept design repair off them as
well: the root drove all 38 middle buffers over the whole die, with 0.95 ns of slew at the farthest
against 0.32 and 30 of them over the limit, and at SS the slow middles passed slew over the limit
on to the outputs of 11 leaves and 1,107 scan enables. The flow's own electrical reports showed the same pins (31 at the final stage), but
no stage counted them or stopped on them.

**Coverage.** The coverage check's simulator compiled the bench's null-handle guard without its
short-circuit in this run's environment; the verification plan (Mutants of release 1.1, coverage)
gives what was seen and what stands in. The check run alone on the same commit passed: lines 2,009
of 2,009, branches 870 of 871. The item stands in ``signoff/pending`` as a tool fault.

**Mutants.** 25 of 30 caught over all modules, 20 of 20 in control logic, with the five survivors
that the verification plan lists; the bench is locked, and the miss stands in ``signoff/pending``.

Run 23: the scan_en tree free for design repair
-----------------------------------------------

``flow/scan_enable.tcl`` gives the tree's nets by structure (every net that ``scan_en`` reaches through
buffers and inverters), and each stage now frees them for design repair and holds them again for
timing repair, which the inverter swap still follows. The stage line counts the pins over their slew
or load limits, and the final stage stops on any. On run 21's database the final stage now stops
with ``31 pins over their slew or load limits``.

Design repair put 51 buffers into the tree at the clock-tree stage and 28 more at global route, and
no stage left a scan enable slew over its limit. The final stage stopped on one pin: the output of
the SRAM clock gate of the ML even state table, at 320.2 ps of slew at SS against 320. The SRAM clock
gates drive their macro's clock pin alone, at one drive, and the tree has no buffer behind them.

Run 24: the SRAM clock gates at three drives
--------------------------------------------

The clock-tree stage gives each of the 14 SRAM clock gates the kit's three-drive gate
(``ICGx3``) when it takes it off the tree.

==============================  ==============  ==============  ==============
Figure (flow)                   run 15          run 21          run 24
==============================  ==============  ==============  ==============
RTL                             4883b29         d9e11ee         d9e11ee
synthesized cells               138,083         115,783         115,783
setup WNS, SS                   +75.0 ps        +49.7 ps        +57.6 ps
hold WNS, FF                    +12.9 ps        +16.3 ps        +15.0 ps
pins over slew or load limits   not counted     31              0
global route overflow           6 tracks        3 tracks        3 tracks
router markers                  0               0               0
ECO hold buffers                2,630           not recorded    2,431
cells after routing             156,178         135,804         134,547
cell area after routing         25,585 um2      23,836 um2      23,737 um2
utilization, routed             56.4%           53.4%           53.2%
==============================  ==============  ==============  ==============

The own checks pass 14 of 14 on run 24's routed design (``make own-checks OWN_CHECKS=signoff``):
scan shift through all 16 chains (32,605 flops, every bit compared), the reset simulation, the
SLVT share, floorplan and scan targets, clock insertion at the port registers, the reading of the
hand-off views and the outline. The port registers' mean clock insertion moved by at most 2 ps from
run 21's; the integration notes carry run 24's table, arcs and scan chains, and ``views/`` its models.

Whole sign-off of run 24 with ``--record``
------------------------------------------

The whole sign-off ran on run 24's layout with ``--record`` and eight jobs, in 87 minutes, in a
checkout without the locked files beside it, so its lock check had nothing to compare (CI and the
release clone compare them)::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 478 s
    PASS  bench        16 of 16 items passed, 482 s
    PASS  coverage     3 of 3 items passed, 750 s
            note: nothing fails under the pending row fse_table_stage:coverage in signoff 1.6d: ...
    PASS  lvs          7 of 7 items passed, 933 s
    PASS  rtl          7 of 7 items passed, 2156 s
    PASS  gatesim      24 of 24 items passed, 2202 s
    PASS  drc          3 of 3 items passed, 2908 s
    PASS  electrical   13 of 13 items passed, 2922 s
    PASS  slack        36 of 36 items passed, 2938 s
    OPEN  mutants      1 of 2 items passed, 3156 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
    PASS  power        4 of 4 items passed, 3456 s
    PASS  ir           2 of 2 items passed, 4167 s
    PASS  clocks       16 of 16 items passed, 4209 s
    PASS  routing      6 of 6 items passed, 5082 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN fse_table_stage (not signed off): 27 passed; open: mutants; not applicable: lock,
    frozen, antenna, levels, faults, record

Every check passed but mutants, which is open by its pending row. The coverage simulator kept the
bench's guard in this run's environment, so the coverage check passed, with a note that nothing
fails under its pending row; the row stays, since the fault follows the environment (run 22).

==================================  =====================  =====================
Sign-off figure                     run 15 (release 1.0)   run 24 (release 1.1)
==================================  =====================  =====================
setup, func, SS                     +83.1 ps               +65.7 ps
setup, func, TT / FF                +183.8 / +216.0 ps     +218.0 / +240.5 ps
hold, func, FF                      +14.3 ps               +10.5 ps
hold, func, TT / SS                 +23.9 / +38.7 ps       +20.3 / +34.2 ps
setup, shift, SS                    +1,028.7 ps            +938.0 ps
port register skew, core_clk, SS    14.5 ps                20.6 ps
IR drop, VDD                        1.72% (12.0 mV)        0.76% (5.3 mV)
IR drop, VSS                        2.11% (14.7 mV)        1.15% (8.1 mV)
power, workload, TT                 85.28 mW               38.68 mW
synthesized cells (size check)      138,072                115,772
cells, buffers and ties aside       not recorded           115,510
cell area after routing             25,585 um2             23,737 um2
wire length                         916,972 um             846,243 um
DRC, LVS, routing                   0                      0
coverage, lines and branches        100%, 100%             100% of 2,009, 870 of 871
mutants, all and control            28/30, 20/20           25/30, 20/20
bench close to descriptor           386 worst              386 worst, 238 on workload
mark_after_split stalls             0                      0
==================================  =====================  =====================

The TT and FF setup figures of run 24 are the ports' paths (``seq_data[17]`` and ``seq_data[18]``
to ``seq_ready`` against their budget); the worst register path at SS runs in the cost estimator's
comparison (``u_cost.totals[0]`` to ``u_cost.greater[31]``). The worst hold at FF is a scan input,
``scan_in[13]`` to the first flop of chain 13 (``u_stage_b.u_build_ml.mask_bit[234].live.bit_q``),
at +10.5 ps, below the release's target of +12.5 ps (specification, Power); the next is
``scan_in[9]`` at +14.3 ps, and the worst register-to-register hold is +14.9 ps. The flow's final
report puts every hold path at +15.0 ps or more and does not list ``scan_in[13]`` among its ten
worst, so sign-off reads this input port path at least 4.5 ps worse than the flow; the cause was not
found in this release. Runs 25 and 26 mend it (below). Notes of the run that limit what it shows:
the rtl check's proof left 105 of 99,014 compare points (the top bits of the normalizers' sums) to
20,000 random cycles; the DRC deck ran on 116 of the die's 580 windows (one draw); the macros' power
is the assumed 2.5 mW each with their Liberty, so power and IR drop are estimates; paths through the
macros rest on typical-only timing views.

The own checks passed 14 of 14 after the run, on the same layout.

Runs 25 and 26: the scan inputs' hold
-------------------------------------

The flow times the slow and the fast corner in one session and put every hold path of run 24 at
+15.0 ps or more at FF; sign-off, one corner at a time, read ``scan_in[13]`` at +10.5 ps. The
scan inputs are timed from the port registers' mean clock arrival, and the first flops of some
chains sit behind clock gates about 30 ps later, so these are the paths with the least hold margin
at the ports. Shift leaves the scan inputs more than 400 ps of setup margin, so the clock-tree stage
now puts buffers after each of ``scan_in[0]`` to ``scan_in[14]``, after the hold repair.

=====  ==========================================  ===================================================
Run    Change                                      Hold at FF, sign-off's slack check
=====  ==========================================  ===================================================
24     none                                        +10.5 ps, ``scan_in[13]``
25     one BUFx2 after each core scan input        +12.1 ps, ``scan_in[12]`` (slack check alone)
26     two BUFx2 after each core scan input        +14.4 ps, a register path; scan inputs not among
                                                   the ten worst
=====  ==========================================  ===================================================

Run 25's layout was checked only by sign-off's slack check, run alone, and then replaced. Run 26 is
rebuilt in a clean clone of commit e023fce beside the locked files, with an empty build folder; its
views equal those that the flow of the same commit wrote in the working checkout (SHA-256 of the
final DEF 314eed09... in both).

==============================  ==============  ==============
Figure (flow)                   run 24          run 26
==============================  ==============  ==============
setup WNS, SS                   +57.6 ps        +58.0 ps
hold WNS, FF                    +15.0 ps        +15.2 ps
pins over slew or load limits   0               0
global route overflow           3 tracks        3 tracks
router markers                  0               0
ECO hold buffers                2,431           2,429
cells after routing             134,547         134,549
utilization, routed             53.2%           53.2%
==============================  ==============  ==============

Whole sign-off of run 26 with ``--record``
------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` in the clean clone of commit e023fce rebuilt every stage (7
minutes) and ran the whole sign-off with eight jobs, then the own checks, in 78 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 329 s
    PASS  bench        16 of 16 items passed, 374 s
    PASS  coverage     3 of 3 items passed, 981 s
    PASS  lvs          7 of 7 items passed, 1447 s
    PASS  rtl          7 of 7 items passed, 1558 s
    PASS  gatesim      24 of 24 items passed, 1681 s
    PASS  drc          3 of 3 items passed, 2099 s
    PASS  electrical   13 of 13 items passed, 2283 s
    PASS  slack        36 of 36 items passed, 2287 s
    PASS  power        4 of 4 items passed, 2322 s
    OPEN  mutants      1 of 2 items passed, 2350 s
    PASS  clocks       16 of 16 items passed, 2821 s
    PASS  ir           2 of 2 items passed, 3174 s
    PASS  routing      6 of 6 items passed, 4148 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN fse_table_stage (not signed off): 28 passed; open: mutants; not applicable: frozen,
    antenna, levels, faults, record
    own checks: 14 passed, 0 failed

==================================  =====================  =====================  =====================
Sign-off figure                     run 15 (release 1.0)   run 24                 run 26 (release 1.1)
==================================  =====================  =====================  =====================
setup, func, SS                     +83.1 ps               +65.7 ps               +65.8 ps
setup, func, TT / FF                +183.8 / +216.0 ps     +218.0 / +240.5 ps     +209.4 / +234.6 ps
hold, func, FF                      +14.3 ps               +10.5 ps               +14.4 ps
hold, func, TT / SS                 +23.9 / +38.7 ps       +20.3 / +34.2 ps       +20.4 / +34.3 ps
setup, shift, SS                    +1,028.7 ps            +938.0 ps              +938.1 ps
port register skew, core_clk, SS    14.5 ps                20.6 ps                20.2 ps
IR drop, VDD / VSS                  1.72% / 2.11%          0.76% / 1.15%          0.76% / 1.15%
power, workload, TT                 85.28 mW               38.68 mW               38.68 mW
synthesized cells (size check)      138,072                115,772                115,772
cell area after routing             25,585 um2             23,737 um2             23,734 um2
wire length                         916,972 um             846,243 um             846,186 um
DRC, LVS, routing                   0                      0                      0
coverage, lines and branches        100%, 100%             2,009 of 2,009,        2,009 of 2,009,
                                                           870 of 871             870 of 871
mutants, all and control            28/30, 20/20           25/30, 20/20           25/30, 20/20
==================================  =====================  =====================  =====================

The worst hold at FF is now ``ring_in_valid`` to the ring's configuration flag (+14.4 ps); no scan
input is among the ten worst. The other notes of run 24 hold for run 26 as well: 105 of 99,014
compare points of the rtl check rest on random cycles, the DRC deck ran on 116 of 580 windows (one
draw), and power, IR drop and the paths through the macros are estimates.

Power of release 1.1
--------------------

``scripts/power_breakdown.py`` on run 24's report, per-instance power and netlists, as in run 16;
on run 26's it gives the same tables to 0.01 mW:

=============  =================  =================
Group          run 15, mW         run 24, mW
=============  =================  =================
clock          9.20               4.27
sequential     16.30              1.90
combinational  0.72               0.69
macro          59.05              31.81
total          85.28              38.68
=============  =================  =================

Leakage is 1.47 mW of run 24's total (1.46 in run 15), counted in each group. The macros take the
assumed 27.50 mW and 4.31 mW from their Liberty views, against 31.55 mW in run 15: their clock
gates open only for an access, and the views charge the clock pin on each edge that reaches it.
That share of the saving, 27.24 mW, rests on the views' clock power and is an estimate. The standard
cells take 6.87 mW against 26.23 (74% less): the clock tree 3.54 mW against 8.69, the flip-flops and
clock gates 2.64 mW against 16.81. Without the macro gates' share, the block would take 65.92 mW,
23% below release 1.0 and below the target of 76.75 mW.

=================================  ======  ==========================
Unit (run 24)                      mW      Of it in flip-flops, gates
=================================  ======  ==========================
SRAM macros (assumed)              27.500
SRAM macros (Liberty)              4.312
clock tree                         3.538
u_stage_b.u_build_*                1.016   0.887
u_stage_a.normalize_*              0.323   0.293
u_chunk_*                          0.317   0.238
u_stage_b.u_desc_*                 0.250   0.240
repair and hold buffers            0.273
u_block_*                          0.232   0.213
u_stage_a.select                   0.165   0.140
u_stage_b.u_streamer               0.140   0.099
all other units                    0.614   0.526
total                              38.68   2.64
=================================  ======  ==========================

Release 1.1
-----------

Release 1.1 is commit b296e50, which holds this record and run 26's figures in ``runs/signoff.csv``. Its layout is run 26, which a clean clone of commit e023fce rebuilt and signed off
above; the commits after e023fce change no input of the flow. Commit 58112a0 held run 24 as the
release before the hold miss was mended. Sign-off gives SIGNOFF OPEN, not SIGNOFF PASS: the mutant
bar is missed by one mutant with the locked bench, and the coverage check has a tool fault in some
environments (it passed in runs 24 and 26). Both stand in ``signoff/pending`` with their reasons,
and sign-off's release bars allow nothing open, so release 1.1 has no run with ``--release``.

CI's run on a clean clone of commit 862962a (``.ci/run``, empty HOME, 17 minutes) passed 7 of 7
steps: the model and its fault self-test, the sign-off function checks (SIGNOFF PARTIAL: lock,
design, bench and coverage passing, mutants open by their pending row), the flow through global
placement, the own checks on its netlist and DEF, equivalence, and the early sign-off. Commit b296e50
differs from it only in documents, run records and the wording of the coverage row in
``signoff/pending``.
