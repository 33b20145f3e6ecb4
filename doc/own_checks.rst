Own checks
==========

The sign-off command does not trace scan chains, does not simulate the netlist from an unknown start with a reset, and does not
count SLVT cells or measure the L-shaped core. We cover these with four short scripts in ``signoff/scripts``, run by the make
targets in ``signoff/own.mk``. Each prints a line starting with ``FAIL`` and exits non-zero when its target is missed or when it
cannot run: a missing file, a line it cannot parse, a simulation that stops before its verdict. Each also has a ``-bad`` target
that feeds it a broken copy of the design and passes only when the check fails on it.

``make own-checks`` runs all eight targets in about two minutes with three threads. The figures below come from the run inside
``make signoff`` of the signoff-closure run (commit 1006f6c), on the routed design (``build/rxeq/final.v`` and
``build/rxeq/final.def``). CI runs the same targets on the design of global placement.

Scan shift
----------

``make scan-sim`` (netlist in ``SCAN_NETLIST``, default ``build/rxeq/place.v``) first traces the chains in the netlist with
OpenROAD. From each ``scan_in`` it follows buffers and inverters to exactly one scan input, then from that flop's output to the
next, until it reaches the flop that feeds the AND gate with ``scan_en`` in front of ``scan_out``. It fails on a fork or a break,
on a flop in two chains or in none, on a chain with more than one clock, and on a chain that ends on a synchronizer's first
stage. It prints each chain's clock, length and inversion parity (every scan flop has only QN, so each flop inverts).

The netlist is then simulated in shift mode in the four-state simulator, with the kit's cell models and the SRAM models in
``tb/models``. ``scan_en`` is 1, both clock pins get one 100 MHz clock, the resets are held inactive and the functional inputs are
0. The bench drives a random stream into every ``scan_in`` for the longest chain plus 128 cycles. It passes a chain only if
``scan_out`` repeats the stream exactly the traced length later with the traced parity, and not one cycle earlier or later. The
kit models its cells in RVT only, so the simulated copy maps each LVT and SLVT cell to the RVT model of the same function.

========  ========  =====  =============  ============================  ======
Chain     Clock     Flops  Parity         First known output (cycle)    Result
========  ========  =====  =============  ============================  ======
0         clk_core  951    inverting      951                           pass
1         clk_core  952    not inverting  952                           pass
2         clk_core  951    inverting      951                           pass
3         clk_core  954    not inverting  954                           pass
4         clk_core  951    inverting      951                           pass
5         clk_core  952    not inverting  952                           pass
6         clk_core  952    not inverting  952                           pass
7         clk_reg   84     not inverting  84                            pass
========  ========  =====  =============  ============================  ======

The chains hold 6,747 scan flops, every flop of the block, the two reset synchronizers included; the trace finds no plain flop.
Because every flop starts unknown, the first known bit at ``scan_out`` arrives after exactly the chain's length, which confirms
the traced lengths a second way.

``make scan-sim-bad`` breaks chain 3 at its middle flop in two copies of the netlist:

* The flop's shift enable is left unconnected. The trace passes and the simulation fails (``FAIL: chain 3 does not return its
  input after 954 cycles not inverted (output never known)``).
* The flop's scan input is moved to that of the flop before it. The trace fails (``FAIL: chain 3: 2 scan inputs follow ...``).

Four-state reset
----------------

``make xsim`` (netlist in ``XSIM_NETLIST``, default ``build/rxeq/place.v``) simulates the netlist, not the RTL, in four states
with the same models. Every flop and SRAM word starts unknown. Both resets are asserted at time 0 with ``clk_core`` at 1 GHz,
``clk_reg`` at 100 MHz and ``scan_en`` at 0. From 100 ns on, ``dec_valid``, ``dec_start`` and ``scan_out`` are checked at every
``clk_core`` cycle and ``reg_ack`` at every ``clk_reg`` cycle. The register reset is released at 295 ns and the core reset 30 ns
later. The reset synchronizers are plain flops, so each reset reaches its domain's logic on the fourth edge of its clock, by
about 4 ns on clk_core and 40 ns on clk_reg, well before the checks begin. The bench then reads ID, writes and reads back ADAPT,
sends one block of 66 sample words with the sample path off, and idles for 200 cycles. Any unknown control output, a missing
acknowledge or a wrong read value fails the run. Unknown bits of ``dec_data`` and ``reg_rdata`` are counted in a note.

The run passed: no control output was unknown from 100 ns to the end at 867 ns, both reads returned the expected values, and the
data outputs were known throughout.

``make xsim-bad`` holds the core reset off. ``dec_valid`` and ``dec_start`` then stay unknown from 100 ns on, and ``reg_ack``
turns unknown at the first access and never rises, so the check fails as it must.

SLVT share
----------

