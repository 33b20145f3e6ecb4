Clock trunk plan
================

``clk_core`` enters at the inner corner of the notch, where the lane clock generator sits. The six regional clock gates stand in
the two top rows of the corner region, packed west from the corner and fixed there before the tree is built, so the root net to
them is a few microns long. Each gate's output, and the root itself for the ungated flops, feeds one region.

Trunks
------

A region's sinks are grouped by where they lie (north leg, east leg or corner), and each group gets a trunk from its gate:

* north leg: up the notch's west-facing edge, 2 um inside the row ends, then across to the group's centroid;
* east leg: east along the notch's south-facing edge, then down to the centroid;
* corner: straight to the centroid.

Trunks are chains of ``BUFx12f`` buffers, at least one every 50 um, ending in a tap buffer at the centroid. Groups of fewer than
32 sinks join the largest group of their region, which leaves 12 taps. The trunk nets run on M6 and M7 at minimum width with
double spacing, the widest rule that ASAP7 allows there. The leaf trees are built from the taps. SRAM clock pins are taken off
before the tree and hung afterwards, each behind a buffer of its own, from the nearest leaf net, so that they are balanced with
the registers around them. Delay buffers ahead of the early taps then balance the taps against each other.

Budget
------

The three far corners of the outline lie about 175 um from the root, so the longest trunk has four buffer stages. The 350 ps
insertion limit covers the root net, the gate, the trunk, the tap, the leaf tree and the balancing delay. The gates see the clock
after the root net alone, well inside 140 ps. An enable launches from a flop at full insertion and is captured at a gate near the
root, so its setup window is the period less the difference of the two arrivals. With the measured 253 ps and 31 ps that is about
778 ps, less the gate's setup time and the uncertainty.

Measured
--------

The trunk report of the signoff-closure run (commit 1006f6c; ``make trunk-report`` on the routed database, SS with extracted
parasitics and the specification's port driver at ``clk_core``) gives, per region:

=========  =====  ======  ========  ========  =========
Region     Sinks  SRAMs   Min (ps)  Max (ps)  Skew (ps)
=========  =====  ======  ========  ========  =========
ungated    332    0       178.8     223.8     45.0
north      615    0       194.0     243.8     49.9
kstore     2,660  1       180.4     240.5     60.1
hist       271    2       179.7     232.5     52.8
east       1,338  0       177.0     232.5     55.5
capture    156    2       189.8     247.6     57.9
adapt      1,298  2       179.2     253.0     73.7
all        6,670  7       177.0     253.0     76.0
=========  =====  ======  ========  ========  =========

and per gate, with each enable's slack taken at that gate's own clock pin:

===================  ==================  ==================  =================
Gate                 Clock arrival (ps)  Enable setup (ps)   Enable hold (ps)
===================  ==================  ==================  =================
``u_gate_north``     31.2                +407.5              +346.2
``u_gate_kstore``    31.1                +142.6              +390.9
``u_gate_hist``      30.5                +269.4              +396.4
``u_gate_east``      31.2                +363.9              +365.6
``u_gate_capture``   31.1                +203.8              +455.0
``u_gate_adapt``     30.7                +219.5              +350.5
===================  ==================  ==================  =================

Every figure is within its limit: insertion at most 350 ps, skew at most 80 ps, gate arrival at most 140 ps and both enable
slacks positive. Of the 6,663 clk_core flops, 6,331 (95.0%) sit behind a regional gate, against at least 90%. The mean arrival
over all sinks is 231.0 ps late and 187.5 ps early.

Min is the earliest early arrival and max the latest late one, so the skew includes the derates. Sign-off's path-based skew on
the same layout is 28.1 ps. Skew has the least margin, 4 ps. Its latest sink is the clock pin of gradient bank 0, fed from a
leaf buffer 10.3 um away across the bank's own supply straps, and its earliest an east-leg slicer flop. The taps are balanced
by their mean arrivals, not by their extremes, so this is the figure to watch when the floorplan changes.

Release 1.1 adds one leaf buffer, ``clkbuf_leaf_framing``, on the ungated tree: a sibling of the corner region's leaf
``clkbuf_leaf_4_clk_tap_root_corner`` on the same parent net, clocking the 20 new registers. The trunk report on the ECO layout
gives the same insertion (177.0 to 253.0 ps), skew (76.0 ps) and gate arrivals; the ungated region's latest sink moves from 223.8
to 226.3 ps, the worst enable slack (kernel store gate) from +142.6 to +130.0 ps, and the gated share to 94.7% (6,331 of 6,683)
(``runs/eco-framing.rst``).

Release 1.2
-----------

The 1100 MHz grade builds its tree with the same trunk and balance scripts on its own placement. The balance target follows
the latest tap, and came out at 234.6 ps against 230.2 ps in 1.0, so the trunk's shape, its gates and their arrivals are
those of 1.0 within a few picoseconds. The trunk report of the grade's layout (``make grade-trunk-report``, SS with
extracted parasitics, the layout of the grade-signoff run):

