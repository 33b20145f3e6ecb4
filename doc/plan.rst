Quimper-RXEQ design plan
========================

Quimper-RXEQ is one receive-equalizer slice of an 800G PAM4 optical module DSP. The chip has eight 53.125 GBd lanes, each split
into overlapping sample blocks across eight slices, so it carries 64 copies of this block. Each copy takes one word of eight 6-bit
ADC samples per 1.0 GHz cycle, equalizes every symbol with a Volterra feed-forward equalizer and slices it with a one-tap nonlinear
DFE unrolled into speculative PAM4 slicers. A snapshot path, level histograms and a sign-error LMS engine keep the kernels and the
thresholds tracking the channel. The block is implemented flat in ASAP7 as one level, ``rxeq``, on an L-shaped outline around the
lane's ADC back end and clock generator.

What is seen at the ports and registers is specified in the interface specification (``doc/interface.rst``). This document gives
the structure behind it: units, pipeline, memories, clocks, floorplan and the budgets that follow from them.

We keep the block flat. At about 45,000 placed cells and seven macros a flat run takes minutes, and both the resolver feedback and
the sample transport cross between the legs every cycle, so a partition boundary would cut single-cycle paths.

Throughput and latency
----------------------

A block is two warm-up words and 64 kept words, sent back to back, so a slice gives 64 decision words per 66 cycles, 969.7 per
thousand cycles at best. A lane carries 53.125 GBd / 8 symbols = 6.64 G words/s, and eight slices at 1.0 GHz x 64/66 give
7.76 G words/s, about 17% of margin.

Latency is counted per symbol, from the edge that samples the word carrying its sample to the edge that samples the word carrying
its decision. A word's decisions leave after nine register stages. Its first two decisions belong to samples of the previous
word, so the longest symbol latency is ten cycles against the specification's eleven. That leaves one stage spare, which is held
back for the transport to the far leg.

Pipeline
--------

==========  ==============  ==============================================================
Stage       Unit            Work
==========  ==============  ==============================================================
1           input           pin registers for the word, valid and start
2           input           accept, block index, history word, transport toward each leg
3           equalizer       quadratic sample products, linear partial products
4           equalizer       coefficient products of the quadratic terms, carry-save tree
5           equalizer       final add and saturation: y of each phase
6           slicer          twelve threshold compares per phase: map f of each phase
7           resolver        parallel-prefix composition of the eight maps
8           resolver        loop: eight decisions from the previous word's last decision
9           output          decision register beside the south edge
==========  ==============  ==============================================================

Each stage carries a valid bit, and bubbles move through as invalid words. The loop of stage 8 is one 4:1 selection of a 2-bit
code per phase, driven by the single 2-bit register of the previous word's last decision. The maps are composed ahead of it as a
Kogge-Stone prefix of 4-entry tables (three levels), so the register fans out only within the resolver.

A swap travels with its ``smp_start`` word. The active coefficient registers are copied from the shadow registers group by group,
each as the start word enters the stage that uses the group: linear taps into stage 3, quadratic coefficients into stage 4,
thresholds into stage 6. Every word of a block therefore sees one kernel throughout.

Units
-----

==================  ==============  ==============================================================================
Instance            Module          Function
==================  ==============  ==============================================================================
``u_resets``        rxeq_resets     reset synchronizers and a reset register per region
``u_gates``         rxeq_gates      the six regional clock gates and their enable registers
``u_regfront``      rxeq_regfront   register port in clk_reg, four-phase crossing
``u_regs``          rxeq_regs       core register block, window staging and read latch, access dispatch
``u_input``         rxeq_input      pin registers, accept logic, block index, history
``u_eq_north``      rxeq_equalizer  phases 0 to 3: equalizer and slicer (north leg)
``u_eq_east``       rxeq_equalizer  phases 4 to 7: equalizer and slicer (east leg)
``u_coef_north``    rxeq_coef       shadow and active coefficients of phases 0 to 3, thresholds copy
``u_coef_east``     rxeq_coef       shadow and active coefficients of phases 4 to 7, thresholds copy
``u_resolver``      rxeq_resolver   prefix composition and decision loop
``u_output``        rxeq_output     decision output register
``u_kstore``        rxeq_kstore     kernel store controller and its SRAM
``u_capture``       rxeq_capture    snapshot capture, burst mode, snapshot banks
``u_hist``          rxeq_hist       histogram counting, medians, histogram banks
``u_adapt``         rxeq_adapt      sign-error LMS rounds, kernel update, gradient banks
==================  ==============  ==============================================================================

Every SRAM stands behind a wrapper (``rxeq_sram_256x64``, ``rxeq_sram_64x28``, ``rxeq_sram_64x256``, each with the macro as
``u_ram``), every clock gate behind ``rxeq_clock_gate`` (the ASAP7 ICG cell as ``u_icg``), and every synchronizer behind
``rxeq_sync`` or ``rxeq_sync_reset``.

Memories
--------

==========================  ================  =====  ===========================================================
Role                        Macro             Count  Use
==========================  ================  =====  ===========================================================
snapshot bank               fakeram_256x64    2      ping-pong; a snapshot is two entries, a bank holds 128
histogram bank              fakeram_256x64    2      ping-pong; entry {pair, bin[5:2]} holds four 16-bit counts
gradient bank               fakeram7_64x28    2      ping-pong; entry {phase, pair of terms} holds two 14-bit sums
kernel store                fakeram7_64x256   1      eight sets of eight words
==========================  ================  =====  ===========================================================

Every macro has one port and no write mask. Each memory has one writer, its controller, which makes every partial update as one
read and one write with nothing between them. Read data is used only in the cycle after the read. Each controller leaves at least
one cycle in four free, and a register access waits for the next free cycle. The register block dispatches a window access to the
memory's controller as a whole-entry read or write.

Memory budgets:

* Snapshot: two writes per block against 66 cycles. A bank fills in 128 blocks, 8,448 cycles.
* Adaptation: per phase, 2N reads plus one read in four left free, about 342 cycles at N = 128, or 2,740 for a round with the
  kernel reads and writes. That is well inside the 8,448 cycles in which the other bank fills.
