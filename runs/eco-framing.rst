Release 1.1: misframed-block ECO on the 1.0 layout
==================================================

Release 1.1 adds the misframed-block report (FRAMING at 0x00B and EVENTS[8], interface specification, section "Misframed
blocks (release 1.1)") to the signed-off 1.0 layout as an ECO. ``make framing-handoff`` rebuilds the 1.0 database from 1.0's
own files, applies the ECO to it, runs the sign-off under the release bars on ``signoff/rxeq_framing.toml``, every own check
on the ECO layout, and the views with their checks.

Runs
----

========================  ==========  ==============================================================================
Run                       Commit      What it gave
========================  ==========  ==============================================================================
1.0 at HEAD               e6196c9     ``make signoff`` in a clean clone: SIGNOFF PASS, 29 passed, the record check
                                      passing against 1.0's 18 figures, every own check passing, 23 minutes. The
                                      routed DEF and netlist are byte-identical to those of the release run.
1.1 record                4298c17     ``make framing-handoff`` in a clean clone (1.0 rebuild, ECO, own checks and views
                                      in 6 minutes; its ``--release`` step stopped, since the record was not yet
                                      written), then ``signoff run signoff/rxeq_framing.toml --record``: SIGNOFF PASS,
                                      29 passed, 12 minutes.
1.1 release               353c961     ``make framing-handoff`` in a clean clone: SIGNOFF PASS under the release bars,
                                      30 passed, record check included, 17 minutes (below).
CI                        353c961     ``.ci/run`` in a clean clone with a bare PATH and an empty HOME: ``make ci``, 9
                                      passed and 0 failed (the new step ``ci-framing`` among them), 9 minutes.
========================  ==========  ==============================================================================

Sign-off
--------

``make framing-handoff`` in a clean clone at 353c961 gave SIGNOFF PASS under the release bars, with every own check and every
view check passing, in 17 minutes::

    PASS  frozen       7 of 7 items passed, 189 s
            note: clock_tree: frozen.except allows 21 changes
    PASS  equiv        6 of 6 items passed, 158 s
    PASS  rtl          7 of 7 items passed, 579 s
    PASS  slack        36 of 36 items passed, 170 s
    PASS  gatesim      24 of 24 items passed, 458 s
    PASS  mutants      2 of 2 items passed, 612 s
    PASS  drc          3 of 3 items passed, 640 s
    PASS  ir           2 of 2 items passed, 680 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rxeq_framing: 30 passed; not applicable: antenna, rebuilt, levels, faults
    == framing-checks ... 0 failed
    == framing-views ... 0 failed

The bench ran its twelve runs on the patched RTL and, four times each, on the patched synthesis and the ECO netlist
(gatesim); coverage 99.2% of lines and 98.6% of branches; mutants 29 of 30 and 20 of 20. The release run's RTL comparison
left 316 of 20,997 compare points on random cycles, as the record run did.

The ECO's layout is the same in every run: the routed DEF and netlist of the two clean clones are byte-identical to each
other and to those of the working build on which the extra DRC draws ran, and the GDS files differ only in their time
stamps.

What the ECO changed and why
----------------------------

* **New registers and their logic.** The patched RTL adds 20 registers: the misframed pulse in the sample path
  (``u_input.misframed``), the 16-bit count, EVENTS[8] and the two answer flags in the core register block. Their fan-in
  cones (102 cells) come from a synthesis of the patched RTL with the 1.0 script, and join the layout at the nets of the 46
  registers that feed them there. Nothing of the 1.0 logic is removed or resized.
* **Read data at its smallest cut (E1).** Each bit of the read-data register for FRAMING[15:0] gets a NOR2 (answer flag and
  count bit, both from QN) and an OR2 at its D pin; bit 8 gets a second NOR2 for EVENTS[8] and an OR3. That is 33 cells.
  The 1.0 cone of the read data, and with it every SRAM read path, keeps its placed and repaired cells. Registered answer
  flags were chosen so that the cut needs no decode of ``state`` and ``addr_core`` at the D pins; they load from the held
  register bus on the same edge as ``addr_core``, so the patched constraints bound them like ``addr_core`` (one core period,
  no hold check), in both modes.
* **Clock (E2).** The 20 registers hang from a new leaf buffer ``clkbuf_leaf_framing`` (BUFx12f, as its sibling), driven
  from ``clknet_2_1__f_clk_tap_root_corner``, the parent of the ungated clk_core leaf ``clkbuf_leaf_4_clk_tap_root_corner``
  3.7 um away. The registers of both modules are ungated in the RTL, so they stay on the ungated tree; no leaf of a
  regional gate takes them.
* **Scan (E2).** The registers join chain 3 between ``u_resets.u_sync_core.stage2_q`` and ``u_regs.hist_rounds[3]``, both on
  the sibling leaf, in a nearest-neighbour order. Chain 3 grows from 954 to 974 flops and stays not inverted.
* **Placement and repair.** Every start cell was locked for ``detailed_placement``, so only the 156 new cells were placed.
  The repair of setup and hold on the extracted layout found no violation and changed nothing. Its hold margin is just
  below zero (-0.01 ps): with a margin of 0 the repair padded six 1.0 endpoints that meet hold narrowly (7 buffers and one
  resized cell), which the ECO has no reason to touch.
* **Route.** 221 nets whose pins or cells changed lost their wires and were routed again, incrementally; the detailed
  router left no violation. Fill and the GDS followed as for release 1.0.

The ECO's own report (``build/framing/eco.txt``)::

    Framing ECO clock: 20 registers on clkbuf_leaf_framing (BUFx12f_ASAP7_75t_L) at (19.5, 59.5), a sibling of
      clkbuf_leaf_4_clk_tap_root_corner on clknet_2_1__f_clk_tap_root_corner, 3.7 um away
    Framing ECO scan: 20 registers between u_resets.u_sync_core.stage2_q$_DFF_P_ and u_regs.hist_rounds\[3\]$_DFFE_PP_
    Framing ECO edited: setup WNS +34.5 ps, hold WNS +1.3 ps, 0 slew, 0 cap, 0 fanout violations
    Framing ECO after: setup WNS +34.1 ps, hold WNS +1.3 ps, 0 slew, 0 cap, 0 fanout violations
    Framing ECO cells: 156 added (20 registers, 102 logic, 33 read-data cut, 1 leaf buffer, 0 repair), 0 resized, 0 moved, 0 removed
    Framing ECO route: 221 nets with new pins or cells, 0 DRC violations left by the detailed router

The flow timer reads hold at +0.4 ps before the ECO and +1.3 ps after it; sign-off's worst hold path is the same port path
in both (``scan_in[0]``, below).

**The repair step, tried.** A copy of ``eco/framing.tcl`` with four BUFx2 delay buffers ahead of the new leaf made the new
registers' clock late. The ECO then read hold WNS -14.3 ps on two new scan inputs (``u_regs.framing[13]/SI`` the worst),
``repair_timing -hold`` inserted 2 buffers, hold ended at +1.5 ps, no start cell moved and the router left no violation.
That copy is not in the repository.

The [frozen] table
------------------

``signoff/rxeq_framing.toml`` includes the locked ``signoff/rxeq.limits.toml`` unchanged and freezes ports, pins, pin order,
outline, placement and clock tree against ``build/rxeq/final.def``, the 1.0 layout that the same run rebuilt. The new
registers and the leaf buffer stand under ``except`` (21 clock-tree changes allowed); no cell was removed, so none is listed.

=================  =========  =================================================================================
Figure             Value      Goal
=================  =========  =================================================================================
cells_added        156        at most 200: the patch's 156 own cells and about two repair buffers a new register
cells_removed      0          at most 0
cells_moved        0          at most 0 (no start cell moved)
cells_resized      0
nets_rerouted      249        (sign-off's count: nets whose wires differ from the start's)
=================  =========  =================================================================================

Before and after
----------------

Sign-off figures of 1.0 are those of the closure run (its layout is byte-identical to the one rebuilt here); those of 1.1
come from the 1.1 record run and were repeated by the release run. SRAM read-path slack is the flow timer's, on the
extracted layout at SS, from the ECO's report; the trunk report and own checks are the project's own scripts.

==============================================  ======================================  ======================================
Figure                                          1.0                                     1.1
==============================================  ======================================  ======================================
Setup, func, SS / TT / FF                       +43.3 / +236.5 / +336.4 ps              +43.3 / +236.5 / +336.4 ps
Setup, shift, SS / TT / FF                      +670.5 / +786.1 / +833.8 ps             +631.9 / +760.5 / +828.8 ps
Hold, func and shift, SS / TT / FF              +11.8 / +6.7 / +2.6 ps                  +11.8 / +6.8 / +2.7 ps
Worst hold path                                 ``scan_in[0]`` to ``dec_start``/SI      the same
SRAM read path, gradient banks 0 / 1            +199.0 / +198.8 ps                      +199.0 / +198.8 ps
SRAM read path, snapshot banks 0 / 1            +248.9 / +248.8 ps                      +246.1 / +247.1 ps
SRAM read path, histogram banks 0 / 1           +235.2 / +207.2 ps                      +177.9 / +153.1 ps
SRAM read path, kernel store                    +40.7 ps                                +40.7 ps
clk_core insertion (trunk report)               177.0 to 253.0 ps                       177.0 to 253.0 ps
clk_core skew (trunk report)                    76.0 ps                                 76.0 ps
Ungated region, latest sink                     223.8 ps                                226.3 ps
Regional gate arrival                           30.5 to 31.2 ps                         30.5 to 31.2 ps
Gate enable setup, worst (kernel store gate)    +142.6 ps                               +130.0 ps
clk_core flops behind a regional gate           95.0% (6,331 of 6,663)                  94.7% (6,331 of 6,683)
Static IR drop, VDD / VSS                       0.89% / 0.90%                           0.89% / 0.90%
Power on the workload (estimate)                38.95 mW                                39.02 mW
Placed cells, cell area                         44,178, 6,600.6 um2                     44,334, 6,619.7 um2
Utilization of the L, start / routed            54.0% / 59.2%                           54.1% / 59.3%
Wire length                                     361,537 um                              363,369 um
Scan                                            6,747 flops in 8 chains                 6,767 flops in 8 chains
==============================================  ======================================  ======================================

The kernel store gate's enable lost 12.6 ps of setup (142.6 to 130.0 ps in the trunk report): its worst path starts at
``u_regs.state[1]``, whose QN net now also feeds the answer flags' decode (8 loads instead of 6). Shift-mode setup now ends
at the new answer flags (``u_regfront.addr_held[7]`` to ``u_regs.framing_answer``, against the
one-period bound). The histogram banks' read paths lost 57 and 54 ps to the OR at the read data's D pins and the wire to it,
and keep over 150 ps. The start utilization is 54.1% because the check measures it from the patched netlist.

The ECO's own endpoints (``make framing-slack``, the flow timer on the extracted ECO layout)::

    ECO endpoints FF, new registers, SI, hold: +27.6 ps at u_regs.framing[8]$_DFFE_PP_/SI
    ECO endpoints FF, scan input after them, hold: +43.4 ps at u_regs.hist_rounds[3]$_DFFE_PP_/SI
    ECO endpoints FF, new registers, D, hold: +48.2 ps at u_regs.framing[10]$_DFFE_PP_/D
    ECO endpoints FF, read data, D, hold: +35.8 ps at u_regs.rdata_core[25]$_DFFE_PP_/D
    ECO endpoints SS, new registers, D, setup: +143.5 ps at u_regs.framing[15]$_DFFE_PP_/D
    ECO endpoints SS, read data, D, setup: +93.3 ps at u_regs.rdata_core[6]$_DFFE_PP_/D

**The thin margins of 1.0.** Neither went negative. Hold at ``scan_in[0]`` stays the worst hold path, at +2.7 ps (from
+2.6 ps), and no ECO path comes near it. The trunk report's skew stays 76.0 of 80 ps: it is set by the adaptation region
(gradient bank 0's clock pin at 253.0 ps against the earliest sink at 177.0 ps), which the ECO does not touch. The ungated
region, where the new leaf hangs, moved its latest sink by 2.5 ps, to 226.3 ps.

.. image:: eco-framing.png

*The ECO layout with every added cell marked by a 3 um square (dark purple): the core register block at the west edge, and
the misframed pulse's logic towards the sample path's registers. Wires are left out.*

Own checks on the ECO layout
----------------------------

All pass (``make framing-checks``): the trunk report (all met) and its bad case, the floorplan check and its bad case, the
scan shift simulation through all eight chains (974 flops in chain 3) and its two broken copies, the four-state check and
its bad case, the SLVT count (0%) and its bad layouts, and utilization (59.3%) and its bad layout. The hand-off views of the
ECO layout (``make framing-views``) pass their checks: GDS a copy of the routed GDS, abstract with 170 ports and open paths
to the 51 notch-edge pins, and the SS, TT and FF models and SPEF.

DRC draws
---------

The deck runs on 56 of the die's 280 windows a run. The ECO's cells and its 249 rerouted nets lie in 37 windows (column,
line on the 20 x 14 grid): ``eco/drc_windows.py`` lists them, and places each window file of a draw on the grid by the middle
of its small shapes. Two window files of each draw hold almost no shapes (windows over the notch) and are not placed.

Each draw ran as ``signoff run signoff/rxeq_framing.toml --only drc --seed N --out build/framing-drc/seedN`` on the ECO
layout of the working build (byte-identical to the release run's), besides the release run's own draw. Every draw passed,
with no marker beyond a stock block's. The list comes from ``$PYTHON_EXE eco/drc_windows.py build/rxeq/final.def
build/framing/final.def`` with the draws' ``drc`` folders:

========================  ==========  ==========  ==============  ==============
Draw                      Windows     ECO ones    ECO so far      All so far
========================  ==========  ==========  ==============  ==============
default (release run)     54          12          12              54
--seed 1                  55          13          19              87
--seed 2                  54          15          25              104
--seed 3                  56          15          28              115
--seed 4                  56          12          30              125
--seed 5                  56          14          31              127
--seed 6                  55          15          31              132
--seed 7                  55          18          33              138
--seed 8                  53          14          33              141
--seed 9                  54          17          35              146
--seed 10                 55          13          35              152
--seed 11                 56          20          36              153
--seed 12                 56          20          36              154
--seed 13                 55          20          36              154
--seed 14                 56          9           36              154
--seed 15                 56          16          36              156
--seed 16                 56          17          36              157
--seed 17                 55          15          36              157
--seed 18                 56          15          36              158
--seed 19                 55          19          36              158
--seed 20                 56          14          36              159
--seed 21                 55          12          36              160
--seed 22                 56          11          36              161
--seed 23                 56          20          36              161
--seed 24                 54          19          36              161
--seed 25                 56          17          36              163
--seed 26                 55          17          36              163
--seed 27                 56          16          36              165
--seed 28                 55          17          36              166
========================  ==========  ==========  ==============  ==============

Across the 29 draws the deck ran on 36 of the 37 ECO windows and on 166 of the die's 280 windows, besides the windows over
the notch, which hold almost no shapes and are not placed on the grid (21 window files in all). The one ECO window that no draw
took is (0, 6), at the west edge from y 56.5 to 65.9 um: it holds no ECO cell, and only one rerouted net crosses it
(``framing_read_term_7_1``, from a count bit's NOR2 to its OR2). The draw favours windows with many wires, and this one has
few. Sign-off's routing check (no rule violation on the whole die) covers it, the DRC deck does not.

Whatever failed or went unchecked
---------------------------------

* The ``--release`` step of ``make framing-handoff`` stopped at 4298c17 with SIGNOFF ERROR: the command takes no
  ``--record`` under the release bars and compares the release with the record, which did not exist yet. The record was
  written by a run of its own, and ``make framing-record`` now does that.
* The repair step changed nothing in the real ECO. It was tried only with the delay buffers above.
* The SRAM read paths' slack is the flow timer's; sign-off reports only the worst path of each mode and corner.
* The RTL comparison rests on random simulation for 316 of 20,997 compare points (the adaptation accumulators) in both 1.1
  runs. The count varies between runs of one layout (1.0 gave 316 and 118), so it is quoted with its run.
* The scan check flushes the chains; capture mode and test coverage are not checked, as in 1.0.