=========  ======  ======  ========  ========  =========
Region     Sinks   SRAMs   Min (ps)  Max (ps)  Skew (ps)
=========  ======  ======  ========  ========  =========
ungated    352     0       186.5     234.1     47.6
north      615     0       195.9     244.0     48.0
kstore     2,660   1       179.4     235.0     55.6
hist       271     2       180.2     230.9     50.7
east       1,338   0       184.3     231.8     47.5
capture    156     2       193.2     251.9     58.7
adapt      1,298   2       195.3     253.7     58.4
all        6,690   7       179.4     253.7     74.3
=========  ======  ======  ========  ========  =========

==========================  ==================  =================  ================
Gate                        Clock arrival (ps)  Enable setup (ps)  Enable hold (ps)
==========================  ==================  =================  ================
``u_gate_north``            31.1                +344.5             +344.3
``u_gate_kstore``           31.0                +139.1             +363.4
``u_gate_hist``             30.4                +182.2             +416.1
``u_gate_east``             31.1                +289.6             +328.0
``u_gate_capture``          31.1                +155.0             +452.4
``u_gate_adapt``            30.7                +74.9              +401.7
==========================  ==================  =================  ================

At 909 ps the enable window shrinks by 91 ps. The worst enable (adaptation gate) keeps +74.9 ps, within the plan's window
of 657 ps less the gate's setup. Skew is 74.3 ps, 1.7 ps less than in 1.0, and its latest sink is again gradient bank 0's
clock pin (253.7 ps). The mean arrival over all sinks is 232.7 ps late and 188.9 ps early (231.0 and 187.5 ps in 1.0), and
6,331 of 6,683 clk_core flops (94.7%) sit behind a regional gate.

Release 1.6
-----------

Release 1.6 builds the 1.5 tree (the trunk, balance and SRAM gate scripts of 1.5) in the smaller L. ``clk_core`` still
enters at the notch's inner corner, now at (82.404, 60.48) um, and the flow takes that corner from the notch's placement
blockage rather than from the die's middle, so the regional gates, the root net and the trunks along the notch's
west-facing and south-facing edges start from the same corner as before. The notch keeps its size, so the die's east
and north edges lie as far from the corner as in 1.0 to 1.5, and its west and south edges 16.4 and 5.4 um nearer. The
1.6 placement gives 14 taps against 12 in 1.5: the adaptation region's sinks in the east leg (65) and the north
region's in the corner (46) now each pass the 32-sink floor and get a tap of their own:

==========  =======  ======  ====================
Region      Group    Sinks   Tap centroid (um)
==========  =======  ======  ====================
adapt       corner   1,060   (59.8, 36.5)
adapt       north    171     (38.3, 72.7)
adapt       east     65      (84.6, 33.7)
capture     north    154     (24.4, 96.5)
east        east     1,191   (108.5, 26.0)
east        corner   147     (77.6, 34.1)
hist        east     269     (159.0, 19.5)
kstore      east     964     (99.9, 38.0)
kstore      corner   603     (18.0, 33.6)
kstore      north    1,092   (31.3, 71.5)
north       north    569     (57.3, 93.5)
north       corner   46      (75.5, 56.9)
root        corner   292     (19.6, 44.0)
root        north    60      (74.3, 93.6)
==========  =======  ======  ====================