* Histogram: one read and one write every fourth kept word; at one word per cycle that is two of four cycles.
  Median extraction makes two passes of 66 cycles over each of the 16 pairs, about 2,130 core cycles a bank with the level
  writes, much less than the 262,144 cycles that a full bank of 65,536 updates takes to fill.
* Kernel store: a swap is 8 reads, then up to 8 reads and 16 writes. An adaptation round is 8 reads for the levels, 8 for the
  taps, and 8 read-then-write updates; a level update is 8 read-then-write pairs.

Clocks and modes
----------------

==========  =========  ===========  ======================================
Clock       func       shift        Source
==========  =========  ===========  ======================================
clk_core    1.0 ns     10 ns        lane clock generator, in the notch
clk_reg     10 ns      10 ns        management clock, west edge
==========  =========  ===========  ======================================

The two clocks are asynchronous. Modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1), each with its own SDC in
``constraints/``.

Crossings. The register front end holds address, write data and direction in clk_reg registers and passes a four-phase request to
clk_core through a two-stage synchronizer. The core captures the held bus once the synchronized request is high, performs the
access, holds the read data, and returns the acknowledge through a second synchronizer; the front end captures the held read data
once the synchronized acknowledge is high. The held buses are stable for at least two cycles of the receiving clock before they
are captured, so each crossing is bounded by set_max_delay of one core period with no hold check.

Resets. Each reset pin is sampled by a two-stage synchronizer of plain flops in its own domain, so that the block has only
synchronous resets and both synchronizers are in the scan chains. The pin's fall and its rise both reach the domain's logic on the
fourth clock edge, and the domain's clock must run during reset. The synchronized core reset reaches each region through a
register of its own, so that no single 1 GHz net carries thousands of loads. Control registers have a synchronous reset;
datapath registers have none.

Clock trunk and regional gates
------------------------------

The clock enters at the inner corner of the notch. Six regional clock gates stand together within 10 um of that corner, on the
corner region's side:

==================  ======================================================================================
Gate                Clocks
==================  ======================================================================================
``u_gate_north``    north equalizer and slicer (phases 0 to 3), with its stage-2 transport
``u_gate_east``     east equalizer and slicer (phases 4 to 7), resolver, output register
``u_gate_capture``  capture unit and snapshot banks
``u_gate_adapt``    adaptation engine and gradient banks
``u_gate_hist``     histogram unit and histogram banks
``u_gate_kstore``   kernel store controller and SRAM, shadow and active coefficient registers
==================  ======================================================================================

The equalizer gates are enabled when the stage-1 valid register or any later stage valid of their pipeline is set, so they follow
the word valid cycle by cycle and close once the last word has left. The enable comes from the stage-1 valid register near the
corner and a copy of the stage valids kept in the gate block, through one OR gate, in one cycle. The other gates are enabled while
their unit has work: a unit enable bit, a pending register access to its window, a swap or an engine request in progress. Every
gate is also held open while its region's reset register is asserted, so that the control registers behind it see every reset.

Every enable launches from a flop clocked at the end of the tree and lands on a gate clocked near the root. Its setup window is the
period less the difference of the two arrivals: with 350 ps of insertion at the flop and 100 ps at the gate, 750 ps less the
gate's setup time and the uncertainty. This is a single-cycle path, with no exception.

The ungated clk_core flops are the stage-1 input registers and the accept state, the gate enable registers, the reset registers,
the control and status registers and the crossing registers. The window staging register and read latch, 448 flops, sit behind
the kernel-store gate, which opens while a window access is decoded or waits; ungated, they alone would hold the gated share
under 90%. At least 90% of clk_core flops sit behind a regional gate.

The trunk runs from the root along the notch's west-facing edge into the north leg and along its south-facing edge into the east
leg, on M6 and M7 at minimum width with double spacing, buffered about every 50 um. The three far corners of the outline all lie
about 175 um from the root. Each region's tree hangs from taps on it. Targets: clock arrival at every gate at most 140 ps, at
every clk_core sink (SRAM clock pins included) at most 350 ps, and at most 80 ps of skew. clk_reg is a small ordinary tree at the
west edge.

Scan
----

Every flop is a scan flop, in eight chains: chains 0 to 6 on clk_core and chain 7 on clk_reg, so no chain crosses clocks and no
lockup latch is needed. The reset synchronizers are plain flops with no reset of their own, so they become scan flops like the
rest and can be set and observed from their chains. The reset pins are held inactive while shifting. Chains are stitched by
location after global placement. The clock gates pass the clock in shift mode through their test enable, which ``scan_en``
drives through a buffer tree. No chain ends on a synchronizer's first stage.

Floorplan
---------

The outline is a 3:2 rectangle with its northeast quarter notched out for the ADC back end and the clock generator. The notch is a
placement and routing blockage on every layer, and the power grid stops at its edges. Utilization is the area of standard cells
and macros over the L-shaped core, at the floorplan with the synthesized netlist.

The outline was sized once, at the RTL freeze, and is fixed from there on. The synthesized netlist then held 10,163.2 um2 of cells
and macros, so a starting utilization of 54% asks for an L-shaped core of 18,820 um2. A die of width W and height 2W/3, less its
northeast quarter and inset by a margin m of four rows (1.08 um), has a core of (W - 2m)(2W/3 - 2m) - W^2/6, which gives
W = 197.62 um. Each half of the die is rounded up to the grid, the width to the 0.054 um site and the height to an even number of
0.27 um rows, so that the notch corner lies on both:

===================  ==========================
Die                  197.64 x 131.76 um
Bounding box         26,041 um2
Notch inner corner   (98.82, 65.88) um
Core                 1.08 um inside the die
L-shaped core        18,823.9 um2
===================  ==========================

The flow takes these numbers as they stand (``FLOORPLAN_DIE`` and ``FLOORPLAN_NOTCH`` in the flow settings), so a later netlist
change moves the utilization and not the outline. The floorplan log and the utilization check report the utilization that
results.

==================  =======================================================================================================
Region              Holds
==================  =======================================================================================================
north leg (NW)      input registers along the sample edge, north equalizer, north slicer toward the corner; both snapshot
                    banks flush with the north edge, facing each other across the capture unit
