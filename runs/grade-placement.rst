Grade: first placement at 909 ps
================================

The 1100 MHz grade was built from synthesis with the release 1.0 flow unchanged, on the grade's sources (the 1.1 copy with
clk_core at 909 ps, ``grade/constraints.patch``). Scan flops, the regional gates, 5% OCV and the 30 ps setup uncertainty
were in from the first step. Commands: ``make grade-place`` and ``make grade-final``, then ``make grade-classes-place`` and
``make grade-classes-final`` (``grade/classes.tcl``), which group the endpoints below a slack by launching and capturing
register bank and give the worst slack of the stage ahead of each class and of the stage behind it.

Run 1: scan_en in the flow's constraints
-----------------------------------------

The first run (the sources of ``6c584eb`` but for the flow constraints' fix below, on top of ``65a791e``) reached the GDS
with every functional endpoint met, but the flow's own timer read setup -391.0 ps (TNS -32.4 ns) in the ECO stage:

::

    -381.9 ps    32 ends  ahead     port  behind   +646.6  port scan_en -> u_regfront.wdata_held
    -381.1 ps    32 ends  ahead     port  behind  +5725.9  port scan_en -> u_regfront.reg_rdata

The flow's constraints leave scan_en free and time it on clk_core. At 1000 ps the clk_reg period was ten core periods, so a
path from scan_en into a clk_reg register had a whole core period. At 909 ps the two periods share no multiple, and the
timer took the closest pair of edges, a few picoseconds apart. Every repair step of the flow tried to mend these paths.
The fix is in the grade's ``flow.sdc``: scan_en also gets a delay on clk_reg, and its clk_core launch into clk_reg
registers (and the reverse) is false, so that these paths are timed on clk_reg alone, as in shift mode where both
clocks are one. Sign-off times each mode from its own constraints and is not touched by this. Functional timing of that
run at the slow corner, extracted: +14.0 ps.

Run 2: classes at placement
---------------------------

With the constraints mended (commit ``6c584eb``), synthesis met 909 ps by its own estimate with 1 ps to spare (40,065
cells, 6,767 registers, 10,165.6 um2, against 38,920 cells and 10,043.0 um2 at 1000 ps). Utilization at the floorplan was
54.6%. After repair and detailed placement, with ideal clocks and placement parasitics at SS:

::

    setup WNS -37.4 ps, TNS -1136.9 ps, hold WNS 18.2 ps, 43971 standard cells, 6518.0 um2

81 endpoints failed, in ten classes. Every class ends at an equalizer's stored sum or stored linear term, the class that
the plan expected from 1.0's worst paths:

============================================================  ===========  ======  ==========  ===========
Class (launch to capture)                                     Worst (ps)   Ends    Ahead (ps)  Behind (ps)
============================================================  ===========  ======  ==========  ===========
``u_coef_north.quads`` to north ``u_sum.stored``              -37.4        12      +381.5      +87.7
``u_eq_east.adjacent`` to east ``u_sum.stored``               -35.6        23      +59.5       +103.2
east ``g_around.around`` to east ``u_sum.stored``             -35.3        8       +99.7       +200.8
``u_eq_north.adjacent`` to north ``u_sum.stored``             -32.1        21      +93.9       +134.6
``u_eq_north.squares`` to north ``u_sum.stored``              -27.1        8       +157.1      +116.7
``u_eq_east.squares`` to east ``u_sum.stored``                -24.2        4       +216.3      +168.5
north ``g_around.around`` to north ``u_sum.stored``           -12.7        2       +99.8       +318.3
``u_coef_east.taps`` to east ``u_linear.stored``              -10.4        1       +284.2      +72.2
``u_eq_east.window`` to east ``u_linear.stored``              -4.1         1       +584.4      +61.9
east ``u_linear.stored`` to east ``u_sum.stored``             -3.2         1       +303.9      +323.4
============================================================  ===========  ======  ==========  ===========

The stage behind every class keeps at least +61.9 ps and the stage ahead at least +59.5 ps, so no class borrows from a
neighbour that has nothing to give. The kernel store read, which the plan also expected, was not under 0 ps at
placement. The sums are carry-save trees of full adders (``FAx1``) behind the squares, the adjacent products and the
coefficient registers. The paths are logic, not wire: the worst routed path below spends 9 of its 14 stages in
full adders.

Run 2: the same classes after the tree and routing
--------------------------------------------------

The flow's own repair then ran as in release 1.0: drive strength and threshold voltage (RVT to LVT) on the failing paths
after placement, after the tree and after global routing. No placement, wire-layer or logic change was made, and no SLVT
cell is used. The trunk and balance scripts are those of 1.0. The balance target follows the latest tap, which came out
11.6 ps later than in 1.0 (tap means 233.2 to 255.0 ps against 241.8 in the last round, 221.8 to 244.4 against 230.2 in
1.0), so every sink moved by about the same amount and no class was met by skew. At the slow corner with extracted parasitics (``make
grade-classes-final CLASS_SLACK=40``), every class is met:

============================================================  ===========  ======  ==========  ===========
Class (launch to capture)                                     Worst (ps)   Ends    Ahead (ps)  Behind (ps)
============================================================  ===========  ======  ==========  ===========
``u_eq_east.adjacent`` to east ``u_sum.stored``               +12.2        9       +115.1      +207.4
``u_eq_north.adjacent`` to north ``u_sum.stored``             +12.7        29      +95.7       +128.0
``u_eq_east.squares`` to east ``u_sum.stored``                +19.1        8       +221.2      +105.6
``u_coef_east.quads`` to east ``u_sum.stored``                +19.4        9       +161.8      +167.4
east ``g_around.around`` to east ``u_sum.stored``             +19.8        8       +80.6       +208.7
kernel store read to kernel store write data                  +20.3        12      +20.3       +20.3
``u_adapt.u_datapath.quad_sample_1`` to ``quad_product_2``    +21.4        3       +233.1      +124.2
``u_adapt.delta`` to kernel store write data                  +23.6        10      +150.5      +20.3
``u_eq_east.window`` to east ``u_linear.stored``              +27.4        4       +516.3      +95.6
``u_eq_north.window`` to north ``u_linear.stored``            +28.5        6       +608.9      +88.7
``u_eq_north.squares`` to north ``u_sum.stored``              +29.3        5       +314.9      +130.1
north ``g_around.around`` to north ``u_sum.stored``           +29.6        5       +84.3       +132.7
``u_coef_east.taps`` to east ``u_linear.stored``              +34.7        2       +195.2      +87.2
``u_coef_north.quads`` to north ``u_sum.stored``              +38.5        1       +405.2      +306.5
============================================================  ===========  ======  ==========  ===========

The repair took the standard cells from 44,178 (1.0) to 45,961 in the final layout, and their LVT share from 23.3% to
35.7%. The kernel store's read and write-data paths now sit near +20 ps. They are macro timing from the typical
view, which no cell choice changes, and they stay an estimate.

Sign-off's own timing of this layout (``make grade-record`` at ``464a358``, SIGNOFF PASS with 29 checks) gave +22.1 ps, on
the east adjacent-product class:

::

    Startpoint: u_eq_east.adjacent[24]$_DFF_P_
    Endpoint: u_eq_east.g_phase[3].u_filter.u_sum.stored[7]$_DFF_P_
      0.2333 ^ u_eq_east.adjacent[24]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
      1.0452   data arrival time
      1.1002 ^ u_eq_east.g_phase[3].u_filter.u_sum.stored[7]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
      1.0674   data required time
      0.0221   slack (MET)

Launch (233.3 ps) and capture (191.2 ps plus the period) hang from sibling leaves of one tap, so the path pays 42 ps of
skew against itself. The plan's order of fixes was not needed past the flow's own sizing, so the placement, wire and
restructuring steps were not tried, and three attempts on a class did not arise.

Run 4: the area goal of synthesis
---------------------------------

The first release run of the grade (``make grade-handoff`` in a clean clone at ``6f0e06b``) signed off (SIGNOFF PASS
under the release bars, 30 checks) but failed one own check, the floorplan check:

::

    utilization of the L: 54.6% at the start, 60.2% placed
    FAIL start utilization of the L is 54.6%, not 54%

The outline is that of 1.0 and the check holds the synthesized netlist to 54 +- 0.5% of it. The netlist at 909 ps was
1.2% larger than 1.0's (10,165.6 against 10,043.0 um2), because synthesis sized the equalizer sums for the shorter period.
Two syntheses that keep the period but recover area where it has slack were tried, both on the same sources, through the
layout (only synthesis differs):

==============================  ============  ==========  ============  ============  =================
Synthesis                       Area (um2)    Start       Placement     Routed, SS    Hold, FF (flow)
                                                          WNS (ps)      (flow, ps)
==============================  ============  ==========  ============  ============  =================
default goal (run 2)            10,165.6      54.6%       -37.4         +12.2         +8.7
``-effort max``                 10,112.3      54.4%       -158.5        +3.2          +7.0
area goal                       10,127.8      54.4%       -14.6         +8.5          +6.3
==============================  ============  ==========  ============  ============  =================

The longer search found a smaller netlist, but it placed the east coefficient registers away from the sums that they
feed (one class at -158.5 ps, ``u_coef_east.quads`` to the east ``u_sum.stored``, 12 ends), and the repair that mended it
left +3.2 ps. The area goal gave the grade's netlist (``tools/grade_synth.patch``): 39,974 cells, met by the synthesis
estimate with 2 ps to spare. At placement only two endpoints fail, by 14.6 ps, in the north ``g_around.around`` to
``u_sum.stored`` class (stage ahead +78.3 ps, stage behind +226.6 ps). Routed and extracted, the classes under +40 ps are:

============================================================  ===========  ======  ==========  ===========
Class (launch to capture)                                     Worst (ps)   Ends    Ahead (ps)  Behind (ps)
============================================================  ===========  ======  ==========  ===========
``u_eq_east.adjacent`` to east ``u_sum.stored``               +6.8         28      +63.1       +150.3
``u_eq_east.squares`` to east ``u_sum.stored``                +10.3        4       +237.1      +171.2
``u_eq_north.adjacent`` to north ``u_sum.stored``             +13.5        12      +58.4       +143.8
``u_eq_north.squares`` to north ``u_sum.stored``              +19.6        2       +197.0      +231.8
``u_coef_east.quads`` to east ``u_sum.stored``                +21.2        3       +275.5      +217.6
``u_adapt.u_datapath.quad_product_2`` to ``accumulator_3``    +25.9        2       +361.6      +140.1
``u_adapt.u_datapath.quad_sample_1`` to ``quad_product_2``    +26.1        2       +243.9      +129.4
``u_eq_east.window`` to east ``u_linear.stored``              +26.7        3       +556.6      +107.9
============================================================  ===========  ======  ==========  ===========

The balance target came out at 234.6 ps (230.2 ps in 1.0), so the arrivals are within a few picoseconds of 1.0's:
insertion 179.4 to 253.7 ps and skew 74.3 ps in the trunk report. The final layout has 45,084
standard cells, 35.4% of them LVT and none SLVT.

What was not checked
--------------------

* The classes are read at placement and after routing. The clock-tree and global-route stages were judged only by the
  flow's own logs.
* Run 1's layout was not signed off. Its functional figure is the flow's own timer.