The balancing step of 1.6 adds no buffer to a tap that would make the tap's latest sink later than the latest sink of
the unbalanced tree (``runs/area-layout.rst``, runs B and D); on the 1.6 placement it ended with tap means of 239.4 to
260.0 ps against a target of 261.5 ps and the latest sink at 260.6 ps, at the flow's own estimate. Each SRAM gate is
hung as in 1.5, on the net of its tap's tree that brings its SRAM nearest the tap's register mean.

The trunk report of the 1.6 layout (``make area-checks`` in the area-signoff run, SS with extracted parasitics, spare
flops included):

=========  ======  ======  ========  ========  =========
Region     Sinks   SRAMs   Min (ps)  Max (ps)  Skew (ps)
=========  ======  ======  ========  ========  =========
ungated    358     0       204.3     252.0     47.7
north      625     0       200.6     258.3     57.7
kstore     2,670   1       199.1     263.1     64.0
hist       277     2       190.8     249.0     58.2
east       1,352   0       199.5     255.0     55.6
capture    158     2       190.4     247.5     57.1
adapt      1,306   2       199.0     252.2     53.2
all                        190.4     263.1     72.7
=========  ======  ======  ========  ========  =========

==========================  ==================  =================  ================
Gate                        Clock arrival (ps)  Enable setup (ps)  Enable hold (ps)
==========================  ==================  =================  ================
``u_gate_north``            31.3                +346.2             +337.6
``u_gate_kstore``           31.2                +147.7             +389.3
``u_gate_hist``             30.8                +232.3             +407.6
``u_gate_east``             31.3                +262.7             +338.8
``u_gate_capture``          31.2                +160.6             +431.2
``u_gate_adapt``            30.8                +157.2             +380.7
``u_grad0`` SRAM gate       183.4               +259.0             +314.5
``u_grad1`` SRAM gate       183.1               +328.2             +297.5
``u_snap0`` SRAM gate       186.4               +176.2             +289.2
``u_snap1`` SRAM gate       186.5               +172.7             +292.1
``u_hist0`` SRAM gate       175.5               +184.4             +289.2
``u_hist1`` SRAM gate       175.2               +169.3             +306.4
``u_store`` SRAM gate       194.1               +178.3             +228.8
==========================  ==================  =================  ================

Insertion (190.4 to 263.1 ps) and skew (72.7 ps, against 71.0 ps in 1.5) are within 350 and 80 ps, every regional gate's
clock arrives within 140 ps, and every enable meets setup and hold at its own gate's clock pin. The latest sink is a
spare flop on a kernel-store leaf in the east leg, the earliest snapshot bank 1's clock pin. 6,331 of 6,683 functional
clk_core flops (94.7%) sit behind a regional gate, as in 1.5. Skew keeps 7.3 ps of margin, so it stays the figure to
watch when the outline changes again.

Release 1.7
-----------

Release 1.7 builds the 1.6 tree in the same L, with eleven SRAM clock pins, each behind its own gate, against seven.
The trunk, its taps and the balancing step are those of 1.6; the SRAM gate step hangs both gates of a bank from one net,
found nearest the middle of the bank's two clock pins, and keeps them on the net that brings the farther of the two
SRAM clock pins nearest the tap's register mean (``mem/flow.patch``). The 1.7 placement gives 13 taps:

==========  =======  ======  ====================
Region      Group    Sinks   Tap centroid (um)
==========  =======  ======  ====================
adapt       corner   1,092   (56.7, 38.2)
adapt       north    205     (39.5, 65.0)
capture     north    156     (18.1, 67.7)
east        east     1,185   (114.9, 27.6)
east        corner   154     (77.5, 34.5)
hist        east     271     (140.2, 27.0)
kstore      east     1,005   (101.0, 40.7)
kstore      corner   670     (24.6, 35.2)
kstore      north    984     (36.3, 71.4)
north       north    573     (59.7, 96.8)
north       east     42      (89.8, 50.3)
root        north    88      (75.2, 86.9)
root        corner   265     (17.5, 40.7)
==========  =======  ======  ====================