east leg (SE)       east equalizer and slicer toward the corner; both histogram banks flush with the south edge at the east
                    end, facing each other across the histogram unit
corner (SW)         clock root and regional gates at the inner corner, resolver beside them, output registers at the middle of
                    the south edge, kernel store flush with the south edge at the west end with its pins toward the corner,
                    adaptation engine and both gradient banks beside it, register front end and control registers at the west
                    edge
==================  =======================================================================================================

Data flows from the sample edge west and south into the equalizers, then to the slicers and the resolver at the inner corner, and
down to the south edge. The inner corner is crowded by the root, the gates, the resolver and the sample transport to the east leg,
so the kernel store and the other wide slow buses keep away from it. The fakeram pins are all on one edge, on M4, so macros are
mirrored, never rotated, to face their logic, and each sits flush with the core edge or leaves at least 15 um of rows beside it.

Signals route on M1 to M7. M8 and M9 carry only power, and the supply pins are on M9. For IR analysis each 256-word SRAM draws
4 mW, the kernel store 3 mW and each gradient bank 1 mW, and the static drop must stay within 3% on each rail.

Corners and targets
-------------------

Setup is signed off at SS, 0.63 V, 100 C with 5% OCV, and hold at SS and FF. Setup uncertainty is 30 ps and hold 10 ps. Sample
inputs have 350 ps of input delay, decisions 500 ps of output delay, and the register port 4.0 ns each way on clk_reg. SLVT cells
are at most 25% of all cells.

Release 1.1: misframed-block report
-----------------------------------

Release 1.0 equalizes a block of the wrong length without a word to firmware. Release 1.1 counts misframed blocks in a new
read-only register FRAMING and sets EVENTS[8] for each, as the interface specification's section "Misframed blocks (release
1.1)" states. Decisions, latency, throughput, ports, clocks and memories do not change. It is a late change to the signed-off
layout, so it is made as an ECO and the 1.0 placement, pins, outline and clock tree stay.

* The RTL, constraint, model and bench changes are patches in ``eco/framing/``. ``make`` applies them to a copy of the sources
  in ``build/framing/src``, so every file of release 1.0 stays as it is and ``make`` still rebuilds the 1.0 layout exactly.
* The sample path flags a misframed block one cycle after the deciding word is accepted (``u_input.misframed``), from the
  path's running flag, the start flag and the last index. The index saturates at 127, so a long block reaches index 65 once
  and is never counted twice. The core register block keeps the 16-bit count and the event.
* The register read data keeps its 1.0 logic. Two answer flags, loaded with the held bus on the same edge as ``addr_core``,
  mark the DECODE cycle of a read of FRAMING and of EVENTS, and the new bits are ORed in at the D pins of the read-data
  register behind them. The SRAM read paths therefore keep their placed and repaired cells.
* The ECO (``eco/framing.tcl``) runs on the 1.0 routed database. The 20 new registers take their logic cones from a synthesis
  of the patched RTL, joined to the nets of the registers that feed them in the layout. They hang from a new leaf buffer, a
  sibling of the ungated clk_core leaf nearest to them, and join chain 3 between two registers of that leaf. New cells are
  placed with every start cell locked, setup and hold are repaired with the start cells still locked, and only the touched nets
  are routed again before fill and the GDS.
* The ECO's sign-off configuration (``signoff/rxeq_framing.toml``) includes the locked limits unchanged, freezes the 1.0
  ports, pins, pin order, outline, placement and clock tree, and lists the new registers and the leaf buffer under
  ``except``. Its goals: no start cell moved or removed, and at most 200 cells added, the patch's 156 own cells with room for
  about two repair buffers a new register.

Release 1.2: 1100 MHz speed grade
---------------------------------

At 1.0 GHz a slice carries 8.0 GBd, and eight slices carry a lane's 54.8 GBd (53.125 GBd of symbols and the two warm-up words
of every 66) with 17% to spare. At 1.1 GHz a slice carries 8.8 GBd, so seven slices carry a lane with 12% to spare. Release
1.2 is that grade. Its function is that of release 1.1 in every cycle, on a new layout closed at a 909 ps clk_core period in
the slot of release 1.0.

* The sources are the patched copy of release 1.1 with the grade's own changes on top: the constraints at 909 ps
  (``grade/constraints.patch``), the clock period in the design description (``grade/grade_design.py``) and synthesis for
  area where the period allows (the tools' patch, ``tools/README.rst``). ``make`` copies them to ``build/grade/src`` and runs
  release 1.0's Makefile and flow scripts there, so no file of 1.0 or 1.1 changes. The RTL, bench and latency are those of
  1.1. A word's decision leaves 9 cycles after it, and a symbol's longest latency stays exactly 10 cycles, because the lane
  combiner aligns the slices by it.
* The outline, ports, pin positions and pin order are those of 1.0. The floorplan, macro places, power grid, trunk and
  regional gates start as in 1.0, and a change to one needs a report that shows why. None was needed.
* ``signoff/rxeq_1100.toml`` includes the grade's locked limits (clk_core 0.909 ns in func, a symbol latency of exactly 10,
  SRAM power for IR of 4.4, 3.3 and 1.1 mW). Its ``[frozen]`` table holds ports, pins, pin order and outline to the 1.0
  layout that the same run rebuilds. Placement and the clock tree are new, so they are not frozen.
* Closure goes in order of cost, each fix at its cause: placement (macro consumers and the sums nearer their sources), wire
  layer and width on long nets, drive strength and threshold voltage (SLVT allowed within 25% of cells), and last a
  restructuring that keeps every cycle. The slack of the stages ahead of and behind a class is read before it is fixed.
  Useful skew is no lever (76 of the 80 ps of skew were spent in 1.0), and the enable-launching flops and port registers
  take none.

Budgets at 909 ps, with the 30 ps setup uncertainty:

==============================  ==================================================  =====================
Budget                          Derivation                                          Value
==============================  ==================================================  =====================
register to register            909 - 30, less 5% OCV and the flop's setup          879 ps before derates
gate enable                     909 - (253 - 31) - 30, less the ICG's setup         657 ps (748 at 1.0 GHz)
decision output                 909 - 500 - 30, from the mean port arrival          379 ps for flop and wire
sample input                    909 - 350 - 30, to the mean port arrival            529 ps for wire and setup
==============================  ==================================================  =====================

