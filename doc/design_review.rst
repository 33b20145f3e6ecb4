Design review
=============

The plan was reviewed against the requirements alone, by reading, in three passes: ordinary operation; limits, errors and mode
changes; and budgets. A second reading of the plan and the requirements followed. Each finding below came with a failing case,
and the plan and the specification were changed for each. The last column names the bench run (``+test=NAME`` of
``tb/rxeq_tb.sv``) or the flow run that covers the finding. Every bench run named here passes in Verilator at commit e925e9e
(see the verification note); flow runs are recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Histogram updates of one symbol in four need four accesses a cycle from a one-port bank that gives 0.75.
     - high
     - One update every fourth kept word, rotating through the phases: read, write and two free cycles.
     - ``hist``: update count against the rate, bank contents against the model
   * - R2
     - Burst capture at one word a cycle with two entries a word needs two writes a cycle.
     - high
     - A burst stores one entry a word, up to 256 consecutive words in one bank.
     - ``burst``: 256-word burst read back word by word
   * - R3
     - A swap copied at one edge gives one kept word old taps and new thresholds; a start during the shadow load mixes sets.
     - high
     - The swap travels with the start word and each coefficient group is copied as it reaches its stage; a load-complete
       flag; a request while one is pending is refused with an event bit.
     - ``swap``: a swap at every second block boundary, decisions bit for bit (one register access takes longer than a
       66-cycle block, so one request per block cannot be issued); start words during the shadow load; a refused request
   * - R4
     - Levels are medians of y, so each LMS round shrinks the kernel along itself and the levels follow it.
     - high
     - The cursor tap of each phase is not adapted.
     - ``adapt`` (cursor slot unchanged) and the model's multi-round adaptation test
   * - R5
     - A gate held closed through reset leaves a stray ``dec_valid`` from power-up or shift.
     - high
     - Every regional gate is open while its region's reset is asserted.
     - ``resets`` with the stream idle; sign-off's gate-level runs of every bench run from three random starts and from all
       ones, on the synthesized and the routed netlist, pass (signoff-full run)
   * - R6
     - Partial writes without a write mask: two engines or a 32-bit register write clobber the rest of an entry.
     - medium
     - One writer per memory with read-then-write; window writes through a staging register, reads through a latch.
     - ``adapt``: both halves of an entry during a round
   * - R7
     - Clearing the active coefficients in a core reset leaves y = 0 while set 0 still holds the old kernel.
     - medium
     - Coefficient registers carry no reset; the sample path and engines reset to off; a swap is needed after a core reset.
     - ``resets``: core reset in mid-traffic, swap, decisions against the scoreboard
   * - R8
     - A 16-bit slot update wraps from +32,640 to -32,640.
     - medium
     - Saturate at the slot limits with an event bit.
     - ``saturation``: taps at both ends of the range
   * - R9
     - Two 42 um histogram banks do not fit stacked in the 69 um east leg; side by side one faces the back of the other.
     - medium
     - Banks flush with the south edge, facing each other across their unit; macros mirrored, never rotated.
     - floorplan check (``make check-floorplan``) in CI on the placed block and in ``make signoff`` on the routed one, both
       passing; the layout pictures in ``runs/``
   * - R10
     - Double width on M6 and M7 breaks the ASAP7 width rules.
     - medium
     - Minimum width with double spacing on the trunk.
     - trunk nets take a double-spacing rule at minimum width; sign-off's DRC and routing checks pass on the routed block
       with no marker beyond a stock block's (signoff-full run)
   * - R11
     - Two carried-over symbols make the worst latency ten cycles; a gap inside a block makes it twelve.
     - medium
     - Latency counted per symbol; gaps only between blocks; a gap inside a block is tolerated and its delay stated.
     - ``workload`` (``FIGURE latency_cycles``) and ``gap``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A snapshot-window read during a burst that has lost its stream waits for ever, and the port can no longer cancel it.
     - high
     - During a burst, window accesses complete at once (read zero, write ignored, event bit); a burst can be cancelled.
     - ``burst``: window read during a burst, cancel
   * - S2
     - Histogram banks start with random counts after power-up and keep old counts over a core reset, so medians are wrong.
     - high
     - Both banks are cleared when histograms are enabled and after each swap; processing clears each entry it reads.
     - ``hist`` with the banks filled with other data before enabling
   * - S3
     - After a swap from a saved set, adaptation goes on from the failed working set and brings it back.
     - high
     - A swap from a saved set also writes it to the working set; every swap discards snapshots, sums and counts.
     - ``swap``: set 1 read back after a swap from a saved set
   * - S4
     - The plan did not say whether ``smp_start`` flags the first warm-up word or the first block word.
     - medium
     - ``smp_start`` marks the first warm-up word and ``dec_start`` the first kept decision word (interface specification,
       Sample words and symbol numbering; integration notes).
     - ``workload``
   * - S5
     - A burst that starts mid-block gives entries that firmware cannot align to blocks.
     - medium
     - A burst starts on an ``smp_start`` word; with back-to-back blocks entries 0, 66, 132 and 198 start blocks.
     - ``burst``
   * - S6
     - A core reset during the write of set 0 after a swap leaves a mixed kernel, which an automatic reload would make active.
     - medium
     - No automatic reload after a core reset; firmware swaps in a complete set.
     - ``resets``

