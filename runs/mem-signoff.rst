Release 1.7 sign-off
====================

The 1.7 layout is run D of ``runs/mem-layout.rst``: the 1.6 slice with each 256-word bank built from two
fakeram7_128x64 halves, the activity-following capture and adaptation enables, and the 1.3 spare groups placed again,
in the slot of 1.6. ``make mem-layout`` builds it in the 1.7 copy from synthesis to the spare stage.

Record run (mem-record)
-----------------------

``make mem-record`` (``signoff run signoff/rxeq_1100_mem.toml --record``) in the working tree at ``653242d``, on the
layout built from ``2362baa`` (the later commits changed own checks and records only), with the 1.6 layout of the same
build folder as the frozen table's start. The sign-off took 16 minutes::

  PASS  frozen       4 of 4 items passed, 289 s
  PASS  lvs          7 of 7 items passed, 420 s
  PASS  clocks       16 of 16 items passed, 643 s
  PASS  routing      6 of 6 items passed, 747 s
  PASS  gatesim      24 of 24 items passed, 796 s
  OPEN  power        0 of 1 items passed, 819 s
          error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero [open: ...]
  OPEN  ir           0 of 1 items passed, 819 s
  PASS  mutants      2 of 2 items passed, 868 s
  PASS  drc          3 of 3 items passed, 893 s
  PASS  rtl          7 of 7 items passed, 945 s
  OPEN  goals        4 of 5 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_decisions_per_kcycle=968 bench_latency_cycles=10 bench_cycles=16583 synth_cells=40021 die_area_um2=22899
  core_area_um2=22240 cell_area_um2=6910.4 wire_length_um=4.081e+05 period_ns=0.909 setup_slack_ns=0.025673
  hold_slack_ns=0.006553 timed_endpoints=29060 exceptions=26 excepted_endpoints=332 max_delays_ns=1.909
  SIGNOFF OPEN rxeq_1100_mem (not signed off): 26 passed; open: power, ir, goals; not applicable: antenna, rebuilt, levels, faults, record

Every check passes but the three that the locked limits stop. The locked ``signoff/rxeq_1100_mem.limits.toml`` keeps
``macro_mw.fakeram_256x64 = 4.4`` from the limits of 1.6 beside the new ``macro_mw.fakeram7_128x64 = 2.5``; 1.7 has no
fakeram_256x64, and the power check refuses a fixed power for a macro that the layout lacks, so power, IR and the
power goal (the other four goals pass) have no figure. They stand in ``signoff/pending``, and the same power and IR checks
on the locked limits without that one line stand in for them (``make mem-power-measure``, below). The lock cannot be
mended here.

The frozen check held ports, pin shapes, pin order and outline against the 1.6 layout (``mem/frozen_start.py`` leaves
out its four fakeram_256x64 macros, which have no view in 1.7). The record's 15 figures are in ``runs/signoff.csv``
(commit ``6ac35a8``); the power figure is not among them.

Release run (mem-signoff)
-------------------------

``make mem-handoff`` in a clean clone at ``29951f8``, from an empty build folder: the 1.6 layout and the 1.7 layout with
its spares side by side, then ``signoff run signoff/rxeq_1100_mem.toml --release``, the margins and arrivals, the power
and IR measurement and its breakdown, every own check with the spare report, and the views with their checks. It took
48 minutes beside CI and two DRC draws. Under the release bars the open items count as failures::

  PASS  frozen       4 of 4 items passed, 283 s
  PASS  lvs          7 of 7 items passed, 435 s
  PASS  clocks       16 of 16 items passed, 704 s
  PASS  routing      6 of 6 items passed, 758 s
  PASS  gatesim      24 of 24 items passed, 771 s
  ERROR power        0 of 1 items passed, 867 s
  ERROR ir           0 of 1 items passed, 867 s
  PASS  drc          3 of 3 items passed, 870 s
  PASS  mutants      2 of 2 items passed, 898 s
  PASS  rtl          7 of 7 items passed, 921 s
  ERROR goals        4 of 5 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL rxeq_1100_mem (not signed off): 27 passed; failed: power, ir, goals; not applicable: antenna, rebuilt, levels, faults

