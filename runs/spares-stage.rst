Spares: the spare stage on the 1.2 layout
=========================================

Release 1.3 adds 35 spare groups to the routed layout of release 1.2 (``doc/plan.rst``, Release 1.3). The stage
(``spare/spares.tcl``, ``make grade-spare-final``) reads the 1.2 database that the 1.2 final stage reads, removes the fill,
places each group at its planned point with every 1.2 cell locked, ties the inputs, hangs the spare flops on clock leaves,
routes the tie nets and the leaf nets that gained a pin, fills again and writes the GDS. The figures below come from the
stage at ``b21dc83`` (the same layout, byte for byte, as the record and release runs of ``runs/spares-signoff.rst``).

.. image:: spares-signoff.png

*The 1.3 layout, with each spare group marked by a dark square 2 um wider than its cells: the staggered grid over the L,
with the points that fell on macros, the notch or the placement regions moved to the nearest rows.*

Plan and placement
------------------

``spare/spare_plan.py plan`` on the 1.2 layout:

::

    Grid: pitch 40.0 um along a row, rows 20.0 um apart, stagger 20.0 um, offset (22.0, 10.0) um, best of 200 offsets
    Groups: 35 (35 grid, 0 control block), 840 cells
    Planned coverage: worst 20.00 um at (71.73, 120.28) over 50632 row samples

Every control block lies within 18 um of a planned group, so no block group was added. The group nearest the register
front end (``spare_g14``) takes clk_reg, and those nearest the core register block (``spare_g24``) and the gate enables
(``spare_g16``) take an ungated clk_core leaf. The stage's own lines:

::

    Spare stage before: setup WNS +8.5 ps, hold WNS +6.3 ps, 0 slew, 0 cap, 0 fanout violations
    Spare stage leaf excluded: clknet_leaf_2_clk_tap_kstore_east, earliest clk_core register u_coef_east.shadow_taps\[9\]$_DFFE_PP_ (102.4 ps)
    Spare stage leaf excluded: clknet_leaf_17_clk_tap_adapt_corner, latest clk_core register u_adapt.levels\[117\]$_DFFE_PP_ (251.3 ps)
    Spare stage leaf excluded: clknet_leaf_2_clk_reg, earliest clk_reg register u_regfront.wdata_held\[1\]$_DFFE_PP_ (29.9 ps)
    Spare stage leaf excluded: clknet_leaf_3_clk_reg, latest clk_reg register u_regfront.u_ack_sync.stage1_q$_DFF_P_ (63.1 ps)
    Spare stage leaf excluded: clk_macro_u_kstore_u_store_u_ram_out, clocks an SRAM          (and the six other SRAM nets)
    Spare stage placement: 840 cells, group centres at most 1.5 um from their points, cells at most 4.5 um
    Spare stage route: 34 leaf nets and 70 tie nets routed
    Spare stage after: setup WNS +8.2 ps, hold WNS +6.3 ps, 0 slew, 0 cap, 0 fanout violations
    Spare stage cells: 840 added in 35 groups, 0 start cells moved or resized, 0 removed
    Spare stage route: 0 DRC violations left by the detailed router

The first stage put group 00 into the output register region, from which the detailed placer keeps other cells, and moved
it 10.9 um. The planner now keeps its points out of the two placement regions as well, and the worst centre move is 1.5 um.
The groups between the snapshot banks at the north edge have no register leaf within 20 um (26.1 um for ``spare_g32``), so
the stage's limit on the distance to a leaf's nearest register is 30 um.

The spare report (``make spare-report``) lists each group's cells (24 of 24 in all 35), ties (25 and 21 pins), clock
leaves and open outputs, and the distance from each control block to the nearest spare of each kind:

::

    block          ref x   ref y       nand2        nor2         inv aoi21/oai21        ao22        xor2         buf         dff
    u_regfront      6.67   46.84        6.29        7.37        7.02        7.10        8.10        6.07        6.59        6.37
    u_regs         21.30   54.95       16.28       14.39       15.23       17.09       16.79       16.07       16.15       14.90
    u_input        96.69   94.64       15.69       17.04       16.85       16.33       16.15       16.93       15.23       15.55
    u_kstore       60.78   57.64       12.12       12.45       11.83       13.47       12.04       12.93       14.96       15.55
    u_adapt        41.74   64.40       13.39       13.07       13.37       13.66       14.12       15.28       15.74       14.61
    u_hist        173.96   42.12       12.69       13.01       12.55       13.66       13.04       14.26       12.77       14.55
    u_gates        88.64   56.30       11.69       10.66       13.23       10.50       13.23       11.91       11.88       12.37
    u_resolver     94.63   59.94        8.69        8.37        8.34        8.96        9.75        8.64        8.07        5.32

    Coverage: 50632 row samples, worst 20.42 um from a group centroid at (23.08, 49.27), 0 samples over 22 um
    SPARE REPORT PASS

With group 17 taken out of a copy of the layout (``make spare-report-bad``), the report fails: "coverage: the row point
(159.52, 47.38) is 33.52 um from the nearest group, over 22 um (1020 samples over)".

Rerouted nets
-------------

``spare/rerouted.py`` compares the NETS sections of the 1.2 and 1.3 DEF files:

::

    Rerouted nets: 126 of 50122 start nets, 34 with changed pins, 92 with the same pins; 70 new nets, 0 removed

The 34 nets with changed pins are the clock leaves that gained spare flops (two groups share one leaf). The 92 others kept
their pins and took new wires where the router made room for the spares' pins and the new tie and leaf wires. None of
them is a clock net, and the net of the worst hold path (``scan_in_buffered_0``) is not among them. The 70 new nets are the groups' tie nets. The list is in
``build/grade/src/build/rxeq/spare/rerouted.txt`` of the run.

Margins before and after
------------------------

The flow's timer (``make grade-spare-margins``, each corner in a session of its own, extracted wires) and the trunk report
on the 1.2 and 1.3 layouts:

===========================================  =============================  =============================
Figure                                       1.2                            1.3
===========================================  =============================  =============================
Setup, func, SS (flow timer)                 +6.8 ps                        +5.8 ps
Hold, func, FF (flow timer)                  +6.3 ps at ``scan_in[0]``      +6.3 ps at ``scan_in[0]``
Hold from ``scan_in[7]``, FF                 +9.7 ps                        +9.7 ps
clk_core insertion (trunk report)            179.4 to 253.7 ps              179.4 to 253.8 ps
clk_core skew (trunk report)                 74.3 ps                        74.4 ps
Latest sink of the ungated tree              234.1 ps                       235.3 ps (``spare_g23_dff_1``)
Latest sink of the kernel store region       235.0 ps                       237.6 ps (``spare_g04_dff_0``)
clk_core flops behind a gate                 6,331 of 6,683, 94.7%          6,331 of 6,683, 94.7% (70 spares apart)
===========================================  =============================  =============================

The trunk report lists every spare flop with its leaf and clock arrival at SS. Lines for the groups beside the control
blocks that take a tree of their own, and for the longest stubs:

::

    spare flop (spare_g*)    region     leaf net                                 early (ps)  late (ps)   result
    spare_g04_dff_0          kstore     clknet_leaf_14_clk_tap_kstore_corner          194.0      237.6   met
    spare_g14_dff_0          clk_reg    clknet_leaf_0_clk_reg                          52.5       63.4   met
    spare_g16_dff_0          ungated    clknet_leaf_9_clk_tap_root_corner             191.7      231.6   met
    spare_g23_dff_0          ungated    clknet_leaf_0_clk_tap_root_north              194.9      235.3   met
    spare_g24_dff_0          ungated    clknet_leaf_1_clk_tap_root_north              194.3      234.4   met
    spare_g32_dff_0          capture    clknet_leaf_3_clk_tap_capture_north           201.0      246.8   met

The clk_reg spares of ``spare_g14`` arrive at 63.4 ps, 0.3 ps after the latest clk_reg register of 1.2, whose leaf was
excluded; clk_reg has no skew target, and its port budgets and hold passed at sign-off.

The flow's timer reads setup about 10 ps worse than the sign-off, which gives the figures of ``runs/spares-signoff.rst``.
Two spare flops at the ends of 9 and 11 um stubs became the latest sinks of their regions, within the skew, and the leaves
that set the skew took none.