The enable window uses 1.0's latest launching arrival (253 ps) and gate arrival (31 ps). Every path loses 91 ps against
1.0. The 1.0 run's worst setup slack was +43 ps, so its equalizer sums and the kernel store read were expected to fail by
about 50 ps, and any class under +91 ps in 1.0 with them. Synthesis at 909 ps meets the period by its own estimate, and the
first placement failed by 37.4 ps on the equalizer sums alone, which the flow's own sizing closed. That netlist filled 54.6%
of the outline, so the grade synthesizes with the area goal, which keeps 54.4% and leaves two endpoints 14.6 ps short at
placement (``runs/grade-placement.rst``).

Release 1.3: spare cells for metal-only changes
-----------------------------------------------

A fault found after tape-out costs least when the metal masks alone mend it, and that needs spare cells already in the base
layers. Release 1.3 is the 1.2 layout with spare groups placed in its free sites. No 1.2 cell moves: cells, places, clock
tree, ports, pins and outline stay, and the function is that of 1.2.

We size the spares for control fixes, since a fix in the equalizer's arithmetic would need far more gates than any spare
budget:

============================================================  =================================================
Fix                                                           Spares
============================================================  =================================================
an enable, select, clear or valid term gated or inverted      NAND2, NOR2, inverter, AOI21 or OAI21
a status or register bit added and held, or read back         a scan flop of the design's type (SDFHx1), AO22
a compare or count bit corrected                              XOR2
a long fix net rebuffered                                     buffer
============================================================  =================================================

A group holds 4 NAND2, 4 NOR2, 4 inverters, one AOI21, one OAI21, 2 AO22, 2 XOR2, 2 buffers and 2 scan flops, all at the
smallest drive the flow allows in RVT, and one tie-low and one tie-high cell: 24 cells and 2.7 um2. Every data input is
tied to its own group's tie cells (flop D, scan input and scan enable low), and every output stays open, so no spare drives
a functional net. The tie-low cell takes 25 pins and the tie-high 21.

Placement
~~~~~~~~~

A fix pays for its wire in Manhattan length, so the groups lie on a staggered grid: every 40 um along a row of groups, rows
of groups 20 um apart, alternate rows shifted by 20 um. Each group serves a diamond of 20 um Manhattan radius, and the
diamonds tile the plane. ``spare/spare_plan.py`` picks the grid's offset that covers every standard-cell row of the L with
the fewest groups, moves each point off macros, their halos, the notch and the two placement regions onto the nearest row,
and adds a point wherever a row is left over 20 um from every group. On the 1.2 layout that gives 35 groups (840 cells,
1.9% of the 45,084 cells, 94 um2 or 0.5% of the L). The estimate of about 18 grid groups counted the L's area alone, and the
L's edges, the strips beside the seven SRAMs and the notch's edge need the rest.

Every control block (register front end, core register block, sample path control and framing, kernel store controller,
adaptation control, histogram control, gate enables, resolver) is measured from the median place of its control
registers. A block further than 18 um from a planned group gets a group of its own. None does on the 1.2 layout, where the
worst block lies 16.9 um from its group, so no block group is added.

The spare stage places each group at its point with every 1.2 cell locked, and the detailed placer legalizes the spares
alone into free sites. It stops when a group's centre lands over 2 um from its point. With the grid's 20 um, a placed row
point may then lie 22 um from a group, and the spare report holds coverage to that. Each control block must still lie
within 20 um of a spare of every kind.

Clocks
~~~~~~

A register without a clock fails the constraint check, and a metal change should not have to build a clock connection, so
each spare flop's clock pin joins a leaf net of the tree that clocks the block beside it:

* the group nearest the register front end takes a clk_reg leaf;
* the groups nearest the core register block and the gate enables take an ungated clk_core leaf;
* every other group takes the register leaf nearest to it, of either clock.

The SRAM clock nets and the leaves that hold the earliest and the latest register of each clock take no spare, because
their arrivals set the skew (74.3 of 80 ps in 1.2) and the latest sink leaves 5.7 ps. A leaf must clock a register within
30 um of the group, since a long stub slows the leaf and its edge. Most groups find one within 12 um, and the two groups
between the snapshot banks need 26 um. The 70 spare flops are the only new sinks of the 1.2 tree, listed in the
``[frozen]`` table.

Spare flops stay outside the scan chains. The own checks take them by the name pattern ``spare_g*`` and count the
functional flops alone, and they still fail on any other flop outside a chain and on a spare output on a net
(``doc/own_checks.rst``).

Sign-off
~~~~~~~~

``signoff/rxeq_1100_spares.toml`` includes the grade's locked limits. Its ``[frozen]`` table holds ports, pins, pin order,
outline, placement and clock tree to the 1.2 layout that the same run rebuilds, with the spare flops as the only new sinks.
Its goals are no start cell moved or removed and at most 888 added cells (the 35 planned groups and two more).

A metal-only change that takes a spare flop moves its clock pin to the leaf of the clock (and gate) that the fixed logic
uses, if that is another one, and stitches it into that domain's chain at a hop beside it, with a flop of its own leaf as
its predecessor so that hold at FF holds. The trunk report, hold and the shift simulation are then run again, as the
trial of ``runs/spares-trial.rst`` did.

Release 1.4: stop at the block boundary
---------------------------------------

Clearing CTRL.SAMPLE_EN in 1.3 stops the sample path at once, so the open block ends short and the FEC behind the lane
combiner counts a lost frame each time firmware stops a slice. In 1.4 a running path that sees SAMPLE_EN cleared is
stopping: it takes the rest of the open block and stops at the edge after its last accepted index reaches 65, or at the
edge after a valid start word, which it refuses. The interface specification gives the rule and its edges. With SAMPLE_EN
held at 1 every cycle is that of 1.3.

1.4 is a metal revision of the 1100 MHz grade, made on the routed 1.3 layout with spare cells and wires alone. Every cell,
its place and the fill stay.

The change in RTL
~~~~~~~~~~~~~~~~~