Every other step passed: the measurement (37.421 mW, the record's figures), the breakdown, ``mem-checks`` (``0
failed``: trunk report and its bad case, floorplan check, own checks and their bad copies, the spare rule checks and
report with their bad cases, the outline, the floorplan check's bad copy, the SRAM gate test over eleven SRAMs and its
tied copy) and ``mem-views`` (GDS, abstract, models and SPEF at SS, FF and TT, each view check and its bad copies).
The handoff's only failed step is the sign-off. The 1.7 DEF and netlist of this clone, of the first release clone at
``6ac35a8`` and of the record's build are byte-identical (SHA-256 ``f96c8c12a7b937fb``, netlist ``17a4a0ec16e2bdd7``,
first 16 digits), and the 1.6 DEF rebuilt beside them is that of the 1.6 release (``4754fc267411bda1``).

The first release run, at ``6ac35a8``, gave the same sign-off and failed one more step: the power breakdown read the
sign-off's folder, which holds no power figure. The hand-off now runs the measurement before the breakdown
(``29951f8``).

Power and IR measurement
------------------------

``make mem-power-measure`` on the same layout: ``signoff run --only power,ir`` on a configuration that includes the
locked limits without their fakeram_256x64 line and the sign-off configuration without its frozen table::

  PASS  power        4 of 4 items passed, 381 s
  PASS  ir           2 of 2 items passed, 493 s
  power_mw=37.421 clock_power_mw=1.491 sequential_power_mw=3.252 combinational_power_mw=4.450 macro_power_mw=28.228
  leakage_power_mw=1.442 ir_drop_pct=1.043 ir_drop_mv=7.302
  drop/VDD 1.0431 % (at most 3), 7.3 mV at u_hist.u_hist1.u_ram_high (171.784, 11.904)
  drop/VSS 0.68129 % (at most 3), 4.77 mV at u_capture.u_snap0.u_ram_low (9.44, 114.096)

37.42 mW against the goal of 38.0 mW, and the project's stage power estimate of the same layout gives 37.42 mW
(``runs/mem-power.rst``, with the breakdown by kind, SRAM and unit). These are a measurement beside the sign-off, not
its verdict.

Margins of 1.6
--------------

==========================================  =========================================  =========================================
Figure                                      1.6 (area-record)                          1.7 (mem-record)
==========================================  =========================================  =========================================
Setup, func, SS (sign-off)                  +34.1 ps, kernel store read to its write   +25.7 ps, kernel store read to its write
Hold, FF (sign-off)                         +8.8 ps at ``reg_wdata[23]``               +6.6 ps, ``scan_in[5]`` to a north
                                                                                       coefficient flop's scan input
Decision output setup, SS (sign-off)        +156.6 ps at ``dec_valid``                 +132.2 ps at ``dec_data[13]``
Setup, shift, SS (sign-off)                 +595.6 ps                                  +556.6 ps
clk_core insertion, skew (trunk report)     190.4 to 263.1 ps, 72.7 ps                 189.5 to 256.4 ps, 66.9 ps
Worst regional gate enable setup            +147.7 ps (kernel store gate)              +116.5 ps (capture gate)
Worst SRAM gate enable setup                +169.3 ps (histogram bank 1)               +50.1 ps (snapshot bank 0, low half)
Mean clk_core port register arrival, SS     227.8 ps                                   222.9 ps
Mean clk_core port register arrival, TT/FF  164.3 ps, 128.9 ps                         160.9 ps, 126.4 ps
Mean clk_reg port register arrival, SS      64.1 ps                                    60.5 ps
Cells placed, wire                          47,231, 393,789 um                         47,578, 408,098 um
Repair and port buffers (breakdown)         7,228                                      7,154
Spare groups, cells                         29, 696                                    31, 744
Starting utilization of the L               65.14%                                     65.80%
Partner skew below a bank's common net      n/a                                        9.6 to 15.1 ps (trunk report)
Power (estimate), IR drop VDD and VSS       35.20 mW, 0.94%, 0.58%                     37.42 mW, 1.04%, 0.68% (measured)
==========================================  =========================================  =========================================

