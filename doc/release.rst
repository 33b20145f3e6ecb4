Release 1.0
===========

Release 1.0 of ``rxeq`` is commit f3642f3 (full name f3642f3066ef24428a9a56e3451e172fb85fdaea), which the tag ``v1.0``
also names where the tag is kept; a clone without tags finds the release by that commit. It hands the chip top one signed-off
receive-equalizer slice at ``QUAD_TERMS`` = 4, with its views and integration notes.

What is released
----------------

==========================  ============================================================================================
Item                        Where it comes from
==========================  ============================================================================================
RTL                         commit 2086ec0, the RTL freeze of 5723790 with one change for full scan (design review, H1)
Signed-off layout           the signoff-closure run, ``make handoff`` in a clean clone at commit 1006f6c
Sign-off                    SIGNOFF PASS, 28 checks passed and none failed, in func and shift mode, with every own check
                            passing (``runs/signoff-closure.rst``)
Hand-off views              GDS, abstract LEF, netlist, Liberty and SPEF at SS, TT and FF, and the SDC of both modes,
                            written by the same ``make handoff`` from the signed-off layout, all view checks passing
                            (views note)
Integration notes           pins, clocks, supplies, notch, resets, framing and scan for the chip top
Trunk plan                  one page, with the closure run's trunk report
==========================  ============================================================================================

The commits from 1006f6c to f3642f3 change documents, run records, comments and the CI script only. The synthesis script's
comment changed at 5c53943; the synthesized netlist at that commit was compared with the one of the signed-off run and is
byte-identical.

The views are not committed. ``make handoff`` from a clean checkout builds them again, every stage and the sign-off included.
Run at commit d070651, whose content is that of f3642f3 less the run records of this repeat, it gave SIGNOFF PASS with the
record check passing against the closure run's figures, and a byte-identical layout, netlist and views, in 15 minutes on this
machine. Every step runs at a pinned thread count, so the layout repeats.

Figures
-------

==========================================  ======================================
Figure                                      Signoff-closure run
==========================================  ======================================
Setup slack, func, SS                       +43.3 ps
Hold slack, FF                              +2.6 ps
clk_core insertion, skew (trunk report)     177.0 to 253.0 ps, 76.0 ps
Regional gate arrival                       30.5 to 31.2 ps
clk_core flops behind a gate                95.0%
Static IR drop, VDD / VSS                   0.89% / 0.90%
Power on the workload                       38.95 mW (estimate)
Throughput, latency                         968 words per 1000 cycles, 10 cycles
Scan                                        6,747 flops in 8 chains, all of them
Cells                                       44,178 placed, 38,913 synthesized
Die                                         197.64 x 131.76 um, L-shaped core 18,823.9 um2
Utilization of the L                        54.0% at the start, 59.2% routed
Coverage, mutants                           99.2% lines, 98.5% branches; 29 of 30, 20 of 20 control
==========================================  ======================================

Open items
----------

``signoff/pending`` has no row. These stand as written in the README and the run record:

* Carries the two faults of the core register block that release 1.8.1 mends (Release 1.8.1).
* The size is below the specification's first estimate of about 50,000 cells; the corrected estimate is about 45,000.
* The trunk report's skew (76.0 of 80 ps) and the hold slack at ``scan_in[0]`` (+2.6 ps) are the thinnest margins.
* One mutant survives, for behaviour the specification does not define.
* The bench swaps kernels at every second block boundary only.
* Power and IR drop rest on the specification's macro powers and typical-only SRAM timing views, so they are estimates.

CI (``make ci`` through ``.ci/run``) passes on the release commit; the README gives what it runs.

Not checked
-----------

* The DRC deck over all 280 windows; each sign-off samples 56.
* Capture mode and test coverage.
* The compare points between the layout and the RTL that rest on random simulation rather than proof: 316 of 20,937 in the
  closure run at 1006f6c, 118 in the repeat at d070651, whose layout is byte-identical. The count varies between runs of the
  same layout, so it is quoted with the run that gave it.
* The IR drop with the chip's real connection to the M9 straps, and the point-fed case since the gradient banks' grid.
* Any use of the views by a top: no top exists yet.

Release 1.1
===========

Release 1.1 adds the misframed-block report: FRAMING at 0x00B counts misframed blocks and EVENTS[8] flags them (interface
specification, section "Misframed blocks (release 1.1)"; integration notes, "Misframed blocks (release 1.1)"). It is an ECO
on the signed-off 1.0 layout, and release 1.0 stays buildable and signed off at the same commit.

What is released
----------------

==========================  ============================================================================================
Item                        Where it comes from
==========================  ============================================================================================
Release commit              3c843a4 (full name 3c843a499304877c16fb13bb159e65fc9c1b7222), also tagged ``v1.1`` where the
                            tag is kept; its content differs from 353c961, the release run's, in documents and run
                            records only
Change                      patches in ``eco/framing/`` (RTL, constraints, model, bench), applied by ``make`` to a copy of
                            the sources; every file of release 1.0 is unchanged
Layout                      the 1.0 routed database, rebuilt from 1.0's own files, with the ECO of ``eco/framing.tcl``:
                            156 cells added, none moved, removed or resized, 249 nets rerouted
Sign-off                    SIGNOFF PASS under the release bars on ``signoff/rxeq_framing.toml``, 30 checks passed,
                            the frozen table, the ECO's goals and the record among them, with every own check on the
                            ECO layout passing: ``make framing-handoff`` in a clean clone at 353c961 (eco-framing run)
Hand-off views              GDS, abstract LEF, netlist, Liberty and SPEF at SS, TT and FF, and the patched SDC of both
                            modes, written by the same ``make framing-handoff`` from the ECO layout, all view checks
                            passing
Run record                  ``runs/eco-framing.rst``
==========================  ============================================================================================

``make signoff`` at e6196c9, whose 1.0 files are those of the release, still gave 1.0's SIGNOFF PASS with the record check
passing against 1.0's figures, and a byte-identical 1.0 layout.

Figures
-------

==========================================  ======================================  ======================================
Figure                                      1.0 (signoff-closure)                   1.1 (eco-framing)
==========================================  ======================================  ======================================
Setup slack, func, SS                       +43.3 ps                                +43.3 ps
Setup slack, shift, SS                      +670.5 ps                               +631.9 ps
Hold slack, FF                              +2.6 ps                                 +2.7 ps
clk_core insertion, skew (trunk report)     177.0 to 253.0 ps, 76.0 ps              177.0 to 253.0 ps, 76.0 ps
Worst gate enable setup                     +142.6 ps                               +130.0 ps
clk_core flops behind a gate                95.0%                                   94.7%
Static IR drop, VDD / VSS                   0.89% / 0.90%                           0.89% / 0.90%
Power on the workload                       38.95 mW (estimate)                     39.02 mW (estimate)
Scan                                        6,747 flops in 8 chains                 6,767 flops in 8 chains
Cells                                       44,178 placed                           44,334 placed
Coverage, mutants                           99.2% lines, 98.5% branches; 29 of 30,  99.2% lines, 98.6% branches; 29 of 30,
                                            20 of 20 control                        20 of 20 control