The RTL, model and bench changes are patches in ``eco/stop/``, applied on top of the grade's copy (the 1.1 sources and
the grade's patches), so every file of 1.0 to 1.3 stays. The input module takes an effective enable in place of
SAMPLE_EN, both for accepting a word and for clearing ``running``::

    enable = sample_en | (running & !(s1_valid & start_pin) & (last_index < 65))

The start term reads the stage-1 registers, so a start flag without a valid word neither ends a stop nor is accepted.
STATUS[9] BOUNDARY_STOP reads 1. No register is added, so the change needs no spare flop and touches no clock net.

The cut
~~~~~~~

``eco/stop_cut.py`` finds the cut in the routed 1.3 netlist by the logic function of its nets, evaluated over the registers
they depend on, so that it does not rest on synthesis names:

* the output pins of the SAMPLE_EN register whose logic reaches a register of the input module move to the new enable.
  The CTRL read data, the register's own hold path and its scan path stay. Of the moving pins, one whose cell gives the
  same output with either enable stays as well: where a cell already needs a valid start word in the stage-1 registers the
  stop term is 0. That keeps the start-word path (swap and kernel store take) on SAMPLE_EN, which a first trial showed to
  be the slowest load (below);
* two nets of the 1.1 misframed-block logic that detect ``last_index[5:0]`` at zero are reused, with ``last_index[6]``
  taken from its register;
* for STATUS[9], the register block's read of the control space in the DECODE cycle and its decode of address nibble 2
  are found as nets, and the answer is ORed into ``rdata_core[9]`` beside the old read data.

Spares and timing
~~~~~~~~~~~~~~~~~

``eco/stop.tcl`` takes each cut's spares from the group nearest the centre of its pins that holds every kind it needs:

==================  ===========  =====================================================================  ========
Cut                 Group        Spares                                                                 Distance
==================  ===========  =====================================================================  ========
effective enable    spare_g16    2 NOR2 (start word, running), 2 NAND2 (index below 65), 2 inverters,   12.2 um
                                 AOI21 (the inverted enable)
STATUS[9]           spare_g14    inverter (nibble 2), AO22 (old read data or the STATUS read)           19.8 um
==================  ===========  =====================================================================  ========

The nine spares drive 9 new nets, and 14 nets gain or lose a pin (10 functional nets and the tie nets of both groups):
23 nets are routed again incrementally, and every other wire stays. The plan's budget is that count with a margin, 30.