The worst setup path is of the class that X2 of the design review names, the kernel store's read to its own write,
8.4 ps tighter than in 1.6. The hold path moved from a clk_reg port input to a scan input in shift timing (the same
figure holds in func, where scan inputs are timed on the chain's clock): +6.6 ps, 2.2 ps under 1.6's, inside the 10 ps
hold uncertainty that the slack already counts. The decision outputs lost 24.4 ps of their 500 ps budget's margin; their
registers keep their region below the notch's inner corner, 4.95 um clear of the histogram halves' keep-out (X1).

The worst path of each kind in functional mode (sign-off slack check, record run):

============  =======  ========  ======================================================================================
Kind          Corner   Slack     Path
============  =======  ========  ======================================================================================
setup         SS       +25.7 ps  ``u_kstore.u_store.u_ram/rd_out[144]`` to ``u_kstore.u_store.u_ram/wd_in[147]``
setup         TT       +186.7    ``u_kstore.u_store.u_ram/rd_out[64]`` to ``u_kstore.u_store.u_ram/wd_in[64]``
setup         FF       +264.6    ``u_kstore.u_store.u_ram/rd_out[138]`` to ``u_kstore.u_store.u_ram/wd_in[128]``
hold          SS       +25.1 ps  ``scan_in[1]`` to ``u_adapt.gradient[1][11]/SI``
hold          TT       +15.2     ``scan_in[5]`` to ``u_coef_north.taps[83]/SI``
hold          FF       +6.6      ``scan_in[5]`` to ``u_coef_north.taps[83]/SI``
output setup  SS       +132.2    ``u_output.dec_data[13]`` to ``dec_data[13]``
output hold   FF       +68.0     ``u_regfront.reg_rdata[17]`` to ``reg_rdata[17]``
============  =======  ========  ======================================================================================

The flow's timer (``make mem-margins``, SS and FF, extracted parasitics) puts the worst SS setup at +14.0 ps on
``u_eq_east.g_phase[0].u_filter.u_sum.stored[11]`` (1.6: +27.8 ps on the same register) and the worst FF hold at
+5.5 ps from ``scan_in[5]``; the ``smp_*`` input budget keeps +296.0 ps (1.6: +271.4 ps) and the ``dec_*`` output
budget +79.9 ps (1.6: +128.1 ps). The arrivals of the registers that V3 of the review watches (``make mem-margins``,
SS, extracted):

=============================================  ===========================  ===========================
Registers                                      1.6, latest and mean (ps)    1.7, latest and mean (ps)
=============================================  ===========================  ===========================
Launching the regional gates' enables          261.4, 246.4 (64)            252.6, 245.7 (67)
From ``smp_*`` ports                           251.9, 249.7                 246.8, 233.3
To ``dec_*`` ports                             252.6, 249.9                 255.5, 252.4
Ungated flops                                  251.9, 248.5 (352)           251.1, 243.4 (353)
=============================================  ===========================  ===========================

The 1.7 tree arrives earlier than 1.6's at these registers, except at the decision output registers, 2.5 ps later. V3
(no later than 1.4) stays open as in 1.5 and 1.6.

Read and write slack of each bank
---------------------------------

``make mem-read-write``: the flow's timer at SS on the extracted 1.6 and 1.7 layouts (the derates of the SDC, without
the sign-off's own uncertainty, so its slacks run higher than the sign-off's). No path runs from a 256-word bank's read
data straight to its own write pins: the histogram update registers the word it reads (X2's read-to-write path is two
paths), and only the kernel store writes what it reads in one cycle.

==================  ================================  ================================  ==========================
Bank                Read to own write (ps)            Worst read path (ps)              Write setup / hold (ps)
                    1.6 / 1.7                         1.6 / 1.7                         1.6 / 1.7
==================  ================================  ================================  ==========================
snapshot bank 0     none / none                       +331.0 / +408.8                   +205.6 / +153.2, +47.8 / +79.8
snapshot bank 1     none / none                       +332.9 / +341.6                   +201.6 / +155.0, +39.6 / +70.7
histogram bank 0    none / none                       +396.4 / +301.6                   +202.2 / +174.9, +69.0 / +61.0
histogram bank 1    none / none                       +373.2 / +292.8                   +202.2 / +185.4, +71.1 / +48.2
kernel store        +72.7 / +97.6                     +72.7 / +97.6                     +72.7 / +97.6, +32.7 / +52.6
==================  ================================  ================================  ==========================

Through the multiplexer, the histogram banks' worst read paths (to the register window's latch) lose 94.8 and 80.4 ps,
and keep about 290 ps. The write pins, shared by both halves of a bank and timed against each half's own gated clock,
keep at least 153 ps of setup and 48 ps of hold. The flow's timer and the sign-off rank the kernel store's path
between the releases the other way round (+97.6 against +72.7 ps here, +25.7 against +34.1 ps in the sign-off); why
was not traced. The partner skew below each bank's common net is 9.6 to 15.1 ps
(``doc/trunk_plan.rst``).