==========================================  ======================================  ======================================

Open items and what is not checked
----------------------------------

* Carries the two faults of the core register block that release 1.8.1 mends (Release 1.8.1).
* The thin margins of 1.0 stand, unchanged by the ECO: hold at ``scan_in[0]`` (+2.7 ps) and the trunk report's skew
  (76.0 of 80 ps).
* At the release the specification left the order of a FRAMING read and a count that meet "in the same few core cycles"
  free without a number, and the bench took the whole register access as that window. The specification now gives the
  window in core edges from the accepting edge (commit 65a791e), and the 1.1 bench judges reads and EVENTS clears at those
  edges (6f0e06b).
* At the release a clear of EVENTS.MISFRAMED that meets a count, a register-domain reset that cuts a FRAMING read, a count
  that meets a core reset, and a cleared SAMPLE_EN or core reset with words at the pins were not driven by the bench. The
  run ``framing_meetings`` drives them since 6f0e06b (verification note); the 1.1 layout is unchanged by it.
* DRC: 29 draws of the sampled deck covered 36 of the 37 windows that hold an ECO cell or a rerouted net, and 166 of the
  280 windows in all; window (0, 6), crossed by one new net, was never drawn (run record).
* As for 1.0: capture mode and test coverage, the RTL compare points that rest on random simulation (316 of 20,997 in the
  1.1 record and release runs; the count varies between runs), the IR drop with the chip's real connection to the straps, and
  any use of the views by a top.

Release 1.2
===========

Release 1.2 is an 1100 MHz speed grade of release 1.1: the same function in every cycle, on a new layout from synthesis
closed at a 909 ps clk_core period, in the slot of release 1.0 (same outline, ports, pin positions and pin order). Seven
slices at 8.8 GBd carry a lane where eight at 8.0 GBd did. Releases 1.0 and 1.1 stay buildable and signed off at the same
commit.

What is released
----------------

==========================  ============================================================================================
Item                        Where it comes from
==========================  ============================================================================================
Release commit              d93bb87 (full name d93bb8727d5280e1bf89058eeae37ec67a3deed0), also tagged ``v1.2`` where the
                            tag is kept; its content differs from a283578, the release run's, in documents, run records,
                            report scripts and the packages that CI installs only
Change                      the 1.1 copy with the grade's own changes: constraints at 909 ps (``grade/constraints.patch``),
                            the period in the design description (``grade/grade_design.py``), synthesis with the area goal
                            (``tools/grade_synth.patch``); RTL, bench and latency are those of 1.1
Layout                      a new layout by release 1.0's flow and scripts, run in the grade's copy; no change to the
                            floorplan, macros, power grid, trunk or gates was needed
Sign-off                    SIGNOFF PASS under the release bars on ``signoff/rxeq_1100.toml``, 30 checks passed, the
                            frozen table against the rebuilt 1.0 layout, the latency goal and the record among them,
                            with every own check on the grade's layout passing: ``make grade-handoff`` in a clean clone
                            at a283578 (grade-signoff run)
Hand-off views              GDS, abstract LEF, netlist, Liberty and SPEF at SS, TT and FF, and the grade's SDC of both
                            modes, written by the same ``make grade-handoff``, all view checks passing
Run records                 ``runs/grade-placement.rst``, ``runs/grade-signoff.rst``
==========================  ============================================================================================

Figures
-------

==========================================  ======================================  ======================================
Figure                                      1.0 (signoff-closure)                   1.2 (grade-signoff)
==========================================  ======================================  ======================================
clk_core period                             1000 ps                                 909 ps
Setup slack, func, SS                       +43.3 ps                                +17.3 ps
Setup slack, shift, SS                      +670.5 ps                               +679.2 ps
Hold slack, FF                              +2.6 ps                                 +9.4 ps
clk_core insertion, skew (trunk report)     177.0 to 253.0 ps, 76.0 ps              179.4 to 253.7 ps, 74.3 ps
Worst gate enable setup                     +142.6 ps                               +74.9 ps
clk_core flops behind a gate                95.0%                                   94.7%
SLVT share                                  0.00%                                   0.00%
Starting utilization                        54.0%                                   54.4%
Static IR drop, VDD / VSS                   0.89% / 0.90%                           0.97% / 0.98%
Power on the workload                       38.95 mW (estimate)                     42.18 mW at 1.1 GHz (estimate)
Symbol latency                              10 cycles                               10 cycles (goal: exactly 10)
Cells                                       44,178 placed                           45,084 placed
==========================================  ======================================  ======================================

At a283578, whose files of releases 1.0 and 1.1 are those released, ``make signoff`` (in a clean clone at 6f0e06b, with the
same 1.0 and 1.1 files) gave 1.0's SIGNOFF PASS with its record check passing, and ``make framing-handoff`` gave 1.1's
SIGNOFF PASS under the release bars with its record check and every own and view check passing. Both DEF files are
byte-identical to the earlier builds, and both GDS files differ from them only in the time stamps of their records.

Open items and what is not checked
----------------------------------

* Carries the two faults of the core register block that release 1.8.1 mends (Release 1.8.1).
* The grade closed with the flow's own sizing (35.4% LVT against 23.3% in 1.0). The plan's other levers (placement,
  wires, SLVT, restructuring) were not needed and not tried. The thinnest setup class is the east equalizer's adjacent
  products into its stored sum (+17.3 ps at sign-off).
* DRC: the draws listed in the run record; windows that no draw covered are not checked.
* As for 1.0 and 1.1: capture mode and test coverage, the RTL compare points that rest on random simulation, the IR drop
  with the chip's real connection to the straps, the SRAMs' typical-only timing and power, and any use of the views by a
  top.

Release 1.3
===========

Release 1.3 is the 1.2 layout with 35 groups of spare cells (840 cells) in free sites, as the base for metal-only changes.
No 1.2 cell moves, its function and timing models are those of 1.2, and it takes the same slot. The spares serve no
function until a metal-only change wires them in: their inputs are tied in their groups and their outputs are open.
Releases 1.0, 1.1 and 1.2 stay buildable and signed off at the same commit.

