Release 1.6 layout runs
=======================

Release 1.6 puts the 1.5 netlist into an L of 181.224 x 126.36 um with the notch kept at 98.82 x 65.88 um
(``doc/plan.rst``, release 1.6). The outline comes from ``make area-outline`` on the 1.5 synthesized netlist::

  Outline: netlist 39905 cells and macros, 10246.7 um2; notch 98.82 x 65.88 um; margin 1.08 um
  Outline: south leg 224 rows (60.48 um): histogram banks and keep-outs to 44.184 um, 15.12 um of rows above them
  Outline: west leg at 65% 82.683 um (1531 sites), at the die goal of 22900 um2 1526 sites; taken 1526 sites (82.404 um)
  Outline: die 181.224 x 126.360 um (22899.5 um2), L 16389.2 um2, L-shaped core 15729.5 um2, start utilization 65.14%
  Outline: the flow configuration holds this outline

We took the plan's levers in order and judged each run at placement and global route first. Timing below is the flow's
own timer at SS (placement parasitics before the tree, global-route parasitics after repair, extracted after routing).
Edges over capacity are global-route edges over their adjusted capacity, which the router reports with free tracks left
on every one; no edge was short of tracks in any run.

Runs
----

==========================================  ==========  ==========  ==========  ==========  ==========
Figure                                      1.5         A           B           C           D
==========================================  ==========  ==========  ==========  ==========  ==========
Placement setup WNS (ps)                    -16.2       -64.4       -43.3       -45.5       -43.3
Cells after placement repair                43,476      44,825      44,641      44,407      44,641
Tree balanced to (ps, latest tap mean)      n/a         243.5       261.5       248.8       261.5
Global route setup WNS after repair (ps)    +9.8        +11.1       +9.4        +9.7        +22.2
Hold buffers at global route                577         568         657         598         546
Edges over adjusted capacity                43          141         117         266         96
Global-route wire length (um)               454,502     n/a         502,996     498,568     490,030
Routed setup / hold WNS (ps)                +15.7/+9.3  +12.9/+8.9  +12.6/+9.7  n/a         +27.8/+9.4
Trunk report skew (ps, limit 80)            71.0        69.1        80.3        n/a         72.1
Spare group furthest from its point (um)    2.5         within 2    2.2         n/a         1.9
==========================================  ==========  ==========  ==========  ==========  ==========

Run A: the outline alone
~~~~~~~~~~~~~~~~~~~~~~~~

The 1.5 flow, laid again by query in the new outline (commit 8cfc4e0). The macros stand where the plan puts them. The
corner region under the north leg is 59.4 um of rows high, too low for the gradient banks above the kernel store, so
they stand on the south edge across the adaptation engine from it. The layout routed without DRC violations and its
own checks passed once the floorplan check followed the chain end through a buffer (below). Its sign-off run gave 28
passes and two failures: the record (no row yet) and the frozen pin order::

  FAIL  frozen       1 of 2 items passed, 416 s
        fail pin_order: 3 changes: clk_core (was bottom edge after dec_data[9], is bottom edge after smp_start),
        smp_start (was top edge after smp_data[9], is bottom edge after dec_data[9]), smp_valid (was top edge after
        smp_start, is top edge after smp_data[9])

The sign-off counts each pin with the nearest side of the die's box. Every sample pin of 1.0 lies in the die's upper
half and counts with the north side. In 1.6 the notch's corner lies 2.7 um below the die's middle, and ``smp_start``,
the lowest sample pin at y 62.2 um, fell nearer the south side. Its figures were otherwise those of a signed-off slice:
setup +22.5 ps, FF hold +8.4 ps, power 35.095 mW.

The floorplan check failed on the same layout with ``chain 6 does not end on scan_out[6] through a gate on scan_en``.
Repair had put a buffer between the chain's last flop and the gate on ``scan_en``, and that buffer also feeds the flop's
functional loads. The check follows the chain's scan inputs through buffers, and now follows its end the same way (commit
a5db9d0); the shift simulation passed on that layout before and after.

Run B: sample pins in the die's upper half
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sample pins now start at the die's middle height (y 63.18 um) rather than one margin above the notch's corner, which
shortens their span by 1.6 um and keeps every one nearer the north side. The placement came out differently, and so did
the tree. The kernel-store tap in the east leg arrived latest before balancing (261.5 ps, 18 ps later than in run A),
and the balancing step delayed every other tap toward it. The kernel-store corner tap took one buffer of 18.6 ps for a
12.1 ps gap and ended 9.7 ps above the target, with its own sinks spread over 8 ps. The trunk report missed skew::

  all                           199.2      279.4     80.3   insertion met (limit 350 ps), skew MISS (limit 80 ps)

The spare group ``spare_g05`` also moved 2.2 um, past the stage's 2 um.

Run C: a higher placement density
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The legs are now as full as the placer's target density (0.66) allows, while in 1.5 they were about half full, and the
global-route wire length grew by 11% against 1.5 for a smaller die. A scratch run of B's sources with a density of 0.74
gave 0.9% less wire and 234 fewer cells but 266 edges over capacity against 117, with the same timing. It was not taken:
the wire that it saves does not pay for the congestion.

Run D: balancing bounded by the latest sink
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The balancing step now adds no buffer to a tap that would make the tap's latest sink later than the latest sink of the
unbalanced tree. On B's placement this left the kernel-store corner tap undelayed::

  Balance round 1: tap means 155.7 to 261.5 ps against 261.5, latest sink 262.0 ps against 262.0, step 40.0 ps, 7 taps delayed
  Balance round 4: tap means 239.4 to 260.0 ps against 261.5, latest sink 260.6 ps against 262.0, step 18.6 ps, 0 taps delayed

The trunk report then gave 72.1 ps of skew (insertion 190.5 to 262.6 ps), the worst regional gate enable +148.5 ps and the
worst SRAM gate enable +169.2 ps, and the routed layout +27.8 ps of setup and +9.4 ps of hold on the flow's timer. Global
route came out with 96 edges over capacity and 2.6% less wire than B. We took it (commit 96905b1), and it is the 1.6
layout that the sign-off record reads (``runs/area-signoff.rst``). The spare stage placed 29 groups, every centre within
1.9 um of its grid point, so the default limit of 2 um holds.

Density of the inner corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``area/density.py`` gives the standard-cell area over the free rows of four zones of a placed layout. The inner corner
is the 20 x 20 um square beside the notch's corner, which holds the regional gates, the root's buffers, the resolver and
the sample path into the east leg:

==============  ===========  ===========  ===========
Zone            1.5 final    D placed     D final
==============  ===========  ===========  ===========
inner corner    64.1%        62.5%        66.6%
corner region   49.7%        63.8%        68.1%
north leg       52.4%        64.1%        68.1%
east leg        50.2%        64.5%        67.6%
==============  ===========  ===========  ===========

The inner corner stays below the legs, at placement and with the tree, repair and spares in place, without a cap of its
own, and the congestion map at global route
lists 8 of its 92 edges over capacity in the 20 um bins around the inner corner, against 45 in the bin between the kernel
store and the gradient banks on the south edge. The placer fills every zone to its target density, so the legs came
up from about half full to the inner corner's level, while the corner grew from 64.1% to 66.6% and stays below them. No
density cap was added, since neither the congestion map nor the worst paths point at the corner.

Not done
~~~~~~~~

The third lever, netlist area, was not needed: every target is met with the 1.5 netlist. The wire length growth against
1.5 was measured but not traced net by net.