Macros
------

====================================  ===============  ======================  =============
Instance                              Macro            Place (um)              Orientation
====================================  ===============  ======================  =============
``u_capture.u_snap0.u_ram_low``       fakeram7_128x64  (1.080, 103.680)        FN
``u_capture.u_snap0.u_ram_high``      fakeram7_128x64  (29.356, 103.680)       N
``u_capture.u_snap1.u_ram_low``       fakeram7_128x64  (1.080, 79.920)         FN
``u_capture.u_snap1.u_ram_high``      fakeram7_128x64  (29.356, 79.920)        N
``u_hist.u_hist0.u_ram_low``          fakeram7_128x64  (101.708, 1.104)        FN
``u_hist.u_hist0.u_ram_high``         fakeram7_128x64  (124.206, 1.104)        N
``u_hist.u_hist1.u_ram_low``          fakeram7_128x64  (140.926, 1.104)        FN
``u_hist.u_hist1.u_ram_high``         fakeram7_128x64  (163.424, 1.104)        N
``u_kstore.u_store.u_ram``            fakeram7_64x256  (16.080, 1.104)         FN
``u_adapt.u_grad0.u_ram``             fakeram7_64x28   (65.330, 1.104)         N
``u_adapt.u_grad1.u_ram``             fakeram7_64x28   (65.330, 11.424)        N
====================================  ===============  ======================  =============

.. image:: mem-signoff.png

*The 1.7 layout: the snapshot banks at the north-west corner, each bank's halves across the shared channel, the
histogram halves side by side at the east end of the south edge, the kernel store and gradient banks as in 1.6, the
notch in purple, the spare groups as squares.*

Releases 1.0 to 1.6 at HEAD
---------------------------

In a clone at ``0c71c1f``, whose files of 1.0 to 1.6 are those of the release commit (later commits change ``mem/``,
``signoff/rxeq_1100_mem.toml``, ``signoff/pending``, the CI steps, documents and run records only), ``make area-src``,
``make stop-synth``, ``make final``, ``make framing-final``, ``make power-layout``, ``make grade-stop-final`` and ``make
area-layout`` rebuilt the seven layouts, and ``signoff run`` gave, one sign-off at a time:

=======  ====================================  ============================================================
Release  Configuration                         Result
=======  ====================================  ============================================================
1.6      ``rxeq_1100_area.toml --release``     SIGNOFF PASS, 30 passed (lock and record passing)
1.5      ``rxeq_1100_power.toml --release``    SIGNOFF PASS, 30 passed (lock and record passing)
1.4      ``rxeq_1100_stop.toml --release``     SIGNOFF PASS, 30 passed (lock and record passing)
1.3      ``rxeq_1100_spares.toml --release``   SIGNOFF PASS, 30 passed (lock and record passing)
1.2      ``rxeq_1100.toml --release``          SIGNOFF PASS, 30 passed (lock and record passing)
1.1      ``rxeq_framing.toml --release``       SIGNOFF PASS, 30 passed (lock and record passing)
1.0      ``rxeq.toml``                         SIGNOFF PASS, 29 passed (lock and record passing)
=======  ====================================  ============================================================

Every own check of each passed (``make area-checks``, ``power-checks``, ``stop-checks``, ``spares-checks``,
``grade-checks``, ``framing-checks``, and 1.0's trunk report, floorplan check and own checks with their bad cases; the
views were not made again). ``make stop-synth`` ran before the 1.4 sign-off, as ``make stop-handoff`` runs it.

The DEF files and netlists (SHA-256, first 16 digits) are those that ``runs/area-signoff.rst`` gives for 1.0 to 1.6,
but the 1.6 final stage's netlist, which it does not list:

=======  ====================================================  ==================  ==================
Release  Layout                                                DEF                 Netlist
=======  ====================================================  ==================  ==================
1.0      ``build/rxeq/final``                                  27a2bd158a211db0    6355d4b052a9f004
1.1      ``build/framing/final``                               42a0829a15df8278    b3c1b27750cb17bc
1.2      ``build/grade/src/build/rxeq/final``                  83e86ac9e908037b    9e761f86898cc3ba
1.3      ``build/grade/src/build/rxeq/spare/final``            14d1f819c3971a0b    65a67582b2a5b642
1.4      ``build/grade/src/build/rxeq/stop/final``             af3c072b0539b253    653dc7f20d8bbc09
1.5      ``build/power/src/build/rxeq/final``                  64b49a2e8c34adbc    bf69464a1b8dce1c
1.5      ``build/power/src/build/rxeq/spare/final``            4f79a5b5872e7af9    7c6af3869991cffa
1.6      ``build/area/src/build/rxeq/final``                   53d85bdb9f3e271d    f0b8ac02cb8fb560
1.6      ``build/area/src/build/rxeq/spare/final``             4754fc267411bda1    d6f7286b402019cc
=======  ====================================================  ==================  ==================

Not checked
-----------

* Power, IR and the power goal in the sign-off: open on the locked limits' fakeram_256x64 line; the measurement beside
  it stands in.
* DRC samples 50 of the die's 247 windows a run; the seeded draws are in ``runs/mem-drc.rst``.
* The RTL compare points that rest on random simulation, as in the earlier releases, and the mutants on the SRAM gates'
  SE pins, which the sign-off sets aside; the SRAM gate test judges that pin on the netlist, without timing.
* Why the flow's timer and the sign-off rank the kernel store's read-to-write path between 1.6 and 1.7 the other way
  round.

Release 1.7.1: the 1.7 layout on its mended limits
==================================================

The locked limits of 1.7 now hold the fixed powers of fakeram7_128x64, fakeram7_64x256 and fakeram7_64x28 alone; the
fakeram_256x64 line that stopped the power check is gone. Nothing of the design changed: the 1.7 RTL, scripts and
settings stay, the three pending rows of ``rxeq_1100_mem`` and the stand-in measurement (``make mem-power-measure``) are
taken out, and the power breakdown reads the sign-off's own folder again.

Record run (1.7.1)
------------------

``make mem-record`` in the working tree at ``a92c1e5`` with the mended limits (``d6b831a``), on the 1.7 layout of the
build folder (DEF ``f96c8c12a7b937fb``, netlist ``17a4a0ec16e2bdd7``: no stage was redone). The sign-off took 15
minutes::

  PASS  frozen       4 of 4 items passed, 279 s
  PASS  lvs          7 of 7 items passed, 410 s
  PASS  routing      6 of 6 items passed, 499 s
  PASS  clocks       16 of 16 items passed, 540 s
  PASS  gatesim      24 of 24 items passed, 546 s
  PASS  drc          3 of 3 items passed, 683 s
  PASS  power        4 of 4 items passed, 694 s
  PASS  mutants      2 of 2 items passed, 699 s
  PASS  ir           2 of 2 items passed, 764 s
  PASS  rtl          7 of 7 items passed, 876 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  figures: ... power_mw=37.421 period_ns=0.909 setup_slack_ns=0.025673 hold_slack_ns=0.006553 ...
  SIGNOFF PASS rxeq_1100_mem: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run record gains the row ``rxeq_1100_mem,power_mw,37.4206`` (``7179eb4``); the other 15 figures are those of
1.7's record. Power and IR from the sign-off's own checks::

  power_mw=37.421 clock_power_mw=1.491 sequential_power_mw=3.252 combinational_power_mw=4.450 macro_power_mw=28.228
  leakage_power_mw=1.442 ir_drop_pct=1.043 ir_drop_mv=7.302
  drop/VDD 1.0431 % (at most 3), 7.3 mV at u_hist.u_hist1.u_ram_high (171.784, 11.904)
  drop/VSS 0.68129 % (at most 3), 4.77 mV at u_capture.u_snap0.u_ram_low (9.44, 114.096)

These are the figures of the earlier measurement on limits without the fakeram_256x64 line (37.421 mW, 1.043% and
0.681%), to the last digit: that line was the only difference, and the power goal of 38.0 mW passes with 0.58 mW left.

Release run (1.7.1)
-------------------