What is released
----------------

==========================  ============================================================================================
Item                        Where it comes from
==========================  ============================================================================================
Release commit              7df8adc (full name 7df8adcb48448f3760328fe379dfd37b60667234), also tagged ``v1.3`` where the
                            tag is kept; its content differs from c7cdc69, the release run's, in documents and run
                            records only
Change                      the spare stage (``spare/spares.tcl``) on the routed 1.2 layout, at the points of the
                            staggered grid that ``spare/spare_plan.py`` plans; sources, constraints and synthesis are
                            those of 1.2
Sign-off                    SIGNOFF PASS under the release bars on ``signoff/rxeq_1100_spares.toml``, with the frozen
                            table against the rebuilt 1.2 layout (ports, pins, pin order, outline, placement, clock tree
                            but the 70 spare flops), the goals on moved, removed and added cells and the record, and every
                            own check on the 1.3 layout passing: ``make spares-handoff`` in a clean clone at c7cdc69
                            (spares-signoff run)
Hand-off views              GDS, abstract LEF, netlist, Liberty and SPEF at SS, TT and FF, and the SDC of both modes,
                            written by the same ``make spares-handoff``, all view checks passing
Run records                 ``runs/spares-stage.rst``, ``runs/spares-signoff.rst``, ``runs/spares-trial.rst`` (the
                            metal-only trial, not released)
==========================  ============================================================================================

Figures
-------

==========================================  ======================================  ======================================
Figure                                      1.2 (grade-signoff)                     1.3 (spares-signoff)
==========================================  ======================================  ======================================
Setup slack, func, SS                       +17.3 ps                                +18.1 ps
Hold slack, FF                              +9.4 ps                                 +8.5 ps
clk_core insertion, skew (trunk report)     179.4 to 253.7 ps, 74.3 ps              179.4 to 253.8 ps, 74.4 ps
Worst gate enable setup                     +74.9 ps                                +74.7 ps
clk_core flops behind a gate                94.7%                                   94.7% (spare flops apart)
Static IR drop, VDD / VSS                   0.97% / 0.98%                           0.97% / 0.98%
Power on the workload                       42.18 mW (estimate)                     42.23 mW (estimate)
Cells                                       45,084 placed                           45,924 placed (840 spares in 35 groups)
Start cells moved or removed                                                        0
Worst control block to a spare of a kind                                            17.09 um (limit 20 um)
==========================================  ======================================  ======================================

In a clean clone at 627d03c, whose files of 1.0 to 1.2 are those of the release commit, 1.0, 1.1 and 1.2 rebuilt and passed
their own sign-off with their record checks and every own check (1.1 and 1.2 under the release bars), with DEF files
byte-identical to their earlier builds. CI (``.ci/run`` on a clean clone of 7df8adc, bare PATH, empty HOME) passed its 11
steps in 11 minutes.

Open items and what is not checked
----------------------------------

* Carries the two faults of the core register block that release 1.8.1 mends (Release 1.8.1).
* The spares serve no function until a metal-only change wires them in. One such change was tried on a scratch copy
  (``runs/spares-trial.rst``); others (an AO22 into the register answer, a clock move to another leaf, a change at clk_reg)
  were not.
* 35 groups where the plan estimated about 24, to cover the L's edges and the strips beside the SRAMs.
* DRC: 32 draws covered 40 of the 42 windows that hold spare cells; windows 7,0 and 1,9 were not seen drawn and are not
  checked (``runs/spares-signoff.rst``).
* As for 1.2: capture mode and test coverage, the RTL compare points that rest on random simulation, the IR drop with the
  chip's real connection to the straps, the SRAMs' typical-only timing and power, and any use of the views by a top.

Release 1.4
===========

Release 1.4 is a metal revision of the 1100 MHz grade: the routed 1.3 layout with nine of its spare cells taken into use
and 23 nets routed again, so that the sample path stops at the block boundary when firmware clears CTRL.SAMPLE_EN. Every
cell of 1.3, its place and the fill stay, and so do the outline, ports, pins and pin order, so the release takes the same
slot with the same base layers. STATUS[9] BOUNDARY_STOP reads 1. With SAMPLE_EN held at 1 every cycle is that of 1.3.
Releases 1.0 to 1.3 stay buildable and signed off at the same commit.

What is released
----------------

==========================  ============================================================================================
Item                        Where it comes from
==========================  ============================================================================================
Release commit              e5a74aa (full name e5a74aa183c60bdd4b7f2fe51ab9f22e5bf34c05), also tagged ``v1.4`` where the
                            tag is kept; its content differs from 29657f8, the release run's, in documents, run records
                            and the DRC window report only
Change                      the patches in ``eco/stop/`` (RTL, model, bench) on the grade's copy, and the metal-only stage
                            (``eco/stop_cut.py``, ``eco/stop.tcl``) on the routed 1.3 layout
Specification               the interface specification's release 1.4 section and STATUS[9] in its register map
Sign-off                    SIGNOFF PASS under the release bars on ``signoff/rxeq_1100_stop.toml``, with the frozen
                            table against the rebuilt 1.3 layout (ports, pins, pin order, outline, base layers), the goals
                            on added, removed, moved and resized cells and rerouted nets, and the record, and every own
                            check on the 1.4 layout passing: ``make stop-handoff`` in a clean clone at 29657f8
                            (stop-signoff run)
Hand-off views              GDS, abstract LEF, netlist, Liberty and SPEF at SS, TT and FF, and the SDC of both modes,
                            written by the same ``make stop-handoff`` from the 1.4 layout, all view checks passing
Run records                 ``runs/stop-change.rst``, ``runs/stop-signoff.rst``, ``runs/stop-drc.rst``
==========================  ============================================================================================

Figures
-------

==========================================  ======================================  ======================================
Figure                                      1.3 (spares-signoff)                    1.4 (stop-signoff)
==========================================  ======================================  ======================================
Setup slack, func, SS                       +18.1 ps                                +18.1 ps
Hold slack, FF                              +8.5 ps                                 +8.9 ps
clk_core insertion, skew (trunk report)     179.4 to 253.8 ps, 74.4 ps              179.4 to 253.8 ps, 74.4 ps
Worst gate enable setup                     +74.7 ps                                +74.7 ps
Power on the workload                       42.23 mW (estimate)                     42.23 mW (estimate)
Cells                                       45,924 placed                           45,924 placed (9 spares in use)
Cells added, removed, moved, resized                                                0, 0, 0, 0
Nets rerouted                                                                       23 (limit 30)
Changed endpoints, worst setup SS, hold FF                                          +97.5 ps, +37.5 ps (flow timer)
==========================================  ======================================  ======================================