Hand-off review
---------------

The signed-off block (commit 1db28fa) was read again against the requirements and the chip top's needs before release. The
findings were fixed, and the closure sign-off run (``runs/signoff-closure.rst``) covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The requirements state full scan and synchronous resets, yet the four flops of the two reset synchronizers asserted
       asynchronously and stayed out of the chains, so they could be neither set nor observed from a chain.
     - high
     - Each synchronizer is two plain flops that sample the reset pin like data, so both become scan flops in their
       domain's chain. A reset now takes effect on the fourth edge after the pin falls (interface specification, Resets).
     - ``resets``; scan shift simulation through all eight chains; four-state check; floorplan check (no flop without
       scan); crossings
   * - H2
     - The block's own IR drop took 2.04% of the 3% (VDD), at the gradient banks, whose M4 supply pins reached the grid only
       through one or two core M6 and M7 straps and a run of 5 to 8 um to M8.
     - medium
     - Each gradient bank has a macro grid of its own up to an M8 pair that lands on the M9 pins crossing it.
     - ``ir``; ``runs/pdn-macro-grid.rst``
   * - H3
     - The flow had no scripted ECO stage on the routed database, so a late timing or electrical miss could only be fixed by
       hand.
     - medium
     - ``make eco`` repairs on the routed database where a check fails and reroutes the touched nets incrementally; ``make
       signoff`` runs it.
     - ``runs/eco-stage.rst``; the closure run's ECO report
   * - H4
     - The top could reach no pin on the notch's edges: the sample pins end two tracks inside the L under the abstract's
       obstruction, and ``clk_core`` stood west of the notch corner, inside the L on every side.
     - high
     - ``clk_core`` moved under the notch's south-facing edge; the abstract opens a channel from each notch-edge pin to the
       notch on its layer.
     - abstract check (an open path from every pin to the outline), and its bad case with the channels closed
   * - H5
     - The outline followed the netlist's area, so any netlist change after the freeze would move the die.
     - low
     - The frozen die and notch are numbers in the flow settings, derived once in the plan; the floorplan check holds the
       layout to them.
     - floorplan check; sign-off goal on the die area

Release 1.1 review
------------------

