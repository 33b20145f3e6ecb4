Release 1.5 sign-off
====================

The 1.5 layout is a new synthesis and layout of the 1.4 function with a clock gate in front of each SRAM
(``runs/power-tree.rst``), in the slot of 1.0, with the 1.3 spare groups placed again on it. ``make power-layout`` builds
it in the 1.5 copy: synthesis, floorplan, placement, tree, routing and the final stage, then the spare stage and its
final stage. The record run (power-record) signed it off with ``signoff run signoff/rxeq_1100_power.toml --record`` on
the layout built from the sources of ``434dc30``, whose patches are those of every later commit, and every own check ran
on it with ``make power-checks``, ``make power-margins`` and ``make power-breakdown``.

::

  PASS  slack        36 of 36 items passed, 118 s
  PASS  frozen       4 of 4 items passed, 117 s
  PASS  goals        5 of 5 items passed, 0 s
  figures: bench_decisions_per_kcycle=968 bench_latency_cycles=10 bench_cycles=16583 synth_cells=39898 die_area_um2=26041 core_area_um2=25334 cell_area_um2=6792.7 wire_length_um=3.6269e+05 power_mw=34.866 period_ns=0.909 setup_slack_ns=0.023129 hold_slack_ns=0.008837 timed_endpoints=28448 exceptions=26 excepted_endpoints=332 max_delays_ns=1.909
  SIGNOFF PASS rxeq_1100_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check held ports, pins, pin order and outline against the 1.0 layout. The goals are the grade's (throughput,
latency, die area) and power at most 38.0 mW. The record check only wrote its 16 figures in this run, which the release
run then compares with.

Release run
-----------

``make power-handoff`` in a clean clone at ``1597e47`` (power-signoff run), from an empty build folder: the 1.0 layout
and the 1.5 layout with its spares side by side, then ``signoff run signoff/rxeq_1100_power.toml --release``, the
margins and arrivals, the power breakdown, every own check with the spare report, and the views with their checks. The
whole target took 35 minutes on this machine, 19 of them in the sign-off, while the 1.0 to 1.4 rebuilds shared it.

::

  PASS  frozen       4 of 4 items passed, 324 s
  PASS  lvs          7 of 7 items passed, 491 s
  PASS  gatesim      24 of 24 items passed, 894 s
  PASS  power        4 of 4 items passed, 932 s
  PASS  mutants      2 of 2 items passed, 1091 s
  PASS  ir           2 of 2 items passed, 1091 s
  PASS  drc          3 of 3 items passed, 1096 s
  PASS  rtl          7 of 7 items passed, 1125 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: bench_decisions_per_kcycle=968 bench_latency_cycles=10 bench_cycles=16583 synth_cells=39898 die_area_um2=26041 core_area_um2=25334 cell_area_um2=6792.7 wire_length_um=3.6269e+05 power_mw=34.866 period_ns=0.909 setup_slack_ns=0.023129 hold_slack_ns=0.008837 timed_endpoints=28448 exceptions=26 excepted_endpoints=332 max_delays_ns=1.909
  SIGNOFF PASS rxeq_1100_power: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed against the record run's figures, and the 1.5 DEF files (``final.def`` and
``spare/final.def``) are byte-identical to the record run's. Its spare GDS has another hash; the record run's file was
not kept, so whether it differs only in the records' time stamps, as for 1.0 to 1.4, was not checked. The mutant
draw gave the record run's verdicts (29 of 30 and 20 of 20, #19 surviving, #20 and #23 set aside). Every step after the
sign-off passed: ``power-margins``, ``power-breakdown`` (the figures below), ``power-checks`` (trunk report and its bad
case, floorplan check and its bad case, the own checks, the spare report and the bad cases of the spare rules: 0 failed)
and ``power-views`` (GDS, abstract, SS, FF and TT models and SPEF, every view check and the bad view cases: 0 failed).
The same clone then ran ``make power-lockstep`` (14 runs, 0 failed) and ``make power-lockstep-bad`` (failed on the late
enable, as it must; ``runs/power-lockstep.rst``).

Releases 1.0 to 1.4 at this commit
----------------------------------

In a second clean clone at ``1597e47``, ``make grade-stop-final``, ``make final`` and ``make framing-final`` rebuilt
releases 1.0 to 1.4, and a third clean clone at ``e5a74aa``, the 1.4 release commit, built the same five layouts on the
same machine. The DEF files and netlists of the two clones are byte-identical (SHA-256, first 16 digits):