In clean clones, 1.0 (29 checks) and 1.1
(30 checks, release bars) at 58c64e8, and 1.3 and 1.2 (30 checks each, release bars) at 29657f8 gave SIGNOFF PASS with
their record checks passing, and every own check of 1.3 passed. Their layouts are byte-identical to the earlier builds
(``README.md``, State). CI (``.ci/run`` on a clean clone of b0ae5e3, bare PATH, empty HOME) passed its 12 steps in 15
minutes.

Open items and what is not checked
----------------------------------

* Carries the two faults of the core register block that release 1.8.1 mends (Release 1.8.1).
* The late synchronizer's case (the CTRL write taking effect at edge c + 4) has expected files that no DUT run compared,
  since the simulator always resolves early; the bench accepts either edge where the specification does.
* The bench bounds RUNNING's clear after a stop (within three core edges) rather than fixing its edge, and drives the core
  reset while stopping with no words in flight (``doc/verification.rst``).
* The mutant survivor of the default draw and the four of the seed 2 draw are those of 1.3, in 1.0 logic.
* As for 1.3: capture mode and test coverage, the RTL compare points that rest on random simulation (316 in the release
  run), the IR drop with the chip's real connection to the straps, the SRAMs' typical-only timing and power, and any use of
  the views by a top.

Release 1.5
===========

Release 1.5 is the power recovery of the 1100 MHz grade: a new synthesis and layout (all layers) of the 1.4 function
with a clock gate in front of each SRAM, enabled by that macro's chip enable with ``scan_en`` as its test enable, in the
slot of 1.0. A slice draws 34.87 mW on the bench's workload at 909 ps, against 42.23 mW in 1.4 and a goal of at most
38.0 mW. Outline, ports, pin positions and pin order are those of 1.0; every register, port and cycle behaves as in
1.4, STATUS[9] included. The 1.3 spare groups are placed again on the new layout. Releases 1.0 to 1.4 stay buildable
and signed off at the same commit.

What is released
----------------