The plan's release 1.1 section (the misframed-block report, made as an ECO on the 1.0 layout) was reviewed by reading,
against the requirements, the interface specification and the 1.0 RTL and ECO stage: ordinary operation, limits and mode
changes, and the ECO's mechanics. The plan was changed for each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The read data must change for 0x00B. Copying its whole fan-in cone from a fresh synthesis rebuilds every SRAM read
       path (all seven banks and the read-latch mux), removes their placed and repaired cells, and leaves a histogram bank 1
       read crossing about 170 um in one cycle through unbuffered cells.
     - high
     - The read data keeps its 1.0 logic; FRAMING and EVENTS[8] are ORed in at its D pins behind registered answer flags.
     - ``runs/eco-framing.rst`` (cells added by group, none removed; SRAM read-path slack before and after); the 1.1
       sign-off's equiv and rtl checks
   * - E2
     - New flops stitched next to a staging flop on another clock leaf fail FF hold (1.0 has +2.6 ps); 17 new clock pins on
       one small leaf delay every sink on it (skew 76 of 80 ps); a cell goal equal to the synthesis delta forbids the hold
       buffers.
     - high
     - The new registers hang from a new leaf buffer, a sibling on the ungated clk_core tree, and join chain 3 between two
       registers of that sibling leaf; setup and hold are repaired with the start cells locked; the cell goal counts the
       patch and its repair buffers.
     - the 1.1 sign-off's slack and clocks checks, the trunk report and the scan shift simulation on the ECO layout, and
       ``make framing-slack``, against 1.0 in ``runs/eco-framing.rst``
   * - E3
     - A write-clear of FRAMING loses blocks: the read captures 2, a short block closes 40 cycles later (3), and the
       clearing write 90 cycles after the read sets 0.
     - medium
     - FRAMING is a read-only wrapping count, cleared only by a core reset; firmware takes differences.
     - bench runs ``framing`` (misframed blocks between two reads, a write to FRAMING ignored) and ``framing_resets``
       (a register-domain reset alone between misframed blocks)

Release 1.2 review
------------------