``make slvt`` counts the instances of a DEF's COMPONENTS section or of a netlist's statements (``SLVT_INPUT``, default
``build/rxeq/place.def``). The share is the number of cells ending in ``_SL`` over all standard cells of the kit, with tap,
filler and decap cells left out, which can only raise it. The limit is 25%. The count fails on a component or statement it
cannot parse, on a component count that differs from the section's header, and on a cell that is neither a kit cell nor a
memory.

The routed design has 0 SLVT cells among 44,178 standard cells (0.00%), because synthesis maps to the RVT and LVT libraries
alone. ``make slvt-bad`` turns every inverter and AO32 of a copy into SLVT (17,968 cells, 40.67%) and cuts one component line
short, and the count fails on both.

Utilization of the L
--------------------

``make util`` measures a DEF (``UTIL_DEF``, default ``build/rxeq/place.def``). The notch is the placement blockage in the
northeast corner of the die, and the L-shaped core is the core rectangle less the notch grown by the core margin, so that the L
is inset by the margin along the notch as along the outline. Every row must lie inside it. Utilization is the area of standard
cells and macros over the L, with well taps and fillers reported apart.

============================  ============
Figure                        final.def
============================  ============
standard cells                6,600.6 um2
macros                        4,540.6 um2
L-shaped core                 18,823.9 um2
utilization of the L          59.2%
with taps and fillers         94.6%
============================  ============

The floorplan starts at 54.0% with the synthesized netlist, and the L area equals the one the floorplan reports. The routed figure
is higher because the scan flops, the stitching, the clock tree and the repair buffers are added after the floorplan. This target
only reports the figure. The outline is fixed (design plan, Floorplan), and the floorplan check holds the layout to it and the
start utilization to 54% within half a point. ``make util-bad`` removes the notch's blockage from a copy, and the
script fails because it finds no L.

Floorplan check
---------------

``make check-floorplan`` (``flow/check_floorplan.tcl``) holds the layout and the flow's settings to the floorplan and scan
targets: the die equal to the frozen outline (197.64 x 131.76 um, 3:2) with the notch as its northeast quarter, the notch
blocked for placement and on every routing layer, start utilization 54% within half a point, signals up to M7, macro keep-outs,
orientation and walls, the regional gates at the notch corner, every port on its edge and layer, supply pins on M9 only, every
flop a scan flop in exactly one chain, and no chain ending on a synchronizer's first stage. CI runs it on the placed design and
``make signoff`` on the routed one, where it reported ``floorplan check: all pass`` (utilization of the L 54.0% at the start,
59.2% placed). ``make check-floorplan-bad`` runs it on ``tests/cases/floorplan_bad``, a small layout with a wrong outline, a
rotated macro, a plain flop and misplaced pins, and passes only when the check fails.

Release 1.1
-----------

``make framing-checks`` runs the same scripts on the ECO layout, with output folders of their own under ``build/framing/``:
the trunk report and its bad case, the floorplan check (utilization from the patched netlist) and its bad case, and every
own check of ``make own-checks`` with its bad copies. All passed in the release 1.1 run (``runs/eco-framing.rst``).

Release 1.2
-----------