Two trials set the rules above. The first reused the 1.1 logic's smallest inverter on ``last_index[6]`` and moved the
start-word pin as well, and left setup at -49.8 ps at ``u_kstore.take_count[2]`` (the flow's timer at SS): the inverter
drove the new wire with a 190 ps slew. With the inverter taken from the spares and the start-word pin kept, the worst
setup of the block is that of 1.3, and the 48 endpoints behind the change keep at least +97.5 ps setup at SS and +37.5 ps
hold at FF (``runs/stop-change.rst``). The second tied the AO22's unused pair to its group's tie-high. The own floorplan and
scan checks refuse a tie cell that drives a used spare, so the AO22 now takes the old read data on both inputs of that
pair. No spare buffer was needed.

Sign-off
~~~~~~~~

``signoff/rxeq_1100_stop.toml`` includes the grade's locked limits, names the patched copy's design description and the
fresh synthesis of the patched RTL, and holds ports, pins, pin order, outline and base layers to the 1.3 layout that the
same run rebuilds. Its goals are no cell added, removed, moved or resized and at most 30 rerouted nets. The own checks run
on the 1.4 layout with the nine spares named in ``SPARE_USED``, and the spare report lists them with their groups. ``make
stop-handoff`` runs it all from an empty build folder.

Release 1.5: power recovery of the 1100 MHz grade
-------------------------------------------------

At 1.1 GHz a slice draws 42.23 mW on the bench's workload, and the chip's 64 slices 2.7 W. Release 1.5 cuts a slice to at
most 38.0 mW on the same workload at 909 ps, with the function of 1.4 in every cycle and every target of the grade, on a new
synthesis and layout in the slot of 1.0 (outline, ports, pin positions and pin order). The 1.3 spare groups are placed
again on it by the spare stage, so 1.5 is a base for later metal-only changes.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Of the 42.23 mW, 23.1 mW is the specification's fixed SRAM power and 9.47 mW is what the SRAMs' timing views charge, 8.54
mW of it on their clock pins, which the views charge on every edge whatever the chip enable. The capture, histogram and
adaptation regions run 46.9% of the workload, and each of their SRAMs sees every one of those edges, while the workload
enables them in 1.6% to 19.9% of the cycles. ``runs/power-breakdown.rst`` has the figures by kind, SRAM, clock gate and
unit, and shows that a gated clock net is charged by its simulated toggles.

The SRAM gates
~~~~~~~~~~~~~~

Each SRAM wrapper clocks its macro through a gate of its own, enabled by the macro's chip enable, with ``scan_en`` as its
test enable. The macro's read data hold while its chip enable is low, so an edge that the gate takes away changes nothing.
The changes are patches in ``power/``, applied on top of the 1.4 copy, so every file of 1.0 to 1.4 stays:

=========================  ====================================================================================
Patch                      Change
=========================  ====================================================================================
``power/rtl.patch``        ``ICGx5_ASAP7_75t_L u_gate`` in each SRAM wrapper (CLK, ENA = ``ce``, SE = ``scan_en``),
                           and ``scan_en`` passed into the kernel-store, capture, histogram and adaptation units
``power/flow.patch``       the tree scripts hang each SRAM gate from the tree net that brings its SRAM closest to the
                           mean arrival of its tap's registers; the trunk report lists each SRAM gate
=========================  ====================================================================================

The gate drives the SRAM clock pin (25 fF), so it is a strong LVT cell: the regional gates' ICGx2 in RVT would add about
50 ps at that pin. A gate sits beside its SRAM's clock pin and is driven from a net 58 to 60 ps earlier than its SRAM, one
or two nets above the leaf buffer that clocks the registers around it. Its enable is timed at its own clock pin, where
the chip enable paths keep more than 100 ps (``runs/power-tree.rst``). In scan shift the gates pass every edge, as the
SRAM clock pins saw in 1.4.

From the workload's access shares the SRAM gates should remove about 7.2 mW, less their own clock power, which covers
the 4.2 mW that the goal needs. The later levers (region enables that follow activity, local gates on wide registers, a
lighter gated tree, size and threshold recovery) are therefore not taken, since each would spend some of the thin
margins for power that the goal does not need.

Proof of the function
~~~~~~~~~~~~~~~~~~~~~

``make power-lockstep`` runs the 1.4 and 1.5 RTL in one simulation under a wrapper named ``rxeq``, on the locked bench's
twelve runs and on two random runs of four million core cycles each, and compares every output on every edge of both
clocks and every SRAM's contents at the end. The random runs carry register traffic, CTRL changes, resets of each domain
alone, a configuration field written before a core reset and then only CTRL written, and histograms across kernel swaps.
``make power-lockstep-bad`` must fail on a copy whose kernel-store gate takes its enable one cycle late. The sign-off's
equivalence and RTL checks compare the 1.5 layout with its own synthesis and RTL.

Release 1.6: area recovery in a smaller L
-----------------------------------------

A 1.5 slice takes 26,041 um2 of die and starts at 54.4% of its L-shaped core, with the rows outside the macros about
half full. Release 1.6 puts the 1.5 design (its RTL, the 1100 MHz grade and the power goal of 38.0 mW) into a smaller L,
so that the chip top can pack the slices of a lane tighter. The notch keeps its 98.82 x 65.88 um, since it holds the
lane's ADC back end and clock generator, and the two legs are narrowed until the 1.5 netlist starts at 65% or more of
the L. It is a new layout on every layer in a new slot. Ports and the edge and order of every pin stay those of 1.0.

Outline
~~~~~~~

Utilization counts as before: the synthesized netlist's cells and macros (10,246.7 um2 for 1.5) over the L-shaped core,
which is the die less the notch, inset by four rows (1.08 um). With a west leg of width w and a south leg of height h,
the core is (w + 98.82 - 2.16)(h + 65.88 - 2.16) - 98.82 x 65.88 um2. ``area/outline.tcl`` derives the two legs from the
1.5 netlist and compares them with the flow settings:

- The histogram banks (42 um) stand flush with the south edge at 1.104 um, on the SRAM pin pitch, and their keep-out
  ends at 44.184 um. The east leg keeps at least 15 um of rows above them, so h is the fewest whole rows that give that:
  224 rows (60.48 um), which leave 15.12 um.
- At exactly 65%, w would be 82.683 um (1,531 sites), but that die of 181.494 x 126.36 um is 22,933.6 um2, over the die
  goal of 22,900 um2. The goal binds, and w is the widest whole number of sites within it: 1,526 sites (82.404 um).

===================  ====================================================
Die                  181.224 x 126.36 um (22,899.5 um2, 26,040.8 in 1.5)
Notch inner corner   (82.404, 60.48) um; notch 98.82 x 65.88 um
L                    16,389.2 um2 (19,530.6 in 1.5)
L-shaped core        15,729.5 um2 (18,823.9 in 1.5)
Start utilization    65.14% (54.4% in 1.5)
===================  ====================================================

The floorplan check of 1.6 holds the start utilization at 65% or more, the notch at 98.82 x 65.88 um in the northeast
corner, and the order of the pins on each edge; releases 1.0 to 1.5 keep their check at 54%.

Floorplan
~~~~~~~~~

The scripts of 1.5 lay the same plan in the new outline. They take the notch's inner corner from its placement blockage
rather than from the middle of the die, which was the same point until 1.6:

- Snapshot banks flush with the north edge, histogram banks flush with the south edge at the east end, the kernel store
  flush with the south edge at the west end. The corner region under the north leg is now 59.4 um of rows high, too low
  to stack the gradient banks above the kernel store (64.2 um), so they stand flush with the south edge across the
  adaptation engine from it, the macro script's other placement.
- Sample pins on the notch's west-facing edge, the register port, resets and scan on the west edge, decisions on the
  south edge centred below the notch's inner corner, clk_core just east of that corner, each edge in the order of 1.0.
  The sample pins keep to the die's upper half. A pin on an inner edge of the L is counted with the nearest side of the
  die's box, which for every sample pin of 1.0 was the north side, and the notch's corner now lies 2.7 um below the
  die's middle.
- Placement regions come from the new areas as before: each unit's registers fill their region to half, and a band
  across a narrower leg is taller. The inner corner holds the root, the regional gates, the resolver and the sample
  transport to the east leg. We measure its density against the legs' on the placed layout (``area/density.py``) and
  judge it on the congestion map at global route. A density cap of its own is added only if either shows a cause.
- The power grid keeps its layers and strap pitch and stops at the notch's edges. The trunk runs along the notch's two
  edges from the same corner, and the SRAM gates are hung from the tree as in 1.5.

The levers come in the plan's order: the outline alone with the 1.5 netlist and flow, then density and regions where the
congestion map or the worst paths show a cause, then netlist area that the paths show to be unneeded. The function, the
quadratic terms, the SRAMs, the notch, the period, the bench, the workload and the power goal are not levers.

Release 1.7: memories of one generator, in the slot of 1.6
----------------------------------------------------------

The next chip takes every SRAM from the kit's fakeram7 generator. Of the 1.6 slice's seven macros, the kernel store
(fakeram7_64x256) and the gradient banks (fakeram7_64x28) already are fakeram7 macros, but the four 256-word by
64-bit banks (two snapshot banks, two histogram banks) are fakeram_256x64 macros, and the generator has no 256x64.
Release 1.7 builds each of them from two fakeram7_128x64 macros (16.72 x 21.6 um) split by depth, eleven macros in
all. It is a drop-in for the 1.6 slot: a new layout on every layer with the outline, ports, pin positions and pin order
of 1.6, and the function of 1.6 in every cycle.

Why split by depth
~~~~~~~~~~~~~~~~~~

The specification gives 4 mW per 256-word SRAM, 3 mW for the 64x256 and 1 mW per 64x28 for IR analysis. Fitted on
words and width (0.0135 mW a word and 0.0083 mW a bit), a 128x64 takes 2.26 mW and a 256x32 3.71 mW at 1 GHz. Split
by width, both halves of a bank work on every access, and the four banks would take about 32.6 mW at 1.1 GHz. Split by
depth, one half works per access, and the eight halves take 20.0 mW at the specification's 2.5 mW each (the fit at
1.1 GHz, rounded up), against 17.6 mW for the four 256x64 banks. The fakeram7 kinds have the timing views of
fakeram_256x64 (218 ps from clock to read data, 50 ps setup), so only the wrapper's multiplexer, the placement and the
wire change the timing.

