Runs
====

One row per run that decided something. Timing is setup and hold at SS with 5% OCV and the specification's uncertainty, by the
place-and-route tool's own timer on placement parasitics, ideal clocks before the tree. Area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - Area (um2)
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
   * - `quad-terms <quad-terms.rst>`_ (QUAD_TERMS 2, 3, 4)
     - a1c1867
     - synthesis
     - 33,029 / 35,482 / 38,924
     - 4,698 / 5,046 / 5,501
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `first-placement <first-placement.rst>`_ (QUAD_TERMS 4)
     - 9d8c1a9
     - detailed placement
     - 41,181
     - 6,297
     - -37.9
     - -105.6
     - 18.2
     - not routed
     - not routed
   * - `first-route <first-route.rst>`_ (QUAD_TERMS 4)
     - ff782ef
     - GDS
     - 43,788
     - n/a
     - +23.6 (sign-off, SS)
     - 0
     - +9.3 (sign-off, FF)
     - 0
     - 50
   * - `placement-regions <placement-regions.rst>`_ (run 1, every region released)
     - 311eb10, flow in an earlier state
     - detailed placement
     - 42,475
     - 6,370
     - -22.6
     - -53.9
     - 18.2
     - not routed
     - not routed
   * - `port-buffers-pins <port-buffers-pins.rst>`_ and `placement-regions <placement-regions.rst>`_ (run 2)
     - 311eb10, flow in an earlier state
     - GDS
     - 42,450
     - 6,371
     - -9.7
     - -12.9
     - 18.2
     - 55 edges
     - 0
   * - `flow-constraints <flow-constraints.rst>`_ (run 5)
     - 311eb10, before the tie-net rename
     - GDS
     - 42,559
     - 6,373
     - -0.9
     - -0.9
     - 18.2
     - 57 edges
     - 0
   * - `rtl-freeze <rtl-freeze.rst>`_
     - 5723790
     - synthesis, bench
     - 38,924
     - 5,501
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `signoff-full <signoff-full.rst>`_ (clean rebuild, whole sign-off)
     - 9f07d26
     - GDS, sign-off
     - 44,576
     - 6,654
     - +38.7 (sign-off, SS)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - 0
   * - `ir-pins <ir-pins.rst>`_ (power and IR of signoff-full, fed at the M9 pins)
     - 9f07d26
     - sign-off power, ir
     - 44,576
     - 6,654
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `signoff-pass <signoff-pass.rst>`_ (clean rebuild, whole sign-off: SIGNOFF PASS)
     - 1db28fa
     - GDS, sign-off
     - 44,576
     - 6,654
     - +38.7 (sign-off, SS)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - 0
   * - `eco-stage <eco-stage.rst>`_ (ECO stage on the signoff-pass layout, nothing to repair; a tightened test apart)
     - 35327f9 with the stage
     - ECO, GDS, sign-off timing, drc, routing
     - 44,576
     - 6,654
     - +38.7 (sign-off, SS)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - 0
   * - `pdn-macro-grid <pdn-macro-grid.rst>`_ (a macro grid over each gradient bank)
     - 35327f9 with the grid
     - GDS, sign-off power, ir, slack, drc
     - n/a
     - n/a
     - +37.4 (sign-off, SS)
     - 0
     - +8.8 (sign-off, FF)
     - 39 edges
     - 0
   * - `signoff-closure <signoff-closure.rst>`_ (clean clone, ``make handoff``: SIGNOFF PASS)
     - 1006f6c
     - GDS, sign-off, views
     - 44,178
     - 6,601
     - +43.3 (sign-off, SS)
     - 0
     - +2.6 (sign-off, FF)
     - 74 edges
     - 0
   * - `signoff-closure <signoff-closure.rst>`_ (repeat at the release content: SIGNOFF PASS, record check passing)
     - d070651
     - GDS, sign-off, views
     - 44,178
     - 6,601
     - +43.3 (sign-off, SS)
     - 0
     - +2.6 (sign-off, FF)
     - 74 edges
     - 0
   * - `signoff-closure <signoff-closure.rst>`_ (1.0 at HEAD, ``make signoff``: SIGNOFF PASS, record check passing,
       byte-identical layout)
     - e6196c9
     - GDS, sign-off
     - 44,178
     - 6,601
     - +43.3 (sign-off, SS)
     - 0
     - +2.6 (sign-off, FF)
     - 74 edges
     - 0
   * - `eco-framing <eco-framing.rst>`_ (release 1.1 ECO on the 1.0 layout; ``--record`` run: SIGNOFF PASS)
     - 4298c17
     - ECO, GDS, sign-off, views
     - 44,334
     - 6,620
     - +43.3 (sign-off, SS)
     - 0
     - +2.7 (sign-off, FF)
     - 83 edges (incremental)
     - 0
   * - `eco-framing <eco-framing.rst>`_ (release 1.1, ``make framing-handoff`` under the release bars)
     - 353c961
     - ECO, GDS, sign-off, views
     - 44,334
     - 6,620
     - +43.3 (sign-off, SS)
     - 0
     - +2.7 (sign-off, FF)
     - 83 edges (incremental)
     - 0
   * - `grade-placement <grade-placement.rst>`_ (run 1: 909 ps, flow constraints timing scan_en on clk_core only;
       the sources of 6c584eb without the flow constraints' fix)
     - 65a791e + working tree
     - GDS
     - 43,516 placed
     - 6,477
     - -6.2
     - -17.4
     - 18.3
     - not read
     - 0 (router)
   * - `grade-placement <grade-placement.rst>`_ (run 2: scan_en timed on clk_reg too; ten failing classes)
     - 6c584eb
     - GDS
     - 43,971 placed
     - 6,518
     - -37.4
     - -1,136.9
     - 18.2
     - not kept
     - 0 (router)
   * - `grade-signoff <grade-signoff.rst>`_ (run 2's layout, ``make grade-record``: SIGNOFF PASS)
     - 464a358
     - GDS, sign-off
     - 45,961
     - 6,782
     - +22.1 (sign-off, SS)
     - 0
     - +8.6 (sign-off, FF)
     - not kept
     - 0
   * - `grade-placement <grade-placement.rst>`_ (run 2's layout, ``make grade-handoff``: SIGNOFF PASS, floorplan check
       fails at 54.6% starting utilization)
     - 6f0e06b
     - GDS, sign-off, views
     - 45,961
     - 6,782
     - +22.1 (sign-off, SS)
     - 0
     - +8.6 (sign-off, FF)
     - not kept
     - 0
   * - `grade-placement <grade-placement.rst>`_ (synthesis at ``-effort max``, scratch copy)
     - 6f0e06b
     - GDS
     - 43,366 placed
     - 6,454
     - -158.5
     - -790.2
     - 18.2
     - not read
     - 0 (router)
   * - `grade-placement <grade-placement.rst>`_ (run 4: synthesis with the area goal)
     - 0781553
     - GDS
     - 43,428 placed
     - 6,455
     - -14.6
     - -19.9
     - 18.2
     - 85 edges
     - 0 (router)
   * - `grade-signoff <grade-signoff.rst>`_ (run 4's layout, ``make grade-record``: SIGNOFF PASS)
     - 0781553
     - GDS, sign-off
     - 45,084
     - 6,680
     - +17.3 (sign-off, SS)
     - 0
     - +9.4 (sign-off, FF)
     - 85 edges
     - 0
   * - `spares-stage <spares-stage.rst>`_ (35 groups on the 1.2 layout)
     - b21dc83
     - GDS
     - 45,924
     - 6,774
     - +5.8 (flow timer, SS, extracted)
     - 0
     - +6.3 (flow timer, FF)
     - n/a
     - 0 (router)
   * - `spares-signoff <spares-signoff.rst>`_ (``make spares-record``: SIGNOFF PASS)
     - 627d03c
     - GDS, sign-off
     - 45,924
     - 6,774
     - +18.1 (sign-off, SS)
     - 0
     - +8.5 (sign-off, FF)
     - n/a
     - 0
   * - `spares-trial <spares-trial.rst>`_ (metal-only trial, not released)
     - 627d03c
     - GDS, sign-off subset
     - 45,924
     - 6,774
     - +18.1 (sign-off, SS)
     - 0
     - +8.5 (sign-off, FF)
     - n/a
     - 0
   * - `stop-change <stop-change.rst>`_ (metal-only change on the 1.3 layout, 9 spares, 23 nets)
     - a77eea3
     - GDS
     - 45,924
     - 6,774
     - +5.8 (flow timer, SS, extracted)
     - 0
     - +6.3 (flow timer, FF)
     - n/a
     - 0 (router)
   * - `stop-signoff <stop-signoff.rst>`_ (``make stop-handoff``: SIGNOFF PASS under the release bars)
     - 29657f8
     - GDS, sign-off, views
     - 45,924
     - 6,774
     - +18.1 (sign-off, SS)
     - 0
     - +8.9 (sign-off, FF)
     - n/a
     - 0
   * - `stop-drc <stop-drc.rst>`_ (four seeded DRC draws on the 1.4 layout)
     - a77eea3
     - DRC
     - 45,924
     - 6,774
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (17 of 17 changed-wire windows drawn)
   * - `power-breakdown <power-breakdown.rst>`_ (the 1.4 sign-off's power by kind, SRAM and unit; levers ranked)
     - 7a27be0
     - sign-off power
     - 45,924
     - 6,774
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `power-tree <power-tree.rst>`_ run A (SRAM gates ICGx2 in RVT at the net above the leaf buffer)
     - before 434dc30, not kept
     - tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
   * - `power-tree <power-tree.rst>`_ run B (ICGx5 in LVT, latest-register rule: skew 84.2 ps, missed)
     - before 434dc30, not kept
     - tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
   * - `power-tree <power-tree.rst>`_ run C (ICGx5 in LVT, tap-mean rule: skew 71.8 ps at global route)
     - 434dc30
     - GDS with spares
     - 46,176
     - 6,793
     - +15.9 (flow timer, SS, extracted)
     - 0
     - +8.5 (flow timer, FF)
     - 43 edges, all with free tracks
     - 0 (router)
   * - `power-tree <power-tree.rst>`_ run D (balancing kept below its target, for V3; not taken)
     - 1597e47 and a scratch change
     - GDS with spares
     - n/a
     - n/a
     - +12.9 (flow timer, SS, extracted)
     - 0
     - +5.7 (flow timer, FF)
     - n/a
     - 0 (router)
   * - `power-record <power-signoff.rst>`_ (``signoff run --record``, SIGNOFF PASS, 34.87 mW)
     - 434dc30
     - GDS, sign-off
     - 46,176
     - 6,793
     - +23.1 (sign-off, SS)
     - 0
     - +8.8 (sign-off, FF)
     - n/a
     - 0
   * - `power-signoff <power-signoff.rst>`_ (``make power-handoff``: SIGNOFF PASS under the release bars)
     - 1597e47
     - GDS, sign-off, views
     - 46,176
     - 6,793
     - +23.1 (sign-off, SS)
     - 0
     - +8.8 (sign-off, FF)
     - n/a
     - 0
   * - `power-lockstep <power-lockstep.rst>`_ (1.4 and 1.5 RTL in lockstep, 14 runs and the late-enable case)
     - 1597e47
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `power-drc <power-drc.rst>`_ (ten seeded DRC draws on the 1.5 layout)
     - 1597e47
     - DRC
     - 46,176
     - 6,793
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (154 of 280 windows drawn in eleven draws)
   * - `area-layout <area-layout.rst>`_ run A (the 1.5 netlist in the 1.6 outline alone; frozen pin order failed)
     - 8cfc4e0
     - GDS, sign-off
     - 44,825 after placement repair
     - n/a
     - +12.9 (flow, SS)
     - 0
     - +8.9 (flow)
     - 141 edges over adjusted capacity, none short of tracks
     - 0
   * - `area-layout <area-layout.rst>`_ run B (sample pins in the die's upper half; skew 80.3 ps missed)
     - a5db9d0 with the pin change of 96905b1
     - GDS
     - 44,641 after placement repair
     - n/a
     - +12.6 (flow, SS)
     - 0
     - +9.7 (flow)
     - 117 edges over adjusted capacity
     - 0
   * - `area-layout <area-layout.rst>`_ run C (density 0.74, not taken)
     - run B's sources with a scratch density
     - global route
     - 44,407 after placement repair
     - n/a
     - +9.7 (flow, SS, global route)
     - 0
     - n/a
     - 266 edges over adjusted capacity
     - n/a
   * - `area-layout <area-layout.rst>`_ run D (balancing bounded by the latest sink; taken)
     - 96905b1
     - GDS
     - 44,641 after placement repair
     - n/a
     - +27.8 (flow, SS)
     - 0
     - +9.4 (flow)
     - 96 edges over adjusted capacity
     - 0
   * - `area-record <area-signoff.rst>`_ (``signoff run --record``, SIGNOFF PASS, 35.20 mW, die 22,899.5 um2)
     - a831b32
     - GDS, sign-off
     - 47,231
     - 6,895
     - +34.1 (sign-off, SS)
     - 0
     - +8.8 (sign-off, FF)
     - n/a
     - 0
   * - `area-signoff <area-signoff.rst>`_ (``make area-handoff``: SIGNOFF PASS under the release bars)
     - d3ba1fb
     - GDS, sign-off, views
     - 47,231
     - 6,895
     - +34.1 (sign-off, SS)
     - 0
     - +8.8 (sign-off, FF)
     - n/a
     - 0
   * - `area-drc <area-drc.rst>`_ (seeded DRC draws on the 1.6 layout)
     - a831b32
     - DRC
     - 47,231
     - 6,895
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (139 of 247 windows drawn in nine draws)
   * - `mem-layout <mem-layout.rst>`_ run A (the split banks, snapshot banks abutted; two spacing faults in the spare stage)
     - 4c989ab before its snapshot change
     - GDS, spare stage
     - 50,007 at global route
     - n/a
     - +20.9 (flow, SS)
     - 0
     - +9.1 (flow)
     - 210 edges over adjusted capacity
     - 2 (spare stage)
   * - `mem-layout <mem-layout.rst>`_ run B (snapshot banks apart by their keep-outs)
     - 4c989ab
     - GDS, sign-off (not a record)
     - n/a
     - n/a
     - +18.8 (flow, SS)
     - 0
     - +8.9 (flow)
     - n/a
     - 0
   * - `mem-layout <mem-layout.rst>`_ run C (no repair kept by the placement; no power gained, not taken)
     - run A's sources with ``GPL_KEEP_OVERFLOW = 0``
     - global route
     - 48,179 at global route
     - n/a
     - +12.4 (flow, SS, global route)
     - 0
     - n/a
     - 133 edges over adjusted capacity
     - n/a
   * - `mem-layout <mem-layout.rst>`_ run D (activity-following capture and adaptation enables; taken)
     - 2362baa
     - GDS
     - 47,578 placed
     - 6,910
     - +18.0 (flow, SS)
     - 0
     - +5.9 (flow)
     - 175 edges over adjusted capacity
     - 0
   * - `mem-record <mem-signoff.rst>`_ (``signoff run --record``, SIGNOFF OPEN: power, IR and power goal open)
     - 653242d
     - GDS, sign-off
     - 47,578
     - 6,910
     - +25.7 (sign-off, SS)
     - 0
     - +6.6 (sign-off, FF)
     - n/a
     - 0
   * - `mem-signoff <mem-signoff.rst>`_ (``make mem-handoff`` under the release bars: the same three items fail)
     - 29951f8
     - GDS, sign-off, views
     - 47,578
     - 6,910
     - +25.7 (sign-off, SS)
     - 0
     - +6.6 (sign-off, FF)
     - n/a
     - 0
   * - `mem-drc <mem-drc.rst>`_ (seeded DRC draws on the 1.7 layout)
     - 2362baa
     - DRC
     - 47,578
     - 6,910
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (137 of 247 windows drawn in ten draws)
   * - `speed-mend <speed-mend.rst>`_ (release 1.8.1, ``make speed-record``, SIGNOFF OPEN on the four pending items of the bench's swap test; repeated on the tree of 7bbb246 with the same figures)
     - 09cfd98
     - GDS, sign-off
     - 49,150 (744 spares)
     - 7,090
     - +7.7 (sign-off, SS)
     - 0
     - +8.6 (sign-off, FF)
     - n/a
     - 0 (140 of 247 windows drawn in nine draws)
   * - `speed-mend <speed-mend.rst>`_ (release 1.8.1, ``make speed-handoff`` under the release bars: the four swap-test items fail)
     - 7bbb246
     - GDS, sign-off, views
     - 49,150 (744 spares)
     - 7,090
     - +7.7 (sign-off, SS)
     - 0
     - +8.6 (sign-off, FF)
     - n/a
     - 0
   * - `speed-burst <speed-burst.rst>`_ (release 1.8.1 bench with the test of a BURST write during a burst, ``make speed-record`` on a new machine: SIGNOFF OPEN on the four pending items of the bench's swap test, fault check 3 of 3; byte-identical layout)
     - 34b3d83
     - GDS, sign-off
     - 49,150 (744 spares)
     - 7,090
     - +7.7 (sign-off, SS)
     - 0
     - +8.6 (sign-off, FF)
     - n/a
     - 0 (50 windows of the default draw)