``make grade-checks`` runs release 1.0's own checks in the grade's copy on the grade's routed layout, netlist and database:
the trunk report (each enable at its own gate's arrival, at 909 ps) and its bad case, the floorplan check and its bad case,
and every own check of ``make own-checks`` with its bad copies. The floorplan check failed the first release run of the
grade at 54.6% starting utilization; with synthesis for area the grade starts at 54.4%, and all checks passed in the
release run (``runs/grade-signoff.rst``).

Release 1.3
-----------

Release 1.3 adds spare-cell groups to the grade's routed layout. The spare flops have their data, scan input and scan enable
tied and stay outside the chains, and every spare output is left open. When ``SPARE_PATTERN`` is set (``spare_g*`` for
release 1.3), the own checks take the spare cells by instance name. It is empty by default, and releases 1.0 to 1.2 run
their checks without it, exactly as before.

* The floorplan check and the scan trace list the spare cells and spare flops apart and count the functional flops alone.
  Any other scan flop outside a chain still fails.
* The trunk report leaves the spare flops out of the gated share and lists each with its region, leaf net and clock
  arrival. A spare flop without a clock fails. Spare flops on clk_core stay among the sinks for insertion delay and skew.
* All three fail on a spare output that is on a net. The only exception is a tie cell whose net reaches spare inputs alone.

The shift simulation is unchanged. It takes the chain lengths from the trace, and the spare flops are in no chain.

``make spare-check-unchained-bad`` copies the 1.3 DEF and netlist (``SPARE_DEF``, ``SPARE_NETLIST``) and takes the middle
flop of chain 3 off its chain: the next flop takes its scan input, and its own is left open. The target passes only when
the floorplan check and the scan check both fail on the copy, and only with lines on that flop. ``make
spare-check-driven-bad`` does the same with two copies, one in which a spare inverter drives the data input of a functional
flop, and one in which a spare flop drives a spare NAND2 on a new net. ``make spares-checks`` runs every own check of 1.2
on the 1.3 layout with the pattern set, both bad targets, and the spare report with its bad case (``runs/spares-stage.rst``).

A metal-only change that takes spares into use names them in ``SPARE_USED``. They then count as functional cells again:
a used spare flop must be in a chain, and its output may drive a net. The trial of ``runs/spares-trial.rst`` ran the
trunk report and the shift simulation so.

Release 1.7
-----------

``make mem-checks`` runs the 1.3 checks on the 1.7 layout in the 1.7 copy, with these changes of that copy alone:

* The floorplan check pairs each 256-word bank's halves (``u_ram_low``, ``u_ram_high`` of one wrapper). The halves
  must face each other at one height across a channel of at least their two keep-outs and at most 15 um, and a channel
  between partners is exempt from the least row segment beside a macro. The histogram halves must stand flush with the
  south edge with 15 um or more of rows above them, and the upper snapshot bank flush with the north edge. It follows
  scan chains through clock inverters too, which repair placed on a chain of the 1.7 layout.
* ``make mem-check-floorplan-bad`` moves one histogram half 30 um north in a copy of the layout and passes only when the
  check fails on that bank's halves. The copy's own bad floorplan case holds fakeram_256x64 macros, which the 1.7 check
  does not read, so it is left out of ``mem-checks``.
* ``make mem-outline`` checks the 1.6 slot against the 1.7 netlist: die, notch, die goal, 65% starting utilization and
  15 um of rows above the histogram halves side by side.
* The trunk report lists each bank's common net and the skew between its two SRAM clock pins below that net, and fails
  when the two gates of a bank do not share a net. Like its spare lines, this line has no bad target; it was seen to
  fail (``u_hist.u_hist0  none ... MISS``) on a scratch copy of the 1.7 tree's database with one of that bank's gates
  moved to a leaf net, and to pass on the intact database.
* The SRAM gate test of 1.6 runs over eleven SRAMs with the 1.7 SRAM models (``make mem-sram-gate-test``, and its tied
  copy, ``make mem-sram-gate-test-bad``).

``make mem-read-write`` reports each bank's read and write slack on the 1.6 and 1.7 layouts and stops unless all five
banks are reported; it judges nothing. All of ``mem-checks`` passed in the release run (``runs/mem-signoff.rst``).

Release 1.7.1 adds no check. ``make mem-trace`` reports the kernel store's read to its own write and every SRAM gate's
enable pin by pin on the 1.6 and 1.7 layouts, and stops when a run ends without a path or a path's report lacks a part.

Release 1.8
-----------

``make speed-checks`` runs the checks of ``mem-checks`` on the 1.8 layout in the 1.8 copy: the trunk report and its bad
case, the floorplan check, the scan shift simulation, the four-state check, the SLVT count and the utilization script
with their bad cases, the spare rule checks and report, the 1.7 outline script on the 1.8 netlist (``make
speed-outline``), the floorplan check's bad copy made from the 1.8 layout (``make speed-check-floorplan-bad``) and the
SRAM gate test over eleven SRAMs with its tied copy. All of them passed in the release run (``runs/speed-signoff.rst``).

``make speed-read-write`` reports each bank's read and write slack on the 1.7 and 1.8 layouts. It reads the extracted
wires back and stops when the timer finds 1,000 or more drivers without wires (752 drivers without loads remain on the
1.8 layout); ``make speed-read-write-bad`` leaves the wires unread and passes only when that count stops it (54,473).
``make speed-classes`` and ``make speed-leakage`` report and judge nothing.

Release 1.8.1
-------------

``make speed-checks`` runs the checks of 1.8 on the 1.8.1 layout, unchanged. The bench's new tests are the sign-off's,
and the sign-off's fault check, with the two faults of ``signoff/rxeq_1200.toml`` that name the 1.8 RTL, shows them failing
on it; its third fault, a capture unit that takes the burst's length and bank from BURST in every cycle but that of an
accepted arm, shows the burst run's test of a BURST write during a burst failing.
``make speed-bench-909`` runs the sign-off's design, bench, coverage and mutant checks on the 1.8.1 copy with clk_core at
909 ps, where the bench's swap test can place its request; it stands beside the pending rows of the 833 ps sign-off,
judges nothing of its own, and is not a sign-off.

What is not checked
-------------------

* Capture mode and test coverage. The shift simulation proves only that every chain shifts, with its clocks and gates.
* Other start states. The four-state run starts from unknown values alone and lasts under a microsecond.
* Timing. Both simulations run without delays.
* Spare cells are known by name only. A functional flop named like a spare, with its output open, would be left out of the
  chains and the gated share unnoticed.
* The trunk report's spare lines have no bad target, because the report reads a database rather than text. They were seen
  to fail on scratch copies of the database with a spare output on a net and with a spare flop's clock removed.
