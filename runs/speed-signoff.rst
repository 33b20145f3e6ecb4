Release 1.8 sign-off
====================

The 1.8 layout is the first 833 ps layout of ``runs/speed-layout.rst``: the 1.7 RTL and flow at clk_core 833 ps, with
the 1.3 spare groups placed again, in the slot of 1.7. ``make speed-layout`` builds it in the 1.8 copy from synthesis to
the spare stage.

Record run (speed-record)
-------------------------

``make speed-record`` (``signoff run signoff/rxeq_1200.toml --record``) in the working tree at ``f28f3de`` (the targets
of ``2c58792`` not yet committed), on that layout, with the 1.7 layout of the same build folder as the frozen table's
start. It took 15 minutes::

  PASS  frozen       4 of 4 items passed, 333 s
  PASS  slack        36 of 36 items passed, 283 s
  PASS  lvs          7 of 7 items passed, 452 s
  PASS  routing      6 of 6 items passed, 625 s
  PASS  clocks       16 of 16 items passed, 635 s
  PASS  power        4 of 4 items passed, 778 s
  PASS  drc          3 of 3 items passed, 786 s
  PASS  ir           2 of 2 items passed, 860 s
  PASS  goals        5 of 5 items passed, 0 s
  FAIL  bench        15 of 16 items passed, 184 s
          fail run/test=swap,cases=cases: BENCH FAIL: 8 errors in test swap, after: ERROR at 47660.130 ns: swap write
          of round 0 ended after the next block started; the request cannot be placed
  ERROR coverage     1 of 2 items passed, 167 s
  ERROR mutants      0 of 1 items passed, 225 s
  FAIL  gatesim      22 of 24 items passed, 728 s
  figures: bench_decisions_per_kcycle=968 bench_latency_cycles=10 bench_cycles=17434 synth_cells=40921
  die_area_um2=22899 core_area_um2=22240 cell_area_um2=7095.4 wire_length_um=4.2325e+05 power_mw=40.906
  period_ns=0.833 setup_slack_ns=0.01308 hold_slack_ns=0.007487 timed_endpoints=29060 exceptions=26
  excepted_endpoints=332 max_delays_ns=1.833
  SIGNOFF FAIL rxeq_1200 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim

Every check of the layout passes: timing in both modes at every corner, clocks, frozen ports, pins, pin order and
outline against 1.7, LVS, routing, DRC, power, IR and the five goals (throughput 968, latency exactly 10, die 22,899
um2, power 40.91 mW against 43.5 mW). The four failures are one: the bench's swap test stops on its own plan at 833 ps.

The bench's swap test at 833 ps
-------------------------------

In its back-to-back round the swap test writes SWAP four core cycles after a block's start word and stops with "the
request cannot be placed" unless the write has ended before the next block's start word, 62 core cycles later. A
register write is a full request and acknowledge handshake through the two-stage synchronizers of both clocks at
100 MHz, about 5 clk_reg cycles. At 909 ps the 62 cycles last 56.4 ns and the write fits; at 833 ps they last 51.6 ns
and it does not, whatever the slice does, since the register port's cycles are those of 1.7 and the core's share of
the handshake is two or three of its cycles. The decision errors that follow in the log come from the bench's
scoreboard, which has placed the swap at the wrong block. The lockstep's bench run of the swap test on the 1.8 RTL
fails the same way at 900 and 905 ps (in rounds 1 and 2) and passes at 909 ps, the period of 1.2 to 1.7: the test's
plan leaves no room for a faster core clock. The coverage run, the mutant check's run with no mutant and
the gate-level runs on both netlists include the same test and stop the same way.

The bench, its patches, models and vectors stay as they are for this grade, so the four items stand in
``signoff/pending`` with this reason (written after the record run, which therefore gave FAIL rather than OPEN; CI's
bench step now reports the swap test open on its row), and the sign-off fails on them under the release bars. What stands in for them:

* The RTL of 1.8 is that of 1.7 byte for byte (``diff -r`` of the two copies' ``rtl/``, ``tb/`` and ``tests/``), and
  the 1.7.1 release run passed bench, coverage (line and toggle), mutants (29 of 30 and 19 of 20) and the gate-level
  runs on it at 909 ps.
* The 1.8 lockstep comparison runs the swap test at 909 ps on the 1.8 RTL (the bench's own checks pass) and every other
  bench test at 833 ps, and the random harness swaps at 833 ps (``runs/speed-lockstep.rst``).
* The sign-off's equivalence check proves the 1.8 synthesis and final netlists equal to the RTL, and its RTL check
  passes.
* At 833 ps the bench's other 11 tests pass on the RTL and on both netlists.

Margins of 1.7
--------------

==========================================  =========================================  =========================================
Figure                                      1.7 (mem-record, 909 ps)                   1.8 (speed-record, 833 ps)
==========================================  =========================================  =========================================
Setup, func, SS (sign-off)                  +25.7 ps, kernel store read to its write   +13.1 ps, east equalizer sum
Hold, FF (sign-off), func and shift         +6.6 ps, ``scan_in[5]`` to a north         +7.5 ps in both modes,
                                            coefficient flop's scan input              ``u_hist.median_odd[3]`` to a scan input
Decision output setup, SS (sign-off)        +132.2 ps at ``dec_data[13]``              +98.8 ps at ``dec_data[12]``
Setup, shift, SS (sign-off)                 +556.6 ps                                  +693.9 ps
clk_core insertion, skew (trunk report)     189.5 to 256.4 ps, 66.9 ps                 180.6 to 245.7 ps, 65.1 ps
Worst regional gate enable setup            +116.5 ps (capture gate)                   +87.0 ps (adaptation gate)
Worst SRAM gate enable setup                +50.1 ps (snapshot bank 0, low half)       +25.3 ps (snapshot bank 0, low half)
Partner skew below a bank's common net      9.6 to 15.1 ps                             8.5 to 14.1 ps
Kernel store read to its write (s/o RC)     +25.2 ps                                   +14.3 ps
Cells placed (spares), wire                 47,578 (744), 408,098 um                   49,327 (744), 423,255 um
Repair and port buffers (breakdown)         7,154                                      8,426
LVT share of standard cells                 38.8%                                      45.9%
SLVT share of cells                         0%                                         0%
Starting utilization of the L               65.80%                                     66.44%
Power, IR drop VDD and VSS                  37.42 mW, 1.04%, 0.68%                     40.91 mW, 1.16%, 0.75%
==========================================  =========================================  =========================================

The flow's timer on the extracted 1.8 layout (``make speed-margins``) puts the worst SS setup at +3.5 ps on the same
east equalizer register (the sign-off's extraction gives +13.1 ps), the ``smp_*`` input budget at +236.1 ps and the
``dec_*`` output budget at +49.6 ps; FF hold is +7.5 ps at a scan input. The kernel store figures come from
``mem/trace.tcl`` on the sign-off's libraries and parasitics.

Worst paths
-----------

The worst path of each kind (sign-off slack check, record run):

=============  =======  ========  ======================================================================================
Kind           Corner   Slack     Path
=============  =======  ========  ======================================================================================
setup          SS       +13.1 ps  ``u_coef_east.quads[139]`` to ``u_eq_east.g_phase[3].u_filter.u_sum.stored[6]``
setup          TT       +164.5    ``u_kstore.u_store.u_ram/rd_out[80]`` to ``u_kstore.u_store.u_ram/wd_in[84]``
setup          FF       +243.6    ``u_kstore.u_store.u_ram/rd_out[80]`` to ``u_kstore.u_store.u_ram/wd_in[84]``
hold           SS       +27.8     ``u_capture.second_word[11]`` to ``u_adapt.entry_even[49]/SI``
hold           TT       +16.3     ``u_capture.second_word[11]`` to ``u_adapt.entry_even[49]/SI``
hold           FF       +7.5      ``u_hist.median_odd[3]`` to ``u_eq_east.g_word.index[21]/SI`` (func and shift)
output setup   SS       +98.8     ``u_output.dec_data[12]`` to ``dec_data[12]``
output hold    FF       +58.9     ``u_output.dec_data[0]`` to ``dec_data[0]``
=============  =======  ========  ======================================================================================

Hold by mode (Y3)
-----------------

The flow repairs hold for both modes in one pass, with ``scan_en`` free, so the scan hops are repaired with the
functional paths. The sign-off's hold at FF is +7.5 ps in func and in shift, on the same scan hop, and +27.8 ps at SS
in both. 1.8 has no SLVT cell and no skewed sink, so no step after the flow's repair changed a hold path.

Power (Y4, Y5)
--------------

``make speed-breakdown`` on the record's folder, against ``make mem-breakdown`` on 1.7.1's (bench workload, TT):

=============================================  ==============  ==============
Kind                                           1.7 at 909 ps   1.8 at 833 ps
=============================================  ==============  ==============
Clock network                                  1.491 mW        1.549 mW
Sequential                                     3.252           3.389
Combinational                                  4.450           4.792
Macros, fixed power of the specification       25.500          28.400
Macros, their timing views                     2.728           2.775
Total                                          37.421          40.906
Of which leakage                               1.442           1.447
Decision words a second (968 a 1,000 cycles)   1.065 G         1.162 G
Energy per decision word                       35.1 pJ         35.2 pJ
=============================================  ==============  ==============

The standard cells and macro views take 11.92 mW at 1.1 GHz and 12.51 mW at 1.2 GHz. The workload holds 17,578
core cycles at 833 ps against 16,715 at 909 ps, because its register accesses take the same time in ns, so these parts
spend about the same energy on it (183 against 181 nJ) in 4% less time. The fixed SRAM power (28.4 mW) is the specification's figure scaled with the clock, so the power is an estimate on typical SRAM views.

``make speed-leakage`` takes each standard cell's leakage from its type (the mean over the Liberty states at TT): 1.8's
49,327 standard cells, 26,682 RVT and 22,645 LVT, leak 0.040 mW (1.7: 0.034 mW on 47,578 cells, 38.8% LVT). Their SLVT
twins would leak 0.776 mW, so a 25% SLVT share would add about 0.18 mW. The sign-off's leakage figure (1.447 mW) is
mostly the macros' views.

IR drop
-------

VDD 1.16% (8.09 mV at histogram bank 1's upper half, by the east edge), VSS 0.75% (5.27 mV at its lower half), against
1.04% and 0.68% in 1.7 and the limit of 3%.

Read and write slack of each bank
---------------------------------

``make speed-read-write`` on the 1.7 and 1.8 layouts, SS, the flow's timer with the extracted wires read back (the 1.7
table of ``runs/mem-signoff.rst`` had none; the target fails when more than 999 drivers lack wires, and ``make
speed-read-write-bad`` shows it failing on a run without them). No gate was hung later, so these are the only tables:

==================  ======================  ======================  ===========================  ===========================
Bank                Read to own write (ps)  Worst read path (ps)    Write setup (ps)             Write hold (ps)
                    1.7 / 1.8               1.7 / 1.8               1.7 / 1.8                    1.7 / 1.8
==================  ======================  ======================  ===========================  ===========================
snapshot bank 0     none / none             +267.7 / +116.5         +49.8 / +25.7                +141.4 / +132.8
snapshot bank 1     none / none             +167.7 / +114.3         +48.9 / +21.4                +142.1 / +112.4
histogram bank 0    none / none             +145.0 / +89.6          +101.8 / +89.7               +114.4 / +110.9
histogram bank 1    none / none             +138.1 / +66.6          +86.4 / +93.5                +109.0 / +118.6
kernel store        +20.2 / +11.9           +20.2 / +11.9           +20.2 / +11.9                +103.1 / +97.3
==================  ======================  ======================  ===========================  ===========================

The snapshot banks' write setup (+21.4 and +25.7 ps) is at their chip enables and address from the adaptation
engine's read counter, the same logic as their SRAM gate enables.

Arrivals (V3)
-------------

``make speed-margins`` (SS, extracted), against 1.4 (``runs/power-signoff.rst``) and 1.7:

=============================================  ==============  ==============  ==============
Registers, latest and mean (ps)                1.4             1.7             1.8
=============================================  ==============  ==============  ==============
Launching the regional gates' enables          244.7, 234.3    252.6, 245.7    240.1, 233.2
From ``smp_*`` ports                           234.3, 232.8    246.8, 233.3    239.3, 237.9
To ``dec_*`` ports                             231.1, 230.0    255.5, 252.4    233.9, 229.9
Ungated flops                                  235.1, 229.9    251.1, 243.4    239.3, 233.8
=============================================  ==============  ==============  ==============

The 1.8 tree arrives earlier than 1.7's at all four, and at the enable launchers no later than 1.4's, but the
``smp_*`` registers and the ungated flops arrive 4 to 8 ps after 1.4's, so V3 stays open as in 1.5 to 1.7.

Spares and utilization
----------------------

31 groups, 744 cells, on the 1.3 pitch; group 04 (2.27 um, the dense adaptation rows) and group 00 (2.18 um, the
south-west corner) stand more than 2 um from their points by the spare report's centroid, under the stage's limit of
3 um for 1.8. Start utilization of the L: 66.44% (``make speed-outline``; 1.7: 65.80%).

Release run (speed-signoff)
---------------------------

``make speed-handoff`` in a clean clone at ``c4ad3bb``, from an empty build folder: the 1.7 and 1.8 layouts side by
side, ``signoff run signoff/rxeq_1200.toml --release``, the margins and arrivals, the power breakdown, every own check
and the views at 833 ps with their checks. It took 42 minutes beside the seeded DRC draws and the rebuild of the earlier
releases::

  PASS  slack        36 of 36 items passed, 311 s
  PASS  frozen       4 of 4 items passed, 322 s
  PASS  lvs          7 of 7 items passed, 478 s
  PASS  routing      6 of 6 items passed, 796 s
  PASS  clocks       16 of 16 items passed, 813 s
  PASS  power        4 of 4 items passed, 876 s
  PASS  drc          3 of 3 items passed, 982 s
  PASS  ir           2 of 2 items passed, 988 s
  PASS  rtl          7 of 7 items passed, 1042 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  FAIL  bench        15 of 16 items passed, 201 s
  ERROR coverage     1 of 2 items passed, 186 s
  ERROR mutants      0 of 1 items passed, 230 s
  FAIL  gatesim      22 of 24 items passed, 873 s
  SIGNOFF FAIL rxeq_1200 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable:
  antenna, rebuilt, levels, faults

Under the release bars the four pending items count as failures; every other check passed, the record check among
them. The hand-off's own steps all passed (``speed-checks``: ``0 failed``, with the trunk report, the floorplan check,
the scan shift simulation through all eight chains, the four-state check, the SLVT count, the spare rule checks and
report, the outline, the floorplan check's bad copy and the SRAM gate test over eleven SRAMs, each with its bad case;
``speed-views``: GDS, abstract with 1.7's outline and 170 ports, SS, FF and TT models with all 168 ports' arcs and their
SPEF, each view check and its bad copies); the sign-off was the hand-off's only failed step. The clone's 1.8 DEF and
netlist are byte-identical to the record's (SHA-256 ``68f37d5a461928d9``, netlist ``430e49b6894d46c3``), and its 1.7
DEF to 1.7's (``f96c8c12a7b937fb``).

DRC draws
---------

The default draw of the record and release runs and eight seeded draws all passed, and covered 137 of the die's 247
windows; 50 outside the notch, most of them over the SRAMs, were not seen drawn (``runs/speed-drc.rst``).

Releases 1.0 to 1.7.1 at HEAD
-----------------------------

In a clone at ``c950ca5``, whose files of 1.0 to 1.7 are those of HEAD (later commits change ``speed/``, the CI steps,
the rxeq_1200 rows of ``signoff/pending`` and ``runs/signoff.csv``, documents and run records only), ``make area-src``,
``make stop-synth``, ``make final``, ``make framing-final``, ``make grade-stop-final``, ``make power-layout``, ``make
area-layout`` and ``make mem-layout`` rebuilt the eight layouts from an empty build folder, and ``signoff run`` gave,
one sign-off at a time:

=======  ====================================  ============================================================
Release  Configuration                         Result
=======  ====================================  ============================================================
1.7.1    ``rxeq_1100_mem.toml --release``      SIGNOFF PASS, 30 passed (lock and record passing)
1.6      ``rxeq_1100_area.toml --release``     SIGNOFF PASS, 30 passed (lock and record passing)
1.5      ``rxeq_1100_power.toml --release``    SIGNOFF PASS, 30 passed (lock and record passing)
1.4      ``rxeq_1100_stop.toml --release``     SIGNOFF PASS, 30 passed (lock and record passing)
1.3      ``rxeq_1100_spares.toml --release``   SIGNOFF PASS, 30 passed (lock and record passing)
1.2      ``rxeq_1100.toml --release``          SIGNOFF PASS, 30 passed (lock and record passing)
1.1      ``rxeq_framing.toml --release``       SIGNOFF PASS, 30 passed (lock and record passing)
1.0      ``rxeq.toml``                         SIGNOFF PASS, 29 passed (lock and record passing)
=======  ====================================  ============================================================

Every own check of each passed (``make mem-checks``, ``area-checks``, ``power-checks``, ``stop-checks``,
``spares-checks``, ``grade-checks``, ``framing-checks``, and 1.0's trunk report, floorplan check and own checks with
their bad cases); the views were not made again. The DEF files and netlists are byte-identical to those that
``runs/mem-signoff.rst`` gives for 1.0 to 1.7 (SHA-256, first 16 digits: 1.0 ``27a2bd158a211db0``, 1.1
``42a0829a15df8278``, 1.2 ``83e86ac9e908037b``, 1.3 ``14d1f819c3971a0b``, 1.4 ``af3c072b0539b253``, 1.5
``64b49a2e8c34adbc`` and ``4f79a5b5872e7af9``, 1.6 ``53d85bdb9f3e271d`` and ``4754fc267411bda1``, 1.7 and 1.7.1
``f96c8c12a7b937fb``, and their netlists).

Not checked
-----------

* The bench's swap test, and the coverage, mutant and gate-level runs that include it, at 833 ps (pending, above).
* DRC samples 50 of the die's 247 windows a run; the seeded draws are in ``runs/speed-drc.rst``.
* The RTL compare points that rest on random simulation, as in the earlier releases, and the mutants on the SRAM gates'
  SE pins, which the sign-off sets aside.
* Power rests on the SRAMs' typical views and the specification's fixed SRAM powers scaled to 1.2 GHz: an estimate.