==========================  ============================================================================================
Item                        Where it comes from
==========================  ============================================================================================
Release commit              8880dd8 (full name 8880dd875b9039a309501b2a6cbdc5a4ec5373e7), also tagged ``v1.5`` where the
                            tag is kept; its sources of 1.5 (``power/*.patch``, the flow scripts and constraints) are
                            those of ``434dc30``, from which the record run's layout was built, and of ``1597e47``, the
                            release run's clone; it differs from ``1597e47`` in documents, run records and the tap
                            arrival report only
Change                      ``power/rtl.patch`` (a clock gate, ICGx5 in LVT, in each SRAM wrapper, and ``scan_en`` to
                            the units that hold the wrappers) and ``power/flow.patch`` (each gate hung on the net of
                            its tap's tree that brings its SRAM nearest the tap's register mean, and the gates'
                            table in the trunk report), on the 1.4 copy of the sources
Specification               the plan's release 1.5 section and the design review's rows V1 to V4
Sign-off                    SIGNOFF PASS under the release bars on ``signoff/rxeq_1100_power.toml`` (30 checks), with
                            the frozen table against the 1.0 layout rebuilt in the same run, the goals (throughput,
                            latency, die area, power at most 38.0 mW) and the record, and every own check on the 1.5
                            layout passing: ``make power-handoff`` in a clean clone at ``1597e47`` (power-signoff run)
Hand-off views              GDS, abstract LEF, netlist, Liberty and SPEF at SS, TT and FF, and the SDC of both modes,
                            written by the same ``make power-handoff`` from the 1.5 layout, all view checks passing
Proof of function           the lockstep comparison of the 1.4 and 1.5 RTL on the bench's twelve runs and two random
                            seeds of four million cycles, 0 mismatches, and its fail-once run
                            (``runs/power-lockstep.rst``)
Run records                 ``runs/power-breakdown.rst``, ``runs/power-tree.rst``, ``runs/power-signoff.rst``,
                            ``runs/power-lockstep.rst``, ``runs/power-drc.rst``
==========================  ============================================================================================

Figures
-------

==========================================  ======================================  ======================================
Figure                                      1.4 (stop-signoff)                      1.5 (power-record, power-signoff)
==========================================  ======================================  ======================================
Power on the workload (estimate)            42.23 mW                                34.87 mW (goal at most 38.0 mW)
Of which the SRAMs' timing views            9.47 mW                                 2.22 mW
Setup slack, func, SS                       +18.1 ps                                +23.1 ps
Hold slack, FF                              +8.9 ps at ``scan_in[0]``               +8.8 ps at ``reg_addr[11]``
clk_core insertion, skew (trunk report)     179.4 to 253.8 ps, 74.4 ps              180.6 to 251.6 ps, 71.0 ps
Regional gate arrival                       30.5 to 31.2 ps                         30.3 to 31.0 ps
Worst regional gate enable setup            +74.7 ps                                +87.0 ps
Worst SRAM gate enable setup                                                        +102.4 ps (snapshot bank 0)
clk_core flops behind a regional gate       94.7%                                   94.7%
Static IR drop                              0.98%                                   0.79%
LVT share, SLVT share                       34.8%, 0                                35.6%, 0
Decision output setup, SS (sign-off)        +151.4 ps at ``dec_valid``              +159.4 ps at ``dec_valid``
Cells                                       45,924 placed                           46,176 placed (840 spares)
==========================================  ======================================  ======================================

Throughput (968 per 1000 cycles), latency (exactly 10 cycles) and the bench's results are those of 1.4. The power
figures rest on the SRAMs' typical timing views and the specification's fixed SRAM power (23.1 mW of the total), so
they are estimates.

In a clean clone at ``1597e47``, 1.4, 1.3, 1.2 and 1.1 (30 checks each, release bars) and 1.0 (29 checks) gave SIGNOFF
PASS with their record checks passing, and every own check of each passed. Their DEF files and netlists are
byte-identical to those that a clean clone at ``e5a74aa``, the 1.4 release commit, built (``runs/power-signoff.rst``).
CI (``.ci/run`` on a clean clone of ``2f1ae8e``, bare PATH, empty HOME) passed its 13 steps in 34 minutes, above the
about 20 minutes asked (README, State).

Open items and what is not checked
----------------------------------

* Carries the two faults of the core register block that release 1.8.1 mends (Release 1.8.1).
* V3 of the design review: the ungated flops, the enable launchers and the port registers arrive 1 to 11 ps later than
  in 1.4, though the margins that V3 protects came out wider; a balancing that kept every tap below its target (run D)
  missed the ``dec_*`` registers by 1.7 ps and spent setup and FF hold, and was not taken (``runs/power-tree.rst``).
* FF hold is 0.1 ps thinner than 1.4's (+8.8 ps against +8.9 ps), on a clk_reg port input that the SRAM gates do not
  reach.
* The gates' test enable: the sign-off's mutants on the SE pins were set aside as scan-mode-only logic, the lockstep
  comparison keeps ``scan_en`` at 0, and the SRAMs are in no scan chain, so no test judges that pin.
* A gate enable set more often than needed changes only the power; the power check and the SRAM clock shares show it,
  no functional test does.
* The spare stage's limit on a group's move is 3 um for 1.5 (2 um for 1.3); one group moved 2.5 um.
* CI takes 34 minutes, 9 of them in the 1.5 step.
* DRC: eleven draws covered 154 of the 280 windows; 56 outside the notch were not seen drawn (``runs/power-drc.rst``).
* As for 1.4: capture mode and test coverage, the RTL compare points that rest on random simulation, the IR drop with
  the chip's real connection to the straps, the SRAMs' typical-only timing and power, and any use of the views by a top.

Release 1.6
===========

Release 1.6 is the area recovery of 1.5: the 1.5 netlist, byte for byte, on a new layout (all layers) in an L of
181.224 x 126.360 um, 22,899.5 um2 of die against 26,041 um2, with the notch kept at 98.82 x 65.88 um for the lane's ADC
back end and clock generator. The slice starts at 65.14% of its L (at least 65%, the one target that 1.6 sets anew) and
meets every other target of the 1100 MHz grade, with 35.20 mW on the bench's workload against a goal of at most
38.0 mW. Ports, their edges and their order are those of 1.0; their positions move with the outline. Every register,
port and cycle behaves as in 1.5. The 1.3 spare groups are placed again, 29 on the smaller rows. Releases 1.0 to 1.5
stay buildable and signed off at the same commit.

What is released
----------------

==========================  ============================================================================================
Item                        Where it comes from
==========================  ============================================================================================
Release commit              9d487ef (full name 9d487ef5f2272e9bc81ee1a2c53edfa72d941bc4), also tagged ``v1.6`` where
                            the tag is kept; its sources of 1.6 (``area/*.patch``, ``area/*.mk``, the outline script,
                            the floorplan check's bad copy, the SRAM gate test) are those of ``a831b32``, from which
                            the record run's layout was built, and of ``d3ba1fb``, the release run's clone; it differs
                            from ``d3ba1fb`` in documents, run records and two report scripts
                            (``area/port_timing.py``, ``area/drc_cover.py``) only
Change                      ``area/flow.patch`` on the 1.5 copy of the sources: the outline (die 181.224 x 126.360 um,
                            the notch kept at 98.82 x 65.88 um with its inner corner at (82.404, 60.48) um), layout
                            scripts that take that corner from the notch's placement blockage, the floorplan check for
                            65% with the notch's size, its corner and the pin order, and a balancing step that adds no
                            buffer past the unbalanced tree's latest sink; no RTL, constraint or bench change
Specification               the plan's release 1.6 section and the design review's rows W1 to W4
Sign-off                    SIGNOFF PASS under the release bars on ``signoff/rxeq_1100_area.toml`` (30 checks), with
                            the frozen table (ports, pin order) against the 1.0 layout rebuilt in the same run, the
                            goals (throughput, latency, die area at most 22,900 um2, power at most 38.0 mW) and the
                            record, and every own check on the 1.6 layout passing: ``make area-handoff`` in a clean
                            clone at ``d3ba1fb`` (area-signoff run)
Hand-off views              GDS, abstract LEF (the new L and pins), netlist, Liberty and SPEF at SS, TT and FF, and
                            the SDC of both modes, written by the same ``make area-handoff`` from the 1.6 layout, all
                            view checks passing
Run records                 ``runs/area-layout.rst``, ``runs/area-signoff.rst``, ``runs/area-drc.rst``
==========================  ============================================================================================

Figures
-------

==========================================  ======================================  ======================================
Figure                                      1.5 (power-record, power-signoff)       1.6 (area-record, area-signoff)
==========================================  ======================================  ======================================
Die, L, starting utilization                26,041 um2, 19,531 um2, 54.4%           22,899.5 um2, 16,389.2 um2, 65.14%
Power on the workload (estimate)            34.87 mW                                35.20 mW (goal at most 38.0 mW)
Setup slack, func, SS                       +23.1 ps                                +34.1 ps
Hold slack, FF                              +8.8 ps at ``reg_addr[11]``             +8.8 ps at ``reg_wdata[23]``
clk_core insertion, skew (trunk report)     180.6 to 251.6 ps, 71.0 ps              190.4 to 263.1 ps, 72.7 ps
Regional gate arrival                       30.3 to 31.0 ps                         30.8 to 31.3 ps
Worst regional gate enable setup            +87.0 ps                                +147.7 ps (kernel store gate)
Worst SRAM gate enable setup                +102.4 ps (snapshot bank 0)             +169.3 ps (histogram bank 1)
clk_core flops behind a regional gate       94.7%                                   94.7%
Static IR drop (VDD, VSS)                   0.79%, 0.79%                            0.94%, 0.58%
Decision output setup, SS (sign-off)        +159.4 ps at ``dec_valid``              +156.6 ps at ``dec_valid``
Mean clk_core port register arrival, SS     214.6 ps                                227.8 ps
Cells                                       46,176 placed (840 spares)              47,231 placed (696 spares)
Routed wire                                 362,690 um                              393,789 um
==========================================  ======================================  ======================================

Throughput (968 per 1000 cycles), latency (exactly 10 cycles) and the bench's results are those of 1.5. The power
figures rest on the SRAMs' typical timing views and the specification's fixed SRAM power (23.1 mW of the total), so
they are estimates.

In a clone at ``a831b32``, whose files of 1.0 to 1.5 are those of HEAD, 1.5, 1.4, 1.3, 1.2 and 1.1 (30 checks each,
release bars) and 1.0 (29 checks) gave SIGNOFF PASS with their lock and record checks passing, and every own check of
each passed. The 1.4 sign-off passed on its second run, after ``make stop-synth``, which its first lacked.
Their DEF files and netlists are byte-identical to the earlier releases' builds, 1.5's to those of a
clean clone at ``8880dd8``, the 1.5 release commit (``runs/area-signoff.rst``). CI (``.ci/run`` on a clean clone,
bare PATH, empty HOME) passed its 15 steps in 10 minutes 50 seconds at ``fcdd7b5`` with the machine otherwise
idle, against 34 minutes for the 13 steps of 1.5, since its groups of steps now run side by side.

Open items and what is not checked
----------------------------------

* Carries the two faults of the core register block that release 1.8.1 mends (Release 1.8.1).
* V3 of the design review, carried from 1.5: the ungated flops, the enable launchers and the port registers arrive 4 to
  20 ps later than in 1.5 (9 to 22 ps later than 1.4); the margins that V3 protects are wider than 1.5's but the
  ``smp_*`` input budget, 9.5 ps narrower at +271.4 ps (``runs/area-signoff.rst``).
* The chip top balances to 1.6's own port arrivals, 13.2 ps later at SS than 1.5's (``doc/integration.rst``).
* Spares: the stage's 2 um limit holds by its own measure (1.9 um); the spare report's centroid puts group 05 at
  2.21 um.
* The SRAM gate test judges the gates' logic in shift on the netlist with LVT cells mapped to RVT models, not their
  timing; the sign-off's mutants on the SE pins are still set aside.
* DRC: nine draws covered 139 of the 247 windows of the 1.6 die; 48 outside the notch were not seen drawn (``runs/area-drc.rst``).
* As for 1.5: capture mode and test coverage, the RTL compare points that rest on random simulation, the IR drop with
  the chip's real connection to the straps, the SRAMs' typical-only timing and power, and any use of the views by a top.

Release 1.7
===========

Release 1.7 is a derivative of 1.6 with memories of one generator: each of the four 256-word by 64-bit banks (two
snapshot banks, two histogram banks) is built from two fakeram7_128x64 halves split by depth behind the same wrapper
ports, eleven macros in all, on a new layout (all layers) in the slot of 1.6: the same outline, ports, pin shapes and
pin order. Every register, port and cycle behaves as in 1.6. The split adds 2.4 mW of fixed SRAM power; capture and
adaptation region enables that follow activity bring the slice to 37.42 mW on the bench's workload against the goal of
38.0 mW. Every other target of the grade is met. The sign-off leaves power, IR and the power goal open, because the
locked limits keep a fixed power for fakeram_256x64, which 1.7 does not have; the same checks on the locked limits
without that line give the figures above. Releases 1.0 to 1.6 stay buildable and signed off at the same commit.

What is released
----------------

==========================  ============================================================================================
Item                        Where it comes from
==========================  ============================================================================================
Release commit              038d157 (full name 038d15798cdeae29845ee2ce0ecb036de7a9a31a), also tagged ``v1.7`` where the tag is kept; its sources of 1.7 (``mem/*.patch``,
                            ``mem/*.mk``, the outline check, the frozen start, the floorplan check's bad copy, the
                            lockstep comparison) are those of ``29951f8``, the release run's clone, and the layout's
                            those of ``2362baa``, from which the record run's layout was built; it differs from
                            ``29951f8`` in documents and run records only
Change                      ``mem/rtl.patch`` (the split wrapper and the fakeram7_128x64 model), ``mem/rtl_power.patch``
                            (the activity-following capture and adaptation enables) and ``mem/flow.patch`` (macro
                            names in derates, settings and own checks, the halves' placement and pin channels, regions,
                            both gates of a bank on one net, the trunk report's partner skew, the floorplan check of
                            1.7) on the 1.6 copy of the sources
Specification               the plan's release 1.7 section and the design review's rows X1 to X3
Sign-off                    not signed off: on ``signoff/rxeq_1100_mem.toml`` every check passes but power, IR and the
                            power goal, which ``signoff/pending`` lists with their reason and stand-in (SIGNOFF OPEN in
                            the record run, SIGNOFF FAIL on those three alone under the release bars); the frozen
                            table (ports, pins, pin order, outline) against the 1.6 layout rebuilt in the same run;
                            every own check on the 1.7 layout passing: ``make mem-handoff`` in a clean clone at
                            ``29951f8`` (mem-signoff run)
Hand-off views              GDS, abstract LEF (1.6's outline and pins), netlist, Liberty and SPEF at SS, TT and FF,
                            and the SDC of both modes, written by the same ``make mem-handoff`` from the 1.7 layout,
                            all view checks passing
Run records                 ``runs/mem-layout.rst``, ``runs/mem-power.rst``, ``runs/mem-lockstep.rst``,
                            ``runs/mem-signoff.rst``, ``runs/mem-drc.rst``
==========================  ============================================================================================

Figures
-------

==========================================  ======================================  ======================================
Figure                                      1.6 (area-record, area-signoff)         1.7 (mem-record, mem-signoff)
==========================================  ======================================  ======================================
Macros                                      7 (four fakeram_256x64)                 11 (eight fakeram7_128x64)
Die, starting utilization                   22,899.5 um2, 65.14%                    22,899.5 um2 (the same slot), 65.80%
Power on the workload (estimate)            35.20 mW                                37.42 mW (measured beside the
                                                                                    sign-off; goal at most 38.0 mW)
Setup slack, func, SS                       +34.1 ps                                +25.7 ps
Hold slack, FF                              +8.8 ps at ``reg_wdata[23]``            +6.6 ps at ``scan_in[5]``
clk_core insertion, skew (trunk report)     190.4 to 263.1 ps, 72.7 ps              189.5 to 256.4 ps, 66.9 ps
Worst regional gate enable setup            +147.7 ps (kernel store gate)           +116.5 ps (capture gate)
Worst SRAM gate enable setup                +169.3 ps (histogram bank 1)            +50.1 ps (snapshot bank 0 low half)
Partner skew below a bank's common net      n/a                                     9.6 to 15.1 ps
clk_core flops behind a regional gate       94.7%                                   94.7%
Static IR drop (VDD, VSS)                   0.94%, 0.58%                            1.04%, 0.68% (measured)
Decision output setup, SS (sign-off)        +156.6 ps at ``dec_valid``              +132.2 ps at ``dec_data[13]``
Mean clk_core port register arrival, SS     227.8 ps                                222.9 ps
Cells                                       47,231 placed (696 spares)              47,578 placed (744 spares)
Routed wire                                 393,789 um                              408,098 um
==========================================  ======================================  ======================================

Throughput (968 per 1000 cycles), latency (exactly 10 cycles) and the bench's results are those of 1.6. The power
figures rest on the SRAMs' typical timing views and the specification's fixed SRAM power (25.5 mW of the total), so
they are estimates.

In a clone at ``0c71c1f``, whose files of 1.0 to 1.6 are those of HEAD, 1.6, 1.5, 1.4, 1.3, 1.2 and 1.1 (30 checks each,
release bars) and 1.0 (29 checks) gave SIGNOFF PASS with their lock and record checks passing, and every own check of
each passed; their DEF files and netlists are byte-identical to the 1.6 release's rebuilds (``runs/mem-signoff.rst``).
The 1.7 layouts of the record's build and of both release clones are byte-identical. CI (``.ci/run`` on a clean clone,
bare PATH, empty HOME) passed its 18 steps in 13 minutes 33 seconds at ``29951f8``, beside the release run.

Open items and what is not checked
----------------------------------

* Carries the two faults of the core register block that release 1.8.1 mends (Release 1.8.1).
* Power, IR and the power goal are open in the sign-off (``signoff/pending``): the locked limits keep
  ``macro_mw.fakeram_256x64 = 4.4`` from 1.6, and the power check refuses a fixed power for a macro that the layout
  lacks. The figures come from the same checks on the locked limits without that line (``make mem-power-measure``) and
  agree with the project's stage power estimate.
* The snapshot halves' SRAM gates keep the least enable setup margin of the tree (+50.1 ps), and FF hold is 2.2 ps
  under 1.6's (+6.6 ps, at a scan input).
* The flow's timer and the sign-off rank the kernel store's read-to-write path between 1.6 and 1.7 the other way round;
  not traced.
* Spares: group 04 stands 2.4 um from its point (stage limit 3 um for 1.7).
* As for 1.6: V3's arrival wording, the SRAM gate test's logic-only judgement, the mutants on the SE pins set aside by
  the sign-off, the RTL compare points that rest on random simulation, the SRAMs' typical-only timing and power, and any
  use of the views by a top.

Release 1.7.1
=============

Release 1.7.1 is the 1.7 layout, unchanged, signed off. The locked limits of 1.7 were mended: they hold the fixed
powers of fakeram7_128x64, fakeram7_64x256 and fakeram7_64x28 alone, without the fakeram_256x64 line that stopped the
power check. The RTL, scripts, settings and layout of 1.7 stay, and a clean clone rebuilds the same DEF and netlist
(``f96c8c12a7b937fb``, ``17a4a0ec16e2bdd7``).

==========================================  ==========================================================================
Figure                                      1.7.1 (mem-signoff, release run at ``7179eb4``)
==========================================  ==========================================================================
Sign-off                                    SIGNOFF PASS under the release bars, 30 checks (record among them)
Power on the bench's workload at 909 ps     37.42 mW (sign-off's power check; goal at most 38.0 mW), 1.44 mW leakage
Static IR drop                              VDD 1.04%, VSS 0.68% (sign-off's IR check)
Every other figure                          that of 1.7 (same layout)
==========================================  ==========================================================================

The power and IR figures equal those measured beside the 1.7 sign-off. The pending rows of 1.7 and the stand-in
measurement (``make mem-power-measure``) are gone, and the breakdown reads the sign-off's folder again.

Two traces on this layout (``make mem-trace``, ``runs/mem-signoff.rst``):

* The snapshot halves' SRAM gate enable (+50.1 ps against +176.2 ps for the same bank in 1.6 and +169.3 ps for 1.6's
  worst SRAM gate) loses 81 ps to the split's half select and AND behind a chip enable with fanouts of 8 and 7, 52 ps
  to hold buffers that the repair put on the launching counter's output, and 22 ps to the gate's long clock wire.
* The flow's timer and the sign-off ranked the kernel store's read-to-write path between 1.6 and 1.7 the other way
  round only because 1.7's read and write table was timed without wires. With extracted wires the flow's timer ranks
  them as the sign-off does (1.7 +20.2, 1.6 +31.7 ps, against +25.2 and +33.7 ps in the sign-off); the libraries give
  the same slack on this path, and the parasitics all of the difference.

Open items
----------

* Carries the two faults of the core register block that release 1.8.1 mends (Release 1.8.1).
* 1.7's read and write table (``make mem-read-write``) stays a table without wires; the traces replace its kernel store
  rows.
* As for 1.7: the thinnest enable margin at the snapshot halves' gates, FF hold of +6.6 ps at a scan input, spare group
  04 at 2.4 um, V3's arrival wording, 50 DRC windows outside the notch not seen drawn, and the items carried from 1.6.

Release 1.8
===========

Release 1.8 is a 1200 MHz speed grade of the 1.7 derivative: the function of 1.7 in every cycle, with its eleven
macros, on a new layout closed at an 833 ps clk_core period in the slot of 1.6 and 1.7 (the same outline, ports, pin
shapes and pin order). Six slices carry a lane of 53.125 GBd with 5.1% margin, so the chip needs 48 slices instead of
56. The RTL is that of 1.7 byte for byte; synthesis, placement, the tree and repair at 833 ps met every timing target
of the grade on the first layout, so none of the plan's levers (placement changes, SLVT, moved stages, SRAM gate work,
useful skew) was taken.

What is released
----------------

==========================================  ======================================  ======================================
Figure                                      1.7 (1.7.1 sign-off)                    1.8 (speed-record, speed-signoff)
==========================================  ======================================  ======================================
clk_core period                             909 ps                                  833 ps
Setup, func, SS                             +25.7 ps                                +13.1 ps (east equalizer sum)
Hold, FF, both modes                        +6.6 ps                                 +7.5 ps
Decision outputs, 500 ps budget, SS         +132.2 ps                               +98.8 ps
Skew, insertion                             66.9 ps, 189.5 to 256.4 ps              65.1 ps, 180.6 to 245.7 ps
Worst regional, SRAM gate enable setup      +116.5 ps, +50.1 ps                     +87.0 ps, +25.3 ps
Power on the bench's workload               37.42 mW (goal 38.0)                    40.91 mW (goal 43.5)
Energy per decision word                    35.1 pJ                                 35.2 pJ
Static IR drop, VDD and VSS                 1.04%, 0.68%                            1.16%, 0.75%
Cells placed (spares), SLVT share           47,578 (744), 0%                        49,327 (744), 0%
Start utilization of the L                  65.80%                                  66.44%
==========================================  ======================================  ======================================

Throughput (968 per 1000 cycles) and latency (exactly 10 cycles) are those of 1.7. The power figures rest on the SRAMs'
typical timing views and the specification's fixed SRAM power scaled to 1.2 GHz (28.4 mW of the total), so they are
estimates.

The record run (``make speed-record`` at ``f28f3de``) and the release run (``make speed-handoff`` in a clean clone at
``c4ad3bb``, 42 minutes) built byte-identical layouts and gave SIGNOFF FAIL on bench, coverage, mutants and gatesim
alone, 26 checks passing under the release bars (record among them); every own check and view check passed. The
lockstep comparison with 1.7 found no mismatch on the bench's runs and two random seeds of 4 million cycles, and fails on
its two faulty copies (``runs/speed-lockstep.rst``).

Open items and what is not checked
----------------------------------

* Carries the two faults of the core register block that release 1.8.1 mends (Release 1.8.1).
* The bench's swap test stops on its own plan at 833 ps: its SWAP write, requested four core cycles into a 66-word
  block, must end before the next block, and the register port's handshake at 100 MHz takes longer than the 62 core
  cycles left at this period. The bench stays as it is for this grade, so bench, coverage, mutants and the gate-level
  runs stand in ``signoff/pending`` and the release bars fail on them. The same test passes on the identical RTL at
  909 ps, and the lockstep comparison with 1.7 and the sign-off's equivalence check cover the function.
* The snapshot halves' SRAM gates keep the thinnest enable margin (+25.3 ps) and the east equalizer sum the thinnest
  setup (+13.1 ps).
* Spares: group 04 at 2.27 um and group 00 at 2.18 um from their points (stage limit 3 um).
* As for 1.7: V3's arrival wording (the ``smp_*`` registers and ungated flops arrive 4 to 8 ps after 1.4's), the SRAM
  gate test's logic-only judgement, the mutants on the SE pins set aside by the sign-off, the RTL compare points that
  rest on random simulation, the SRAMs' typical-only timing and power, and any use of the views by a top.

Release 1.8.1
=============

Release 1.8.1 is release 1.8 with two faults of the core register block mended, on a new layout (every layer) in the
slot of 1.7 at 833 ps. Releases 1.0 to 1.8 carry both faults and keep their layouts:

* A SWAP request decoded in the last cycle of a swap's copy was accepted without SWAP_REFUSED but loaded the previous
  set, so firmware that asked again as soon as SWAP_BUSY cleared could get the old kernel with no sign.
* A core reset between the core's acknowledge and its capture in clk_reg reran the access, so that a read could return
  0 (or, on silicon, a mix) and a write answered before the reset was performed again after it.

In 1.8.1 a SWAP request is judged once, in the kernel store's cycle, and SWAP.SET takes the set only when the request is
accepted; an access whose answer a core reset withdraws is either taken with that answer or performed again after the
reset (specification, Swap and Resets). The function is otherwise that of 1.8, and the flow, settings and constraints
are those of 1.8.

What is released
----------------

==========================================  ======================================  ======================================
Figure                                      1.8 (speed-record)                      1.8.1 (speed-mend record)
==========================================  ======================================  ======================================
Setup, func, SS                             +13.1 ps (east equalizer sum)           +7.7 ps (snapshot SRAM chip enable)
Hold, FF, both modes                        +7.5 ps                                 +8.6 ps
Decision outputs, 500 ps budget, SS         +98.8 ps                                +106.2 ps
Skew, insertion                             65.1 ps, 180.6 to 245.7 ps              74.8 ps, 178.5 to 253.3 ps
Worst regional, SRAM gate enable setup      +87.0 ps, +25.3 ps                      +67.7 ps, +7.4 ps
Power on the bench's workload               40.91 mW (goal 43.5)                    41.09 mW (goal 43.5)
Static IR drop, VDD and VSS                 1.16%, 0.75%                            1.16%, 0.76%
Cells placed (spares), SLVT share           49,327 (744), 0%                        49,150 (744), 0%
Start utilization of the L                  66.44%                                  66.45%
==========================================  ======================================  ======================================

Throughput (968 per 1000 cycles) and latency (exactly 10 cycles) are those of 1.8. The record run (``make
speed-record`` on the tree of ``7bbb246``, and first at ``09cfd98``) gave SIGNOFF OPEN with 26 checks passing, the new fault check among them, and bench,
coverage, mutants and gatesim open on the bench's swap test at 833 ps, as in 1.8. The release run (``make
speed-handoff`` in a clean clone at ``7bbb246``) rebuilt the same DEF and netlist (``44f30f2dd2916d82``,
``9bde42442715b88f``) and gave SIGNOFF FAIL under the release bars on those four items alone, 27 checks passing (fault
check and record among them), with every own check and view check passing (``runs/speed-mend.rst``).

Open items and what is not checked
----------------------------------

* The bench's swap test still stops on its own plan at 833 ps, so bench, coverage, mutants and the gate-level runs
  stand in ``signoff/pending`` and the release bars fail on them, as for 1.8. At 909 ps the same RTL and bench pass
  every run, cover 99.6% of lines and 99.3% of branches, and catch 29 of 30 and 20 of 20 mutants (``make
  speed-bench-909``).
* Thinner margins than 1.8, all met: setup +7.7 ps, skew 74.8 ps of 80, the snapshot bank 1 upper half's SRAM gate
  enable +7.4 ps. Their causes were not traced.
* Spare group 21 stands 4.1 um from its point (stage limit 4.5 um for this release, 3 um for 1.7 and 1.8); every row
  lies within 22 um of a group.
* The HOLD state's 30 core edges cover the front end's two clk_reg periods at clk_core up to about 1.4 GHz; a faster
  core clock would need more.
* A repeated SRAM write cannot be seen at the ports, so the reset tests judge writes on ADAPT alone
  (``doc/verification.rst``).
* No lockstep comparison of 1.8 and 1.8.1 was run.
* As for 1.8: V3's arrival wording, the SRAM gate test's logic-only judgement, the mutants on the SE pins set aside by
  the sign-off, the RTL compare points that rest on random simulation, the SRAMs' typical-only timing and power, DRC
  over the windows no draw covered (47 outside the notch), and any use of the views by a top.

Bench after the release commit
------------------------------

Since the release commit, ``speed/4_bench.patch`` adds to the burst run a test of a write to BURST during an armed
burst (a refused arm) and during an active burst, with other LENGTH and BANK fields: BURST must read the written
fields, and the burst must keep the length and bank it was armed with (specification, Burst capture). A capture unit
that takes those fields from BURST in every cycle but that of an accepted arm passed every earlier test of every
release; the sign-off's fault check now lists it and the burst run catches it. The RTL, layout and figures of 1.8.1 are
unchanged: the record run at ``34b3d83`` on a new machine rebuilt the same DEF and netlist and gave SIGNOFF OPEN with 26
checks passing, the fault check's three items among them (``runs/speed-burst.rst``). On this machine the mutant check
at 909 ps catches 29 of 30 and 19 of 20, with or without the new test: control mutant #94, a clock request stuck at 1,
survives with an undecided proof. The benches of releases 1.0 to 1.8 lack the test.