=======  ====================================================  ==================  ==================
Release  Layout                                                DEF                 Netlist
=======  ====================================================  ==================  ==================
1.0      ``build/rxeq/final``                                  27a2bd158a211db0    6355d4b052a9f004
1.1      ``build/framing/final``                               42a0829a15df8278    b3c1b27750cb17bc
1.2      ``build/grade/src/build/rxeq/final``                  83e86ac9e908037b    9e761f86898cc3ba
1.3      ``build/grade/src/build/rxeq/spare/final``            14d1f819c3971a0b    65a67582b2a5b642
1.4      ``build/grade/src/build/rxeq/stop/final``             af3c072b0539b253    653dc7f20d8bbc09
=======  ====================================================  ==================  ==================

The GDS files of the two clones
differ in their hashes, and are equal once the time stamps of the library and cell records (BGNLIB, BGNSTR) are zeroed,
as a short script compared; the same script tells the 1.3 and 1.4 GDS files apart. The sign-offs of 1.0 to 1.4 on the
layouts of the ``1597e47`` clone are in the README (State).

Power
-----

``make power-breakdown`` on the record run's folder, against the 1.4 record (``runs/power-breakdown.rst``). The SRAMs
have typical timing views only and the specification's fixed SRAM power is added on top, so these are estimates.

==========================================  ============  ============
Kind                                        1.4 (mW)      1.5 (mW)
==========================================  ============  ============
Clock network                               1.737         1.644
Sequential                                  3.705         3.712
Combinational                               4.220         4.193
Macros, fixed power of the specification    23.100        23.100
Macros, their timing views                  9.472         2.217
Total                                       42.234        34.866
Of which leakage                            0.923         0.924
==========================================  ============  ============

==========================  ===========  ===============  ===============  ===============
SRAM                        Macro        Clock runs       View 1.4 (mW)    View 1.5 (mW)
==========================  ===========  ===============  ===============  ===============
``u_adapt.u_grad0``         64x28        46.9% -> 1.7%    1.515            0.180
``u_adapt.u_grad1``         64x28        46.9% -> 1.7%    1.515            0.180
``u_capture.u_snap0``       256x64       46.9% -> 5.2%    1.519            0.286
``u_capture.u_snap1``       256x64       46.9% -> 5.2%    1.519            0.286
``u_hist.u_hist0``          256x64       46.9% -> 19.9%   1.525            0.727
``u_hist.u_hist1``          256x64       46.9% -> 8.2%    1.518            0.375
``u_kstore.u_store``        64x256       7.6% -> 1.6%     0.361            0.181
==========================  ===========  ===============  ===============  ===============

The clock shares are the sign-off's simulated toggles at each SRAM clock pin, and equal those that the lockstep
comparison counts from the chip enables on the same run. The SRAM views fell by 7.26 mW, and the slice by 7.37 mW to
34.87 mW, 3.13 mW inside the goal. Clock network, sequential and combinational power moved by less than 0.1 mW each,
the seven gates included.

================================  ==============  ==============
Unit (instance names)             1.4 (mW)        1.5 (mW)
================================  ==============  ==============
``u_hist`` (of which SRAMs)       3.228 (3.043)   1.292 (1.103)
``u_adapt`` (of which SRAMs)      3.851 (3.030)   1.183 (0.361)
``u_capture`` (of which SRAMs)    3.131 (3.038)   0.668 (0.572)
``u_kstore`` (of which SRAMs)     0.366 (0.361)   0.186 (0.181)
Unnamed logic                     3.198           3.177
Clock tree buffers                1.729           1.627
Repair and port buffers           1.022           1.016
``u_eq_east``, ``u_eq_north``     0.773, 0.582    0.777, 0.585
Other units                       1.164           1.161
================================  ==============  ==============

Since the goal is met with 3.1 mW to spare, the later levers of the plan were not taken.

Clock tree and gates
--------------------

The trunk report of the 1.5 layout (``make power-checks``, SS with extracted parasitics):

::

  all                           180.6      251.6     71.0   insertion met (limit 350 ps), skew met (limit 80 ps)
  u_gates.u_gate_adapt.u_icg             30.5         87.0        414.4   met
  SRAM gate                      region     clock (ps)    SRAM (ps)   setup (ps)    hold (ps)   result
  u_adapt.u_grad0.u_gate         adapt           159.1        219.7        248.9        298.5   met
  u_adapt.u_grad1.u_gate         adapt           158.7        219.2        266.0        311.8   met
  u_capture.u_snap0.u_gate       capture         182.8        242.1        102.4        297.7   met
  u_capture.u_snap1.u_gate       capture         182.6        241.8        112.3        288.1   met
  u_hist.u_hist0.u_gate          hist            173.9        231.5        205.4        249.8   met
  u_hist.u_hist1.u_gate          hist            173.9        232.0        200.2        254.9   met
  u_kstore.u_store.u_gate        kstore          183.6        241.9        147.3        223.2   met
  clk_core flops behind a regional gate: 6331 of 6683, 94.7% (limit 90%)   met