The wrapper
~~~~~~~~~~~

``rxeq_sram_256x64`` keeps its ports and its behaviour at them. Inside, ``addr[7]`` selects a half, and each half has
its own chip enable and clock gate (ICGx5, LVT, as in 1.5), enabled by the wrapper's chip enable ANDed with that half's
select, with ``scan_en`` as test enable. The other seven address bits, the write data and the write enable reach both
halves. The read data come from a multiplexer on a half-select register that loads only in a cycle with the chip enable
set, read or write, since a macro returns the old word on a write and holds its read data while its chip enable is low,
and the wrapper's read data must hold in the same way whatever cycle a unit reads them in. The four select registers
are new flops in the scan chains.

Every unit of 1.6 takes a bank's read data in the cycle after the access, when a select that loaded on every edge would
still agree, so such a fault shows at no port. The lockstep comparison therefore also compares each bank's read data at
every core edge (``runs/mem-lockstep.rst``).

Floorplan
~~~~~~~~~

A 128x64 carries its 138 signal pins on 21.6 um of its west edge, twice the pins per um of a fakeram_256x64. A bank's
two halves face each other across a pin channel, the lower half mirrored with its pins east, so that the address,
write data and write enable, which reach both halves, cross the channel straight on the pin tracks, and the multiplexer
and both gates stand between the halves. The channel is sized from the nets that leave it: one for each signal pin of a
half (each read bit leaves through its multiplexer) and the second half's chip enable and clock, for every bank whose
channel it is, on half the vertical tracks of M3 and M5 (24.3 tracks a um):

===================  =====  ======  =============================================================
Channel              Banks  Nets    Width
===================  =====  ======  =============================================================
Snapshot banks       2      280     11.556 um (the two banks one above the other share it)
Each histogram bank  1      140     5.778 um
===================  =====  ======  =============================================================

Row segments in these channels are shorter than 15 um, the least segment beside a macro elsewhere in the flow; the
kit's tap step gives each of them a tap at both ends, and the floorplan check accepts them only between the halves of
one bank.

- Histogram banks: the four halves stand side by side along the south edge, each bank's halves across their channel and
  the two banks back to back, flush with the east core edge, so their x extent follows from that edge and the channel
  widths: from 101.708 um to the core edge. The output registers in front of the decision pins take a box twice as
  wide as tall centred on the notch's inner corner (their region), which reaches x 94.599 um, and the halves' keep-out
  stays 4.95 um east of it, so no stacking is needed. Side by side, 35.37 um of rows remain above the halves' keep-outs
  (15 um needed). Stacked, the halves would be 43.2 um high and leave 13.92 um.
- Snapshot banks: in the north leg, flush with its north and west edges, the two banks one above the other and each
  bank's halves side by side across the shared channel, which opens south toward the capture unit. The banks stand
  2.16 um apart (their two keep-outs), because abutted, the pins at the top of the lower bank and the foot of the upper
  one left the router no free M4 track, and a first spare stage left two spacing faults there
  (``runs/mem-layout.rst``). Side by side in one row, the four halves and two channels would fill the north leg up to
  the sample pins' rows.
- The kernel store and the gradient banks keep the places of 1.6. The capture unit's registers take the snapshot
  channel as their region, and the histogram unit's a band of rows above the histogram halves, east of the east
  equalizer's band, since its channels hold too few rows.

The floorplan check of 1.7 holds each bank's halves together (facing at one height, at most 15 um apart), 15 um or
more of rows above the histogram halves, the snapshot banks in the north leg with the upper one flush with the north
edge, starting utilization of 65% or more, and the 1.6 outline, notch and pin order. It fails on a copy of the layout
with one histogram half moved 30 um north. ``mem/outline.tcl`` checks the 1.6 slot against the 1.7 netlist.

Clock
~~~~~

Each of the eleven SRAM clock pins is a sink behind its own gate, hung from its tap's tree as in 1.5. The two gates of a
bank hang from one net, chosen from the middle of their two clock pins, and both are tried on every net up to the tap,
staying on the one that brings the farther of their two SRAM clock pins nearest the tap's register mean. Below that
common net each half has only its gate and its own short branch, so a read of one half timed against a write of the
other sees little skew. The trunk report lists each bank's common net and the skew between its two clock pins below
that net, the later late branch against the earlier early one.

Power
~~~~~

Against 1.6's 35.20 mW, the fixed SRAM power rises by 2.4 mW (eight halves at 2.5 mW against four banks at 4.4 mW),
and four more macro views add their leakage (0.129 mW each at TT). The stage estimate of the first 1.7 layout at global
route is 38.18 mW, against 35.19 mW for 1.6 by the same estimate, at the goal of 38.0 mW. The macros' fixed power, the
workload, the period, the function and the bench are not levers. The levers were measured in the plan's order
(``runs/mem-power.rst``):

