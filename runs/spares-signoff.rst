Spares: sign-off of release 1.3
===============================

The spare layout of ``runs/spares-stage.rst`` was signed off on ``signoff/rxeq_1100_spares.toml``, first with ``make
spares-record`` at ``627d03c`` (SIGNOFF PASS, 29 checks, the record written to ``runs/signoff.csv``), then under the release
bars by ``make spares-handoff`` in a clean clone, which rebuilt the 1.2 layout and the spare stage on it from an empty build
folder and ran every own check and the views on the 1.3 layout.

.. image:: spares-signoff.png

*The 1.3 layout: the 1.2 layout with the 35 spare groups marked.*

Runs before the release run
---------------------------

A first stage with three test groups passed every sign-off check but the clock slew: one group planned 121 um from any
clk_reg register hung its flops at the end of a 121 um stub, which gave 66.3 ps of slew at the flop's clock pin (limit
60 ps) and moved the clk_reg leaf's arrival. The stage now stops when a leaf clocks no register within 30 um of the group.
The first whole sign-off of the 35-group layout (``--out build/so-spare-run1``) passed every check but the record, which
had no row yet.

The first release run, at ``627d03c``, gave SIGNOFF PASS under the release bars and passed every own check, and then
failed its views step: the views of the spare layout were asked for with the build folder moved, which also moved the
flow's folder away from the database. The views target now names the flow's folder, and the views were written and
checked in the same clone. The release run below repeated the whole target at ``c7cdc69``.

The release run
---------------

``make spares-handoff`` in a clean clone at ``c7cdc69`` took 20.4 minutes. Lines of its sign-off (``signoff run
signoff/rxeq_1100_spares.toml --release``):

::

    PASS  bench        16 of 16 items passed, 111 s
    PASS  slack        36 of 36 items passed, 155 s
    PASS  frozen       7 of 7 items passed, 193 s
    PASS  clocks       16 of 16 items passed, 393 s
    PASS  drc          3 of 3 items passed, 622 s
    PASS  power        4 of 4 items passed, 641 s
    PASS  ir           2 of 2 items passed, 707 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_decisions_per_kcycle=968 bench_latency_cycles=10 bench_cycles=16583 synth_cells=39967
    ... cell_area_um2=6774.3 ... power_mw=42.233 period_ns=0.909 setup_slack_ns=0.018053 hold_slack_ns=0.00854 ...
    SIGNOFF PASS rxeq_1100_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check found 0 changes to ports, pins, pin order, outline, placement and clock tree but the 70 listed spare flops,
with 840 cells added, none moved, resized or removed, and 196 nets rerouted (the 126 of ``runs/spares-stage.rst`` and the
70 new tie nets). The goals held 0 moved, 0 removed and 840 added (at most 888).

Every own check then passed on the 1.3 layout with ``SPARE_PATTERN=spare_g*``: the trunk report (skew 74.4 ps, gated share
94.7% with the 70 spare flops apart), the floorplan check (840 spare cells, 70 spare flops outside the chains), the shift
simulation of all eight chains, the four-state check, SLVT share 0.00% of 45,924 cells, utilization 60.1% placed, each with
its bad case, both bad cases of the spare rules, and the spare report with its bad case (``0 failed``). The views were
written with every view check passing (``0 failed``). The 1.2 and 1.3 DEF files of the run are byte-identical to those of
the record run and of the working tree, so the DRC draws below, made on the working tree's layout, are draws of the
released one.

Figures
-------

===========================================  ===============================  ===============================
Figure                                       1.2 (grade-signoff)              1.3 (spares-signoff)
===========================================  ===============================  ===============================
Setup slack, func, SS                        +17.3 ps                         +18.1 ps
Setup slack, shift, SS                       +679.2 ps                        +679.2 ps
Hold slack, FF (both modes)                  +9.4 ps at ``scan_in[0]``        +8.5 ps at ``scan_in[0]``
Decision output setup, SS                    +151.4 ps at ``dec_valid``       +151.4 ps at ``dec_valid``
Port register arrival, clk_core, SS / FF     210.1 / 119.1 ps                 210.3 / 119.2 ps
clk_core insertion, skew (trunk report)      179.4 to 253.7 ps, 74.3 ps       179.4 to 253.8 ps, 74.4 ps
clk_core skew by the sign-off's path measure 26.3 ps                          26.5 ps
Clock slew, worst                            28.1 ps                          32.1 ps
Worst gate enable setup                      +74.9 ps (adaptation gate)       +74.7 ps (adaptation gate)
Standard cells                               45,084                           45,924 (840 spares)
Cell area                                    6,680.4 um2                      6,774.3 um2
Static IR drop, VDD / VSS                    0.97% / 0.98%                    0.97% / 0.98%
Power on the workload                        42.18 mW                         42.23 mW
===========================================  ===============================  ===============================