Every regional gate's clock arrives at 30.3 to 31.0 ps, against 140 ps.

Thin margins of 1.4
-------------------

==========================================  ==========================  ==========================
Figure                                      1.4 (stop-signoff)          1.5 (power-record)
==========================================  ==========================  ==========================
Setup slack, func, SS (sign-off)            +18.1 ps                    +23.1 ps
Hold slack, FF (sign-off)                   +8.9 ps at ``scan_in[0]``   +8.8 ps at ``reg_addr[11]``
clk_core insertion, skew (trunk report)     179.4 to 253.8 ps, 74.4 ps  180.6 to 251.6 ps, 71.0 ps
Worst regional gate enable setup            +74.7 ps                    +87.0 ps
Worst SRAM gate enable setup                                            +102.4 ps
Mean clk_core port register arrival, SS     210.3 ps                    214.6 ps
Worst clock slew                            32.1 ps                     27.8 ps
Static IR drop                              0.98%                       0.79%
LVT share of standard cells                 34.8% (15,960 of 45,924)    35.6% (16,416 of 46,176)
SLVT share                                  0                           0
Cells, standard cell area                   45,924, 6,774 um2           46,176, 6,793 um2
==========================================  ==========================  ==========================

The LVT share is counted over the DEF's COMPONENTS, taps, fill and decaps left out, as the SLVT check counts. FF hold
is 0.1 ps thinner, on a clk_reg port input of the register front end that the SRAM gates do not reach; the SRAM gates
themselves keep more than 100 ps of enable slack.

Arrivals against 1.4
--------------------

``make power-margins`` on the 1.5 layout and ``make stop-arrivals`` on the 1.4 layout (SS, extracted parasitics):

=============================================  ===========================  ===========================
Registers                                      1.4, latest and mean (ps)    1.5, latest and mean (ps)
=============================================  ===========================  ===========================
64 launching the regional gates' enables       244.7, 234.3                 250.9, 242.0
50 from ``smp_*`` ports                        234.3, 232.8                 244.9, 232.7
18 to ``dec_*`` ports                          231.1, 230.0                 232.8, 231.2
352 ungated flops                              235.1, 229.9                 246.1, 238.4
=============================================  ===========================  ===========================

No tree lever was taken, and the tree comes from the 1.2 scripts on the new placement, but its arrivals at these
registers came out 1 to 11 ps later than 1.4's (8.5 ps on the ungated flops' mean). The margins that the review's V3 row
protects came out wider: the worst regional gate enable +87.0 ps against +74.7 ps, and by the flow's timer on the same
layouts the ``dec_*`` output budget +107.5 ps against +97.4 ps and the ``smp_*`` input budget +280.9 ps against +263.1
ps. The arrivals themselves miss V3's wording, and the README lists that as open.

The layout picture is ``runs/power-signoff.png`` (spare groups shaded) and its clock nets ``runs/power-clock.png``.

Not checked
-----------

* DRC samples 56 of the die's 280 windows a run; the seeded draws are in ``runs/power-drc.rst``.
* The RTL compare points that rest on random simulation, as in the earlier releases.
* Mutants: 29 of 30 and 20 of 20 caught in the default draw; the survivor is #19 in ``rxeq_gates.sv``, the survivor of
  1.4, which 1.5 does not change. Two mutants of the default draw fell on the changed lines: #20 and #23, ``scan_en``
  stuck at 0 at the SE pin of the gradient bank 0 and histogram bank 0 gates. The sign-off set both aside by rule (scan
  mode only) and redrew them, so no test judges the gates' test enable; the SRAMs are in no scan chain, and the scan
  shift simulation does not see their clocks. #18 (the kernel store's write enable stuck at 0, in a changed wrapper) was
  caught.
* A gate enable that is set more often than the chip enable changes no output, only the power, so neither the bench nor
  the lockstep comparison can catch it. The sign-off's power figure and the SRAM clock shares, which equal the chip
  enable shares that the lockstep comparison counts, are what shows it.