The snapshot banks' gates hang on ``clk_tap_capture_north`` itself, the histogram banks' on the first net below
``clk_tap_hist_east``. The trunk report of the 1.7 layout (``make mem-checks`` on run D of ``runs/mem-layout.rst``, SS
with extracted parasitics, spare flops included):

=========  ======  ======  ========  ========  =========
Region     Sinks   SRAMs   Min (ps)  Max (ps)  Skew (ps)
=========  ======  ======  ========  ========  =========
ungated    367     0       192.1     251.5     59.4
north      625     0       196.5     249.1     52.6
kstore     2,670   1       196.9     252.9     55.9
hist       285     4       198.7     249.6     50.9
east       1,343   0       202.9     256.4     53.5
capture    162     4       189.5     238.1     48.6
adapt      1,309   2       193.4     247.1     53.7
all                        189.5     256.4     66.9
=========  ======  ======  ========  ========  =========

=================================  ==================  =================  ================
Gate                               Clock arrival (ps)  Enable setup (ps)  Enable hold (ps)
=================================  ==================  =================  ================
``u_gate_north``                   31.3                +209.6             +424.1
``u_gate_kstore``                  31.2                +145.5             +393.2
``u_gate_hist``                    30.6                +150.2             +458.9
``u_gate_east``                    31.3                +175.5             +394.9
``u_gate_capture``                 31.3                +116.5             +431.0
``u_gate_adapt``                   30.9                +159.0             +394.2
``u_grad0`` SRAM gate              175.7               +176.0             +331.2
``u_grad1`` SRAM gate              175.5               +133.4             +286.2
``u_snap0`` low half SRAM gate     169.7               +50.1              +312.3
``u_snap0`` high half SRAM gate    169.7               +63.4              +303.4
``u_snap1`` low half SRAM gate     168.1               +72.8              +289.1
``u_snap1`` high half SRAM gate    168.3               +75.5              +289.2
``u_hist0`` low half SRAM gate     182.9               +141.7             +293.8
``u_hist0`` high half SRAM gate    182.1               +151.8             +279.9
``u_hist1`` low half SRAM gate     182.4               +150.7             +249.8
``u_hist1`` high half SRAM gate    182.9               +152.5             +255.8
``u_store`` SRAM gate              187.4               +133.0             +268.3
=================================  ==================  =================  ================

=====================  ===============================  ==================  ==================  =====================
Bank                   Common net                       Low half (ps)       High half (ps)      Skew below it (ps)
=====================  ===============================  ==================  ==================  =====================
``u_capture.u_snap0``  ``clk_tap_capture_north``        235.9               237.5               15.1
``u_capture.u_snap1``  ``clk_tap_capture_north``        234.7               234.9               13.3
``u_hist.u_hist0``     ``clknet_0_clk_tap_hist_east``   245.4               244.2               10.2
``u_hist.u_hist1``     ``clknet_0_clk_tap_hist_east``   244.6               245.0               9.6
=====================  ===============================  ==================  ==================  =====================

Insertion (189.5 to 256.4 ps) and skew (66.9 ps, against 72.7 ps in 1.6) are within 350 and 80 ps with all eleven SRAM
clock pins, every regional gate's clock arrives within 140 ps, and every enable meets setup and hold at its own gate's
clock pin. The snapshot halves' gates have the least enable setup margin (+50.1 ps, against +169.3 ps for the worst
SRAM gate of 1.6): their enable is now the bank's chip enable ANDed with the address bit, from the capture unit and the
adaptation engine's snapshot reads, and the gates stand at the snapshot channel, 31 um from the tap's nearest leaf for
bank 0. The capture gate's enable, an OR of more terms since its wake follows activity, keeps +116.5 ps. Partner skew
below each bank's common net is 9.6 to 15.1 ps, with the late and early derates. 6,337 of 6,690 functional clk_core
flops (94.7%) sit behind a regional gate.