Hold at ``scan_in[0]`` lost 0.8 ps although its path, the scan input buffer, its wires and the capturing flop's leaf are
those of 1.2 (the flow's timer reads the same +6.3 ps on both layouts). The sign-off counts port budgets from the clock
arrival of the register nearest the mean arrival. The 70 spare flops moved the SS mean from 210.06 to 210.25 ps, which
picked another reference register (``u_regs.blocks[24]`` in 1.2, an east equalizer register in 1.3) whose FF arrival is
0.7 ps earlier, and the input's launch at FF moved with it. Setup gained 0.8 ps for another reason: the worst path's
capturing register (``u_eq_east.g_phase[0].u_filter.u_sum.stored[8]``) sits on ``clknet_leaf_19_clk_tap_east_east``, which
took the two flops of ``spare_g01``, so its clock arrives 0.5 ps later with a slower edge. The worst clock slew rose from
28.1 to 32.1 ps at a spare flop's clock pin, within the 60 ps limit.

DRC draws
---------

The kit's deck runs on a sample of 56 of the die's 280 windows a draw. The 35 groups lie in 42 windows. ``python3
spare/drc_cover.py`` places each window file of a draw on the grid and counts the windows that hold a spare cell:

::

    python3 spare/drc_cover.py build/grade/src/build/rxeq/spare/final.def <release run>/drc build/so13-drc-N/drc ...
    Spare groups: 35, in 42 of 280 windows
    release run (no seed): 54 windows, 12 with spares (12 new); 12 of 42 spare windows so far
    build/so13-drc-1/drc: 55 windows, 15 with spares (10 new); 22 of 42 spare windows so far
    build/so13-drc-2/drc: 55 windows, 12 with spares (4 new); 26 of 42 spare windows so far
    build/so13-drc-4/drc: 56 windows, 16 with spares (3 new); 30 of 42 spare windows so far
    build/so13-drc-8/drc: 53 windows, 12 with spares (1 new); 34 of 42 spare windows so far
    build/so13-drc-10/drc: 55 windows, 13 with spares (2 new); 38 of 42 spare windows so far
    build/so13-drc-13/drc: 55 windows, 17 with spares (1 new); 40 of 42 spare windows so far
    build/so13-drc-54/drc: 56 windows, 10 with spares (0 new); 40 of 42 spare windows so far
      spare_g02: windows 7,0, not drawn: 7,0
      spare_g27: windows 1,9 2,9, not drawn: 1,9
    Spare windows not drawn: 2

The draws were ``signoff run signoff/rxeq_1100_spares.toml --only drc --seed N --out build/so13-drc-N`` for N = 1 to 18,
21 to 25, 41 to 44 and 51 to 54, 31 draws beside the release run's own, and every one passed. The draws are not uniform
over the die: windows in the middle of the L came up in nearly every draw, while windows on the west edge, beside the SRAMs
and at the notch's edge came up rarely. The last new spare window came with seed 13, and the 18 draws after it added none.
Window 7,0 (``spare_g02``, at the south edge beside the two gradient banks) and window 1,9 (half of ``spare_g27``, beside
the first snapshot bank) were not seen drawn, and their DRC is not checked. Windows are counted on a
20 x 14 division of the die, which the window files' extents match.

During release 1.4, 15 more seeds (101 to 108 and 201 to 207) were started with ``-j 2`` and stopped once their window
files were clipped, since a draw's windows are known before the deck runs. None of them drew window 7,0 or 1,9, so the
deck was not run to its end on any of them, and the two windows stay unchecked after 47 draws.

What was not checked
--------------------

* The two spare windows listed under DRC draws, and every other window that no draw covered.
* As for 1.2: capture mode and test coverage, the RTL compare points that rest on random simulation, the IR drop with the
  chip's real connection to the straps, the SRAMs' typical-only timing and power, and any use of the views by a top.
