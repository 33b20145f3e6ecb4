Release 1.8 layout: the 1.7 RTL at 833 ps
=========================================

Release 1.8 runs the 1.7 sources unchanged but for the period: ``speed/1_period.patch`` sets clk_core to 833 ps in the
constraints and the design description, the scan ports' functional budgets to half a period (416.5 ps) and the
register crossings' bounds to one period. The flow, its scripts and settings are those of 1.7. We built it in the 1.8
copy (``make speed-cts``, ``make speed-final``, then ``make speed-layout``) from the sources of ``18ba7e9``.

Measure first
-------------

Synthesis at 833 ps gave 40,921 cells (40,021 at 909 ps) and the floorplan a start utilization of 66.4% of the L
(65.80% for 1.7); its estimate put the latest path 10 ps short, from ``u_output.dec_data[0]`` to its port. Global
placement and the placement's repair left these failing endpoints at the slow corner, with ideal clocks and wires
estimated from the placement, before any timing repair (``make speed-classes SPEED_STAGE=3_place``)::

  Classes base/3_place SS: 58 failing endpoints, parasitics placement, clock ideal
  Class kernel store write from registers        4 endpoints, worst  -235.1 ps, total    -338.7 ps
     -235.1  u_adapt.delta[10][1]$_DFFE_PP_/QN -> u_kstore.u_store.u_ram/wd_in[167]   stage before 167.5, stage after -233.2
  Class north equalizer sum                     26 endpoints, worst  -181.9 ps, total   -1224.7 ps
     -181.9  u_eq_north.adjacent[7]$_DFF_P_/QN -> u_eq_north.g_phase[1].u_filter.u_sum.stored[0]$_DFF_P_/D   stage before 204.9, stage after 48.0
  Class other in u_adapt                         3 endpoints, worst   -85.8 ps, total    -115.7 ps
  Class other in u_eq_east                       4 endpoints, worst   -20.9 ps, total     -42.2 ps
  Class east equalizer sum                      15 endpoints, worst   -17.2 ps, total     -85.3 ps
     -17.2  u_eq_east.adjacent[32]$_DFF_P_/QN -> u_eq_east.g_phase[3].u_filter.u_sum.stored[7]$_DFF_P_/D   stage before 64.2, stage after 168.3
  Class other in u_eq_north                      6 endpoints, worst   -13.6 ps, total     -41.1 ps

The stage after a kernel store write is the store's own read to write (-233.2 ps on placement wires, through the
adaptation engine's update); the equalizer sums have 48 to 205 ps on either side. The timing repair after the tree
(the flow's ``repair_timing`` with 10 ps of hold margin, both modes in one pass) closed every class on the estimated
wires: 1,090 hold buffers and 39 resized cells, setup WNS +10.0 ps, and no endpoint failing at the slow corner on the
tree's database (``make speed-classes SPEED_STAGE=4_cts``). Detailed routing and the flow's ECO (2 cells resized, 43
nets rerouted, no DRC fault) ended at -0.3 ps by the ECO's own measure.

The class tables of the placement and of the tree's database called for no lever: every class that failed before
repair was a repair target of the flow, none failed once the repair had run, and the sign-off's timing passed on the
first routed layout (``runs/speed-signoff.rst``). None of the plan's levers was taken: no placement or wire change, no SLVT cell, no logic moved across a stage, no
SRAM gate change and no useful skew.

At the end
----------

The spare stage (``make speed-layout``) placed the 1.3 spare groups again and routed their ties and clock leaves: 744
cells in 31 groups, no start cell moved or resized, 0 DRC faults, flow setup WNS +0.2 ps and hold +7.5 ps after it.
Groups 04 (in the dense adaptation rows, 2.27 um by the spare report's centroid) and 00 (at the south-west corner, 2.18
um) stand more than 2 um from their points, so the stage's move limit is 3 um for 1.8, as for 1.7. Every endpoint under
+40 ps on the routed, extracted layout (``make speed-classes SPEED_STAGE=6_final SPEED_VARIANT=spares
SPEED_CLASS_SLACK=40``, the flow's timer)::

  Classes spares/6_final SS: 316 endpoints under +40.0 ps, parasitics extracted, clock propagated
  Class east equalizer sum                      91 endpoints, worst    +3.5 ps
  Class north equalizer sum                     77 endpoints, worst   +10.1 ps
  Class kernel store read to write              25 endpoints, worst   +11.9 ps
  Class kernel store write from registers       39 endpoints, worst   +15.1 ps
  Class other in u_eq_east                      33 endpoints, worst   +17.8 ps
  Class other in u_adapt                        13 endpoints, worst   +18.7 ps
  Class other in u_capture                      15 endpoints, worst   +21.4 ps
  Class other in u_eq_north                     19 endpoints, worst   +23.3 ps
  Class snapshot SRAM gate enable                3 endpoints, worst   +25.3 ps
  Class other in u_regs                          1 endpoints, worst   +39.8 ps

The sign-off, with its own extraction, puts the east equalizer sum at +13.1 ps (``u_coef_east.quads[139]`` to
``u_eq_east.g_phase[3].u_filter.u_sum.stored[6]``), the class that the plan expected to bind. Against the plan's
expected misses:

======================================================  ===========  ===========  ================================
Class                                                   1.7          Expected     1.8 layout
======================================================  ===========  ===========  ================================
East equalizer sum                                      +14.0 ps     about -62    +3.5 ps flow, +13.1 ps sign-off
Kernel store read to its own write                      +25.7 ps     about -50    +11.9 ps flow, +14.3 ps sign-off
Snapshot bank 0 low half, SRAM gate enable              +50.1 ps     about -26    +25.3 ps (trunk report)
Decision outputs, 500 ps budget (sign-off)              +132.2 ps    about +56    +98.8 ps
Worst regional gate enable (trunk report)               +116.5 ps    about +40    +87.0 ps
======================================================  ===========  ===========  ================================

The kernel store's sign-off figure comes from ``mem/trace.tcl`` on the sign-off's libraries and parasitics, which
reproduced the sign-off's slack within 0.5 ps on 1.6 and 1.7: its worst path now has 9 cells (482.4 ps, 54.7 ps of
them hold buffers) against 12 (537.7 ps, 82.9 ps) in 1.7, and the store's clock arrives 10 ps earlier.

.. image:: speed-signoff.png

*The 1.8 layout: the macros, trunk and regions of 1.7, the notch in purple, the spare groups as squares.*