Release 1.8 trunk
-----------------

Insertion, skew and gate arrival targets do not depend on the period, so release 1.8 keeps the trunk, taps, regional
gates and SRAM gates of 1.7 and their scripts; the tree and its balancing are built again on the 833 ps placement. Each
gate enable's window shrinks by 76 ps. The trunk report of the 1.8 layout (``make speed-checks``, SS with extracted
parasitics, spare flops included):

=========  ======  ======  ========  ========  =========
Region     Sinks   SRAMs   Min (ps)  Max (ps)  Skew (ps)
=========  ======  ======  ========  ========  =========
ungated    363     0       189.7     239.2     49.5
north      623     0       184.4     245.7     61.3
kstore     2,674   1       185.8     245.6     59.8
hist       287     4       193.6     242.5     48.9
east       1,345   0       180.6     234.1     53.4
capture    160     4       188.1     237.0     48.9
adapt      1,309   2       188.7     244.6     55.9
all                        180.6     245.7     65.1
=========  ======  ======  ========  ========  =========

=================================  ==================  =================  ================
Gate                               Clock arrival (ps)  Enable setup (ps)  Enable hold (ps)
=================================  ==================  =================  ================
``u_gate_north``                   31.6                +180.0             +389.8
``u_gate_kstore``                  31.5                +92.3              +377.3
``u_gate_hist``                    30.9                +137.8             +431.2
``u_gate_east``                    31.6                +124.5             +385.2
``u_gate_capture``                 31.5                +140.7             +403.2
``u_gate_adapt``                   31.1                +87.0              +386.2
``u_grad0`` SRAM gate              173.0               +119.1             +345.7
``u_grad1`` SRAM gate              172.6               +168.5             +310.8
``u_snap0`` low half SRAM gate     167.3               +25.3              +272.5
``u_snap0`` high half SRAM gate    167.3               +29.4              +270.9
``u_snap1`` low half SRAM gate     165.6               +72.3              +271.9
``u_snap1`` high half SRAM gate    165.7               +35.7              +301.7
``u_hist0`` low half SRAM gate     179.1               +121.6             +316.0
``u_hist0`` high half SRAM gate    178.5               +110.5             +311.2
``u_hist1`` low half SRAM gate     178.4               +137.2             +283.9
``u_hist1`` high half SRAM gate    178.7               +116.6             +273.5
``u_store`` SRAM gate              170.2               +148.6             +230.7
=================================  ==================  =================  ================

=====================  ===============================  ==================  ==================  =====================
Bank                   Common net                       Low half (ps)       High half (ps)      Skew below it (ps)
=====================  ===============================  ==================  ==================  =====================
``u_capture.u_snap0``  ``clk_tap_capture_north``        231.9               233.1               14.1
``u_capture.u_snap1``  ``clk_tap_capture_north``        230.2               229.9               12.5
``u_hist.u_hist0``     ``clknet_0_clk_tap_hist_east``   239.2               238.9               8.5
``u_hist.u_hist1``     ``clknet_0_clk_tap_hist_east``   238.8               238.6               8.5
=====================  ===============================  ==================  ==================  =====================

Insertion (180.6 to 245.7 ps) and skew (65.1 ps) are within 350 and 80 ps with all eleven SRAM clock pins, and every
regional gate's clock arrives within 140 ps. Every enable meets setup and hold at its own gate's clock pin; the
snapshot halves' gates keep the least setup margin (+25.3 ps), as in 1.7, and the adaptation gate the least of the
regional gates (+87.0 ps). No gate was hung later and no sink was skewed on purpose, so the 14.9 ps left under the skew
target (no sink after 260.6 ps) is unspent. 6,337 of 6,690 functional clk_core flops (94.7%) sit behind a regional gate.