``make mem-handoff`` in a clean clone at ``7179eb4`` (the record's rows committed), from an empty build folder: the
1.6 and 1.7 layouts side by side, ``signoff run signoff/rxeq_1100_mem.toml --release``, the margins and arrivals, the
power breakdown from the sign-off's folder, every own check and the views with their checks. It took 33 minutes::

  PASS  frozen       4 of 4 items passed, 365 s
  PASS  lvs          7 of 7 items passed, 522 s
  PASS  clocks       16 of 16 items passed, 758 s
  PASS  routing      6 of 6 items passed, 792 s
  PASS  gatesim      24 of 24 items passed, 795 s
  PASS  power        4 of 4 items passed, 885 s
  PASS  drc          3 of 3 items passed, 930 s
  PASS  mutants      2 of 2 items passed, 961 s
  PASS  ir           2 of 2 items passed, 964 s
  PASS  rtl          7 of 7 items passed, 1009 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS rxeq_1100_mem: 30 passed; not applicable: antenna, rebuilt, levels, faults

The hand-off's last line was ``0 failed``: the margins (those of 1.7, above), the breakdown (37.421 mW, 1.442 mW of it
leakage), ``mem-checks`` and ``mem-views``. The clone's 1.7 DEF and netlist are byte-identical to 1.7's
(``f96c8c12a7b937fb``, ``17a4a0ec16e2bdd7``), and its 1.6 DEF to 1.6's (``4754fc267411bda1``).

Trace: the snapshot halves' SRAM gate enable
--------------------------------------------

``make mem-trace`` (``mem/trace.sh``, ``mem/trace.tcl``, ``mem/trace.py``) reports each SRAM gate's enable at its own
gate pin by pin, with the clock paths expanded, at SS on the 1.6 and 1.7 layouts. In the flow's timer with extracted
wires it gives the trunk report's figures exactly: +50.1 ps at ``u_capture.u_snap0.u_gate_low`` in 1.7 and +169.3 ps at
``u_hist.u_hist1.u_gate`` in 1.6. The worst 1.7 enable and the same bank's enable in 1.6 (+176.2 ps at
``u_capture.u_snap0.u_gate``), by part (ps):

=====================================  ======================================  ======================================  =======
Part                                   1.6, ``u_snap0.u_gate``                 1.7, ``u_snap0.u_gate_low``             1.7-1.6
=====================================  ======================================  ======================================  =======
Launching register                     ``u_adapt.read_count[7]``               ``u_adapt.read_count[2]``
Its clock arrival (adaptation region)  250.4                                   241.0                                   +9.4
Clock to output (SDFHx1, QN)           114.8 (fanout 6, 4.2 fF)                89.9 (fanout 2, 1.4 fF)                 +24.9
Hold buffers on the path               61.3 (one BUFx4 after QN)               113.4 (two BUFx2 after QN, one before   -52.1
                                                                               the half's AND)
Logic                                  375.0 in 10 cells: read address         456.2 in 12 cells: the same compare     -81.2
                                       compare, arbitration (OR5, AND4,        and arbitration (AO32, OA33, OR5),
                                       AND2) and the chip enable (AO21)        the chip enable (OAI21, OR2 with
                                                                               fanout 8, INV, AND2 with fanout 7),
                                                                               the half select (OA332) and the
                                                                               half's AND (AND2)
Wires                                  3.3                                     8.6                                     -5.3
Enable arrival                         804.8                                   909.1                                   -104.3
Gate's clock arrival, less one period  149.9 (CLK wire 5.3, slew 35 ps)        134.4 (CLK wire 19.3, slew 70 ps: the   -15.5
                                                                               gate stands 19.4 um from its leaf
                                                                               buffer)
Uncertainty                            -30.0                                   -30.0
Gating setup (ICGx5 ENA)               -47.9                                   -54.1 (the slower clock slew)           -6.2
Slack                                  +176.2                                  +50.1                                   -126.1
=====================================  ======================================  ======================================  =======

Of the 126 ps lost, the split adds 81 ps of logic (the half select and the half's AND behind a chip enable with
fanouts of 8 and 7, since the enable now feeds two gates and the two halves' chip enables), the hold buffers 52 ps, and
the gate's place 22 ps (its clock arrives 15.5 ps earlier over a 19 um wire with a 70 ps slew, which also lengthens its
setup by 6 ps); a faster launch (lighter load) and an earlier launching clock give back 34 ps. The hold buffers sit
where the repair put them for the shorter paths that share these nets: two right after the counter's output, so that
every load of the counter waits for them, and one ahead of the half's AND. The snapshot bank 1 halves (+72.8 and
+75.5 ps) and bank 0's high half (+63.4 ps) take the same logic with fewer hold buffers (68.0 ps). The histogram halves
(+141.7 ps at worst) start at the register window's ``u_regs.win_hist_req`` and the kernel store's gate (+133.0 ps) at
its copy counter.