The plan's release 1.2 section (the 1100 MHz grade on a new layout in the same slot) was read against the requirements, the
interface specification and the 1.0 closure record, for its latency, its clock tree and the levers left for closure. The plan
was changed for each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The grade fixes a symbol latency of 10 cycles for the lane combiner, but the limits allowed 11. A spare pipeline stage
       added to close the equalizer class would print 11, pass its goal and sign off, and the slice would be one word off
       in the chip.
     - high
     - A symbol latency of exactly 10 cycles, as a goal with minimum and maximum 10. The grade's RTL is that of 1.1, and
       the bench's cycle-exact checks stand as well.
     - ``bench_latency_cycles`` goal of the grade's sign-off (10, ``runs/grade-signoff.rst``); bench run ``workload``,
       which fails on any latency but 10
   * - S2
     - Useful skew is nearly spent. Arrivals of 177 to 253 ps use 76 of the 80 ps skew target, so a sink moves about 4 ps
       before the skew fails. Delaying the sum registers by 48 ps or clocking the kernel store 48 ps early breaks skew or
       moves the failure into the next stage.
     - medium
     - Useful skew is no lever unless the tree is first balanced tighter. The slack of the stages on either side of a
       class is read before it is fixed, and the kernel store read is planned on placement, wires and the logic behind
       the read data.
     - ``runs/grade-placement.rst`` (each class with the slack of the stages ahead and behind, at placement and routed);
       trunk report of the grade (skew 74.3 ps)
   * - S3
     - A tree made uniformly later within the 350 ps insertion target (launch at 350 ps) meets every clock target, yet the
       worst gate enable goes to about -58 ps and a decision output keeps 29 ps for its flop and wire.
     - medium
     - The trunk keeps its 1.0 arrivals unless a report shows a reason, and the enable-launching flops and the port
       registers take no useful skew.
     - trunk report of the grade (each enable's slack at its own gate); the sign-off's port budgets and slack;
       ``make grade-margins`` (decision outputs +97.4 ps at SS)

Release 1.3 review
------------------

The plan's release 1.3 section (spare cells added to the 1.2 layout for metal-only changes) was read against the
requirements, the 1.2 layout, its clock tree and the own checks. The plan was changed for each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - About 48 spare scan flops with tied scan inputs fail the floorplan check ("is in no chain" for each), stop the scan
       chain check ahead of the shift simulation, and enter the trunk report's gated share, so 1.3 cannot pass its own
       checks.
     - high
     - The own checks take the spare cells by the name pattern ``spare_g*``, list the spare flops apart and count the
       functional flops alone. They still fail on any other flop outside a chain and on a spare output on a net.
     - own checks on the 1.3 layout (``make spares-checks``: 840 spare cells and 70 spare flops listed, 8 chains shifted,
       94.7% gated over 6,683 functional flops); ``make spare-check-unchained-bad`` (a functional flop taken off chain 3)
       and ``make spare-check-driven-bad`` (a spare inverter driving a flop's D, a spare flop driving a new net)
   * - T2
     - A grid of 28 um squares leaves a cell at a square's centre 28 um of Manhattan wire from every group, 40% over the
       20 um budget, before detours.
     - medium
     - The staggered grid: groups every 40 um along a row, rows 20 um apart, alternate rows shifted by 20 um, each serving
       a 20 um diamond, and a group beside any control block left further than 18 um from one. Covering every row of the
       L took 35 groups where about 18 were estimated, and no block group.
     - spare report on the 1.3 layout (worst control block 17.09 um from a spare kind, rows at most 20.42 um from a group);
       ``make spare-report-bad`` (group 17 taken out: 33.52 um)
   * - T3
     - The metal-only trial judged by the frozen check with base layers alone passes a rewire that leaves a pin unreachable,
       an open, or a hold miss at the new scan hop (1.1 saw -14.3 ps there before repair buffers, which frozen base layers
       forbid).
     - medium
     - The trial has its own configuration and runs the frozen, routing, slack, clocks and crossings checks, the trunk
       report and the shift simulation. The new hop takes a predecessor on the spare flop's own leaf, and the record gives
       FF hold at the hop.
     - ``runs/spares-trial.rst``
   * - T4
     - Each spare clock pin changes a leaf net, and reaching spare pins under 1.2 wires moves those nets too. A spare at the
       end of a 30 um stub on the SRAM clock net with the latest sink (253.7 ps, 5.7 ps of skew left) lands about 6 ps later
       and breaks the 80 ps skew.
     - medium
     - The rerouted nets are listed. SRAM clock nets and the leaves with each clock's earliest and latest register take no
       spare, a leaf must clock a register within 30 um of the group, and the run record gives setup, FF hold and skew of
       1.2 before and after.
     - ``runs/spares-stage.rst`` (126 rerouted nets, the excluded leaves, skew 74.3 to 74.4 ps); the 1.3 sign-off's slack
       and clocks checks (``runs/spares-signoff.rst``)
   * - T5
     - The nearest-leaf rule hangs the register front end's spare flops on clk_core, so a fix that adds a front-end bit needs
       a clock cut and a reroute to clk_reg, and a missed move makes a clk_core register inside the clk_reg domain.
     - medium
     - A group's spare flops take a leaf of the tree that clocks the block beside them: clk_reg at the register front end,
       the ungated clk_core tree at the core register block and the gate enables.
     - spare report (``spare_g14`` on ``clknet_leaf_0_clk_reg``, ``spare_g24`` and ``spare_g16`` on ungated clk_core
       leaves); crossings check of the 1.3 sign-off and of the trial

Release 1.4 review
------------------

The plan's release 1.4 section (the sample path stops at the block boundary, made by metal alone on the 1.3 layout) was
read against the requirements, the interface specification, the input module and register block with the 1.1 patch, and
the 1.3 spare and trial records. The plan was changed for each finding.

The bench steps named below belong to the ``stop`` step list (``STOP_STEPS`` in ``model/make_cases.py`` of the patched
copy, from ``eco/stop/model.patch``), which the ``framing`` run of the patched bench (``eco/stop/bench.patch``) drives
after the two 1.1 lists. All twelve runs pass on the patched copy at 0.909 ns in ``signoff run
signoff/rxeq_1100_stop.toml --only lock,design,bench -j 4``, with the patches of commit 404d5af. The hand mutants are
copies of the patched RTL with one edit each, run through the whole bench (verification note, Release 1.4 runs).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The enable read the start flag from the pin register alone. A stop asked at index 30, then an idle cycle with
       ``smp_valid`` 0 and ``smp_start`` 1, cleared ``running``, so words 31 to 65 were refused and the FEC got 29
       decision words, the lost frame that 1.4 is meant to remove. Read from the port instead, back-to-back blocks refuse
       word 65.
     - medium
     - The start term uses the stage-1 registers, so the path stops only when ``s1_valid`` and the registered start are
       both 1. A start flag without ``smp_valid`` neither ends a stop nor is accepted.
     - ``stop`` steps ``idle_start`` (start flags on idle cycles before and in the middle of the rest of a stopping
       block) and ``stop_blocks`` (back-to-back blocks with index 0, 1, 30, 64 and 65 at edge c + 2 of the write). The
       hand mutant with the start read from the pin register alone fails ``framing`` (STATUS read ``00000201`` for
       ``00000209`` after the idle start flags). The 1.4 sign-off's equiv and rtl checks, against the patched RTL and
       its fresh synthesis (``runs/stop-signoff.rst``)
   * - U2
     - The plan's text kept a long block (last index 70) stopping until a word was refused, so SAMPLE_EN set again six
       edges later would take word 71, where the RTL stops at the next edge and refuses it. Between blocks (last index
       65) the text held RUNNING at 1 until the next start, and the RTL clears it at once. A model written from the text
       fails against the RTL.
     - medium
     - The path stops at the edge after its last accepted index reaches 65 or more, which is at once for a stop asked
       between blocks or in a long block.
     - ``stop`` steps with the stream paused: a stop after an exact block and after a 70-word block, each followed by
       SAMPLE_EN set again and three words without a start, which must be dropped, and STATUS read against the model.
       ``stop_live`` with index 69 at edge c. Hand mutants ``last_index < 66`` and ``last_index < 64`` fail ``framing``
       and ``framing_meetings``, and the drawn mutant #108 (the index compare stuck at 1) is caught by
       ``framing_meetings``
   * - U3
     - Firmware had to wait for RUNNING to clear before a swap or burst. With the stream stalled at index 40 RUNNING
       stays 1, and the only way out was a core reset, which clears FRAMING.COUNT and CTRL and leaves no set loaded. The
       wait served nothing, since a swap or burst takes effect only at an accepted ``smp_start``.
     - medium
     - The wait is dropped. A swap or burst asked for while stopping waits, as in 1.3, for the first ``smp_start``
       accepted after SAMPLE_EN is set again, and RUNNING only reports the state.
     - ``stop`` steps: a swap of set 3 and an 80-word burst asked while stopping with the stream paused, STATUS and
       EVENTS read after every stage, the start word that ends the stop taking neither, and both taken by the first
       start after SAMPLE_EN is set again (13 burst entries read back). A swap asked while stopping with SAMPLE_EN set
       again before the boundary, taken by the closing start. The hand mutant without the start term fails
       ``framing`` (EVENTS read ``00000102`` after the start word that ends the stop)

Release 1.5 review
------------------

The plan's release 1.5 section (power recovery of the 1100 MHz grade) was read against the requirements, the 1.4 sign-off
record and its power figures, the regional gate module and the SRAM wrappers. The plan was changed for each finding.
Release 1.5 took only the first lever, the SRAM gates (``runs/power-breakdown.rst``), so rows V2 and V3 guard levers that
were not taken; their runs are in place for a later revision.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The controlled part of the power is about 19.1 mW and the goal needs 4.2 mW of it. The SRAM gates alone remove
       about 6 to 8 mW, so levers 2 to 5 buy no required power and spend the thinnest margins (worst gate enable, setup,
       FF hold, skew). If a gated clock net were charged at the full clock rate, no gating lever would show a gain.
     - high
     - SRAM gates first, measured at placement and global route; a later lever only while the measured figure misses
       the goal, never by spending a thin margin. The first measurement shows that a gated clock net is charged by its
       simulated toggles.
     - The breakdown record (``runs/power-breakdown.rst``): the kernel store's SRAM, behind a gate that runs 7.6% of the
       workload, is charged 0.226 mW where the full clock rate would give 2.956 mW. The sign-off record of 1.5
       (``runs/power-signoff.rst``) with the power by kind, SRAM and unit after the SRAM gates, and the sign-off's power
       goal
   * - V2
     - A local gate enabled by ``load`` alone on a resettable configuration copy: firmware writes 5, a core reset alone
       returns the source register to its default, the regional gate opens for the reset but the local gate passes no
       edge, so the copy keeps 5 where 1.4 takes the default, and the next kernel update differs.
     - high
     - Every local gate's enable is the load term OR its region's reset term, or a resettable register keeps its hold
       multiplexer.
     - The lockstep comparison (``make power-lockstep``): each random seed writes configuration fields, resets the core
       alone, then writes only SWAP and CTRL, twice, and compares every output on every edge and every SRAM at the end
       with 1.4. 1.5 adds no local gate, so the case cannot arise in it; the comparison is in place for lever 3
   * - V3
     - A lighter tree that makes the ungated leaves 40 ps later stays within insertion, gate arrival and skew, yet the
       worst gate enable goes from about +39 ps to about -1 ps, and the decision outputs lose the same.
     - medium
     - Tree work leaves the ungated tree alone: no flop that launches a gate enable, no wake flag and no port register
       arrives later than in 1.4.
     - The trunk report of the 1.5 layout (each enable's slack at its own gate's arrival) and ``make power-margins``
       against ``make stop-arrivals`` (the launching flops', port registers' and ungated flops' arrivals on both
       layouts), with the sign-off's port budgets. The 1.5 tree comes from the 1.2 scripts on a new placement, and its
       arrivals came out up to 11 ps later than 1.4's, while the enable and port margins came out wider
       (``runs/power-signoff.rst``). ``make power-tap-arrivals`` and ``make stop-tap-arrivals`` trace it to the taps
       that the balancing step left above its own target; a run whose balancing keeps every tap below it met the
       arrivals but for the decision-output registers and spent 3.0 ps of setup and 2.8 ps of FF hold, so it was not
       taken (``runs/power-tree.rst``). This is listed as open in the README
   * - V4
     - The histogram unit's slot and phase counter changes on every edge behind the histogram gate. Wake flags that
       follow the bank's two busy cycles freeze the counter after one sample, so the histograms stop; flags that follow
       the counter are set every cycle while HIST_EN is 1, so the region gains nothing.
     - medium
     - The histogram region keeps its 1.4 enable unless its schedule counter moves to ungated flops beside the wake
       flags; its banks are gated by the SRAM gates in any case. Region enables that follow activity apply only where no
       free-running state sits behind the gate.
     - 1.5 keeps the regional gates and their enables of 1.4 (``rtl/rxeq_gates.sv`` is unpatched). The lockstep
       comparison runs the bench's ``hist`` run and, in each random seed, histograms across six kernel swaps, and
       compares both histogram banks at the end. The breakdown record gives the histogram banks' clock shares (19.9% and
       8.2% of the workload)

Release 1.6 review
------------------

The plan's release 1.6 section (area recovery, the power grade in a smaller L) was read against the requirements, the
1.5 sign-off record and the project's floorplan check and spare stage. The plan was changed for each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The plan kept every target of the grade but left starting utilization out of 1.6's list. The 1.5 netlist in an L
       of about 16,300 um2 starts at 65%, so the floorplan check, which holds 54%, fails the 1.6 layout on every landing,
       or is loosened without a stated target.
     - high
     - Starting utilization is the one target that 1.6 sets anew: at least 65% of the L, measured as the utilization
       script and the floorplan check measure it, and held by the floorplan check on the 1.6 layout. 1.0 to 1.5 keep 54%.
     - The 1.6 floorplan check (65.14% at the start) on the placed design in CI (``ci-area``) and on the routed layout
       (``area-checks``), and its bad copy (``make area-check-floorplan-order-bad``)
   * - W2
     - The first draft scaled the whole L, so the notch shrank from 98.82 x 65.88 to 90.3 x 60.2 um. The notch is the
       slot of the lane's ADC back end and clock generator, which do not change, and a chip top that keeps those blocks
       cannot place the slice.
     - high
     - The notch keeps 98.82 x 65.88 um. The west leg's width and the south leg's height are narrowed until the 1.5
       netlist starts at 65% of the L, and the die goal is 22,900 um2.
     - The 1.6 floorplan check (notch size and corner), whose bad copy carries the first draft's notch and fails on it;
       the sign-off's die area goal; the footprint in the integration notes
   * - W3
     - With the inner corner on the grid and an exact proportion, an outline rounded up to stay at or below 65% overshoots
       the die goal.
     - low
     - The leg sizes are rounded down to whole sites and rows, so that utilization stays at or above 65% and the die
       within its goal, and the record gives the outline and the starting utilization.
     - ``make area-outline`` (``area/outline.tcl``), which derives the outline from the 1.5 netlist and compares it with
       the flow settings: at 65% the west leg would take 1,531 sites and a die of 22,933.6 um2, so the goal binds at
       1,526 sites (22,899.5 um2, 65.14%); the sign-off's die area goal
   * - W4
     - A group count set from the first draft (about 30) is more than a grid of the same pitch can hold in the smaller
       rows, and a goal set from it would hide missing groups.
     - low
     - The spare stage derives the group count from the grid points on the new rows, and the spare report and its checks
       take that count.
     - The spare stage and report on the 1.6 layout (29 groups from the grid, against 35 in 1.3) and the report's bad
       case without one group (``area-checks``)

A further point is kept as a note, not a fault: the latest clk_core sink of 1.5 is a gradient bank's clock pin in the
corner region, not a far corner, so the shorter trunk is not expected to give skew room by itself. The 1.6 trunk runs
confirm it (``runs/area-layout.rst``).

Release 1.7 review
------------------

The plan's release 1.7 section (memories of one generator, the 1.6 slice with fakeram7_128x64 halves in the 1.6 slot)
was read against the requirements, the 1.6 layout and its sign-off record, and the project's floorplan check, clock
scripts and constraint files. The plan was changed for each finding.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - The draft left stacked or side-by-side halves to global route. Stacked, the histogram halves are 43.2 um high
       against 42 um and leave 13.92 um of rows above their keep-outs, below the 15 um that set the south leg's 60.48 um
       in 1.6. Side by side, four 16.72 um halves and their pin channels take most of the 98.82 um under the notch and run
       toward the output registers in front of the decision pins in the middle of the frozen south edge.
     - high
     - The histogram halves stand side by side, their x extent derived from the east core edge and the channel widths
       and held clear of the output registers in front of the decision pins. Only on a collision do they stack, with the
       keep-out above the stack cut by 1.08 um so that 15 um of rows remain; the floorplan check holds whichever figure
       applies.
     - The macro script derives the channels from the nets that leave them (5.778 um for a histogram bank) and stops
       where the halves' keep-out would enter the output registers' box; the 1.7 halves start at x 101.708 um, 4.95 um
       clear of it, with 35.37 um of rows above them. The floorplan check on the placed design in CI (``ci-mem``) and on
       the routed layout (``mem-checks``) holds the halves together and the rows above them, and fails on its bad copy
       with one half moved away (``make mem-check-floorplan-bad``); the sign-off times the decision outputs against
       their 500 ps budget
   * - X2
     - The draft said only the multiplexer, placement and wire change the timing. A bank's write data, address and write
       enable reach both halves, so the timer checks a read of half 0 against the write pins of half 1 across two gated
       branches, with their skew and 5% OCV on each below the common point. The worst path of 1.6 is of this class
       (kernel store read to its own write, +34.1 ps), and the histogram update now also carries the multiplexer.
     - medium
     - Both gates of a bank hang from one net; the trunk report lists the skew between each bank's two clock pins; the
       record gives every bank's read-to-write slack before and after.
     - The trunk report's bank table (common net and partner skew of each bank, ``mem-checks``); ``make
       mem-read-write`` on the 1.6 and 1.7 layouts, whose table is in ``runs/mem-signoff.rst``; the sign-off's setup
       and hold in both modes
   * - X3
     - A derate on fakeram7_128x64 in a constraint file that 1.6 also reads matches nothing in 1.6, and one on
       fakeram_256x64 matches nothing in 1.7, whose library is not loaded, so CI fails on a constraint that matches
       nothing or the byte-identical rebuild of 1.6 breaks.
     - low
     - In the 1.7 copy alone, the derates, the floorplan check, the outline script and the own checks name
       fakeram7_128x64 in place of fakeram_256x64; the files of 1.0 to 1.6 keep their names.
     - ``mem/flow.patch`` changes the derates, flow settings and own checks of the 1.7 copy only, and ``mem/outline.tcl``
       is a script of its own; CI's flow through global placement for 1.7 (``ci-mem``, early sign-off) and for 1.6
       (``ci-area``); the rebuild of 1.0 to 1.6 at HEAD with byte-identical layouts (``runs/mem-signoff.rst``)

Release 1.8 review
------------------

The plan's release 1.8 section (a 1200 MHz speed grade of the 1.7 derivative, closed at 833 ps in the 1.7 slot) was
read against the requirements, the 1.7 layout and its sign-off record. The plan was changed for each finding. The first
layout at 833 ps met every timing target without any of the plan's levers (``runs/speed-layout.rst``), so no stage
boundary moved, no SLVT cell was placed and no gate or sink was hung later; each row below is covered for the grade as
built.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - If the quadratic products moved from stage 4 to stage 3 while their coefficients were still copied as the start
       word reaches stage 4, the start word of a swap would be equalized with the old quadratic set and the new linear
       set. Its decisions are dropped, so the error reaches ``dec_data`` only through the decision feedback, and a
       lockstep on the ports almost never sees it; a copy with one register a cycle late fails on any traffic and proves
       nothing about this.
     - medium
     - A moved coefficient use takes its copy stage with it. The lockstep comparison runs swaps between kernels that
       differ in every group and compares the resolver's decisions of every word, warm-ups included, on every edge.
     - ``make speed-lockstep``: 1.7 against 1.8 on the bench's 12 runs and two random seeds of 4 million cycles with
       1,714 and 1,638 swaps, kernel sets that differ in every linear tap, quadratic term and level, and about 3 million
       decision words compared a seed (``runs/speed-lockstep.rst``); ``make speed-lockstep-bad`` fails on a copy whose
       filter output register is a cycle late and on one whose quadratic copy comes a stage late (two mismatches, both
       in dropped decision words, none at the ports). No use moved in 1.8.
   * - Y2
     - The draft let the SRAM gate fix hang the gate later and kept useful skew as a separate lever. The room is 80 -
       66.9 = 13.1 ps, and a later gate moves both clock pins of its bank, so every read of that bank loses what the
       enable gains, and both levers spend the same 13 ps.
     - medium
     - The enable is fixed by faster logic and cells first, then terms taken from registers with gate and logic placed
       near them, and the gate hung later last; levers 5 and 6 share the room and the record says how each spent it.
     - The trunk report of the 1.8 layout (``speed-checks``): every SRAM gate enable meets setup and hold at its own gate
       (+25.3 ps at worst, snapshot bank 0's low half), skew 65.1 ps, partner skew 8.5 to 14.1 ps. Neither lever was
       needed, so neither spent any of the room (14.9 ps at 65.1 ps of skew); no gate was hung later, and the read and
       write table of ``runs/speed-signoff.rst`` reads the routed wires
   * - Y3
     - The draft named ``scan_in[5]`` as the hold risk. An SLVT flop's clock to output at FF is about 9 ps shorter than an
       RVT flop's, against 1.7's +6.6 ps worst FF hold, so scan hops from a swapped flop to the next scan input fail in
       shift, which a hold repair on the functional constraints never sees.
     - medium
     - Hold is repaired and reported at FF in both modes after each SLVT and useful-skew step; the record lists FF hold
       by mode.
     - The flow times both modes in one pass with ``scan_en`` free, so its hold repair sees the scan hops; the
       sign-off's hold at SS, TT and FF in both modes: +7.5 ps at FF in func and in shift (the same scan hop), +27.8 ps
       at SS. 1.8 has no SLVT cell and no useful-skew step; the shift simulation through every chain passes
       (``speed-checks``)
   * - Y4
     - The draft's goal of 44.3 mW took seven 1.1 GHz slices against six 1.2 GHz slices at full load. In the chip a lane
       loads seven 1.1 GHz slices to 88.9% and six 1.2 GHz slices to 95.1%, while the fixed SRAM power and leakage stay.
     - low
     - The goal is the equal-lane figure on the bench's workload: at most 43.5 mW a slice.
     - The sign-off's power goal in the locked limits of 1.8: 40.91 mW (record run, ``runs/speed-signoff.rst``)
   * - Y5
     - The draft put 25% SLVT at about 0.1 mW of leakage. The kit's SLVT datapath cells leak 8.5 to 22.9 nW at TT, so
       11,900 cells leak 0.18 to 0.27 mW.
     - low
     - The estimate is corrected and the record computes the leakage from the placed netlist's cell types.
     - ``make speed-leakage``: the 1.8 layout's 49,327 standard cells leak 0.040 mW at TT (26,682 RVT, 22,645 LVT, no
       SLVT), against 0.034 mW for 1.7's 47,578; the same cells in SLVT would leak 0.776 mW, so a 25% share would add
       about 0.18 mW (``runs/speed-signoff.rst``)