1. Repair that the paths do not need. The timing-driven global placement keeps buffers and sizes of its own, 5,528
   buffers in 1.7, of which 3,269 of those left at global route show more than 100 ps of setup slack. Placement that
   keeps none of them (the stock flow's ``GPL_KEEP_OVERFLOW = 0``) left 1,828 fewer cells at global route and less
   congestion, but the same estimated power (38.19 mW) and 7 ps less setup slack, so it was not taken.
2. Capture and adaptation region enables that follow activity. CAPTURE_EN and ADAPT_EN no longer hold their regions'
   clocks on; the adaptation gate passes an edge only while the engine is busy, a round can start (a full snapshot bank
   with ADAPT_EN set) or a select of an abandoned round waits, and the capture gate only around a capture, a release,
   a restart, a register write that can clear the banks, and the engine's snapshot reads. On the workload the two gates
   pass 21.5% and 16.9% of the core's edges, against 46.9% each.
3. Local gates on wide registers that load rarely and cells downsized or taken back to RVT were not needed once the
   slice kept margin under 38.0 mW.

Release 1.8: 1200 MHz speed grade of the 1.7 derivative
--------------------------------------------------------

At 1.1 GHz a slice carries 8.53 GBd of kept symbols (8.8 GBd with two warm-up words in every 66 words), so a lane of
53.125 GBd takes seven slices. At 1.2 GHz a slice carries 9.31 GBd, and six slices carry a lane with 5.1% margin, so
the chip needs 48 slices instead of 56. Release 1.8 is that grade: the function of 1.7 in every cycle (word latency 9,
symbol latency exactly 10) with its eleven macros, on a new layout closed at an 833 ps clk_core period, with the outline,
ports, pins and pin order of 1.7. The level is ``rxeq_1200``. Every other target of the grade stays as in 1.7,
including the register port's 4.0 ns on clk_reg, the sample input budget of 350 ps and the decision output budget of
500 ps. The scan ports, timed in functional mode against half a core period, get 416.5 ps.

Budget at 833 ps
~~~~~~~~~~~~~~~~

Every path loses 76 ps against 1.7, and 5% OCV on a shorter path gives back about 4 ps. The SRAM views (218 ps from clock
to read data, 50 ps setup) take 268 ps of the 803 ps left after the uncertainty on a read-to-write path, and no cell
choice changes them. From 1.7's margins the grade was expected to miss in four classes:

======================================================  ===========  ===========  ==============================
Class                                                   1.7 slack    at 833 ps    1.8, first layout (sign-off)
======================================================  ===========  ===========  ==============================
East equalizer sum (flow's timer)                       +14.0 ps     about -62    +13.1 ps
Kernel store read to its own write (sign-off)           +25.7 ps     about -50    +14.3 ps
Snapshot bank 0 low half, SRAM gate enable              +50.1 ps     about -26    +25.3 ps (trunk report)
Decision outputs, 500 ps budget (sign-off)              +132.2 ps    about +56    +98.8 ps
Worst regional gate enable                              +116.5 ps    about +40    +87.0 ps (trunk report)
======================================================  ===========  ===========  ==============================

The estimate took 1.7's paths as they were. Synthesis at 833 ps, the placement's own repair and the timing repair
after the tree give each path the cells that its own period needs, and the first layout met every target
(``runs/speed-layout.rst``). Hold does not depend on the core period; the worst FF hold is +7.5 ps (+6.6 ps in 1.7).

Levers, in order of cost
~~~~~~~~~~~~~~~~~~~~~~~~

The levers stay in this order for a grade that misses, each at the cause that the class table shows:

1. Measure first: the 1.7 RTL placed at 833 ps, every failing endpoint ranked by class with the slack of the stages on
   either side of each (``make speed-classes``).
2. Placement and wire: consumers toward the macros' pin edges, the kernel store's update logic at its pin edge, wide
   sums nearer their sources, layer and width on long nets.
3. Drive strength and threshold voltage: SLVT on the cells of failing paths only, within the 25% cap.
4. Logic moved across a stage boundary inside a unit where the stage on the other side has slack, written in the RTL,
   every port and register read the same on every cycle. A coefficient use moved to an earlier stage takes its copy
   stage with it.
5. The SRAM gate enables: faster enable logic and gate cells, then terms taken straight from registers with the gate
   placed near them, and only then the gate hung later, which moves both clock pins of its bank.
6. Useful skew, in the 13 ps that 1.7's skew of 66.9 ps leaves under 80 ps, shared with lever 5.

None was taken in 1.8: no SLVT cell, no moved stage, no later gate and no skewed sink.

Power
~~~~~

Power is measured on the bench's whole workload at 833 ps. The fixed SRAM powers scale with the clock: 2.8 mW per
fakeram7_128x64 (the 1.7 fit at 1.2 GHz, 2.71 mW, rounded up as in 1.7), 3.6 mW for the kernel store and 1.2 mW per
gradient bank, 28.4 mW in all against 25.5 mW in 1.7. With the standard cells and the macro views scaled by 1.2/1.1,
1.7's 37.42 mW becomes about 41.3 mW before the grade's own changes.

The goal follows from the lane. A lane's 54.79 GBd of words (53.125 GBd with the warm-up words) loads seven 1.1 GHz
slices to 88.9% of their cycles and six 1.2 GHz slices to 95.1%. The fixed SRAM power and the leakage stay whatever
the load, and the rest follows the word rate. Seven slices at the 1.5 goal of 38.0 mW take 257.4 mW a lane (25.5 + 1.44
+ 0.889 x 11.06 mW each), and six 1.2 GHz slices take no more when each stays at or below 43.5 mW on the bench's workload
(28.4 + 1.54 + 0.951 x 13.6 mW). The goal is at most 43.5 mW a slice. The 1.8 layout takes 40.91 mW, 35.2 pJ a decision
word against 35.1 pJ for 1.7 (``runs/speed-signoff.rst``).

The kit's SLVT datapath cells leak 8.5 nW (NAND2x1) to 22.9 nW (XOR2x1) at TT, so a 25% SLVT share would cost about
0.18 mW on 1.8's cells, against 0.040 mW for all its standard cells now.

Proof that the grade keeps the function
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lockstep comparison runs the 1.7 and 1.8 RTL side by side on the bench's runs and on long random runs with kernel
swaps between kernels that differ in every coefficient group, and compares every output, each bank's read data and the
resolver's decisions of every word (warm-up words included) on every edge, and the SRAM contents at the end. It fails on
a copy whose filter output register takes its value a cycle late, and on one whose quadratic coefficients are copied a
stage late, which shows only in the dropped decision words. The sign-off's equivalence and RTL checks compare the 1.8
layout with its own synthesis and RTL. The 1.8 RTL is that of 1.7; only the constraints change.

The bench stays as it is. Its swap test requests a SWAP register write four core cycles into a 66-word block and stops
unless the write ends before the next block starts; the register port's full handshake through its two synchronizers
takes longer than the 62 core cycles that remain at 833 ps (55 ns a block against 60 ns at 909 ps), so that run stops on
its own plan at this grade. It passes at 909 ps on the same RTL.