For the next grade: at 833 ps every one of these enables loses 76 ps. Of the three parts, the hold buffers on the
shared counter nets and the gate's long clock wire are placement and repair effects that can go without touching the
function; the half select and its AND are the split's own logic.

Trace: the kernel store's read to its own write in the two timers
-----------------------------------------------------------------

The same script times the kernel store's worst read-to-write path in four ways on each layout: the flow's timer with
its own libraries and extracted wires, the same without any wires, the flow's libraries on the sign-off's parasitics,
and the sign-off's libraries and parasitics (the last reproduces the sign-off's slack within 0.5 ps)::

  run                    launch   c2q   cells (n)    hold  wires  arrive capture  unc   crpr  setup  slack
  1.6 flow, no wires      208.5  239.8  516.5 (15)  113.5    0.0   964.8   171.1  -30.0  37.3  -50.0  +72.7
  1.6 flow, extracted     251.4  239.8  550.1 (13)   99.5    7.0  1048.4   209.3  -30.0  41.8  -50.0  +31.7
  1.6 flow libs, s/o RC   252.2  239.8  546.8 (13)   98.7    8.3  1047.1   210.0  -30.0  41.9  -50.0  +33.7
  1.6 sign-off            252.2  239.8  546.8 (13)   98.7    8.3  1047.1   210.0  -30.0  41.9  -50.0  +33.7
  1.7 flow, no wires      193.8  239.8  491.6 (13)   78.0    0.0   925.3   159.2  -30.0  34.7  -50.0  +97.6
  1.7 flow, extracted     242.9  239.8  543.7 (12)   83.9   25.0  1051.4   202.5  -30.0  40.1  -50.0  +20.2
  1.7 flow libs, s/o RC   242.7  239.8  537.7 (12)   82.9   26.0  1046.2   202.4  -30.0  40.0  -50.0  +25.2
  1.7 sign-off            242.7  239.8  537.7 (12)   82.9   26.0  1046.2   202.4  -30.0  40.0  -50.0  +25.2

The figures of 1.7's read and write table (+72.7 and +97.6 ps) are those of the first rows: ``mem/read_write.tcl``
extracts the wires but never writes and reads them back, and the timer then sees no wires at all (its log says so;
``tools/README.rst`` gives the two messages). Without wires the clock tree arrives about 45 ps earlier and the path has no wire delay,
and what is left between the releases is their hold buffers: 113.5 ps on 1.6's worst path against 78.0 on 1.7's. With
the wires, the flow's timer ranks the releases as the sign-off does (1.7 +20.2 against 1.6 +31.7 ps), 5 ps under the
sign-off; the flow's libraries on the sign-off's parasitics give the sign-off's slack exactly, so on this path the
libraries differ in nothing and the parasitics are all of the difference.

By part, the sign-off's 1.7 path is 8.5 ps worse than 1.6's: its wires take 17.7 ps more (26.0 against 8.3 ps), its
cells 9.1 ps less (one cell fewer, 15.8 ps less in hold buffers), and the clock is even (launch 9.5 ps earlier, capture
7.6 ps earlier, 1.9 ps less reconvergence credit). Hold buffers stand on this path in both releases (83 and 99 ps), the
last of them ahead of the write data pin: the repair's buffers for the shorter paths into the same pins lie on the
read-to-write path too. Where the extra wire of 1.7 runs was not traced net by net.

The read and write table of release 1.7 above is therefore a table without wires; its ranking and its slacks do not
stand. ``mem/read_write.tcl`` stays as it is with release 1.7's scripts; the kernel store's rows above replace it for
this path, and the next grade's table reads the wires back.

Carried from 1.7
----------------

These stand as in 1.7 and were not worked in 1.7.1:

* DRC: 50 of the die's windows outside the notch, most of them over SRAMs, were never seen drawn
  (``runs/mem-drc.rst``).
* Spare group 04 stands 2.4 um from its point in the dense adaptation rows, under the 3 um move limit of 1.7.
* V3's arrival wording stays open from 1.5: the 1.7 tree arrives earlier than 1.6's except at the decision output
  registers, 2.5 ps later.
