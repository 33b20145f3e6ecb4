SRAM clock gates in the tree
============================

Release 1.5 puts a clock gate in each SRAM wrapper, enabled by the macro's chip enable with ``scan_en`` as its test
enable (``power/rtl.patch``). In 1.4 each SRAM clock pin hung on a buffer of its own, driven from the net above the
nearest leaf buffer of its region, and the SRAM pins were the latest sinks of the tree (gradient bank 0 at 253.8 ps, skew
74.4 of 80 ps). The gate adds its delay at that pin, so it has to be driven from a point of the tree earlier by about that
delay. ``power/flow.patch`` takes each SRAM gate's clock pin off its region's net before the tree is built, as the SRAM
pins were, and hangs it afterwards beside its SRAM. Three runs at the tree stage decided how; each rebuilt synthesis,
placement and tree in the 1.5 copy (``make power-cts``, ``make power-grt``).

Gate cell
---------

The first run used the regional gates' cell, ICGx2 in RVT, and hung each gate on the net above the nearest leaf buffer,
moving it one net up towards its tap while its SRAM arrived after the latest register of that leaf. The SRAM pins
arrived at 302 to 315 ps on the first net and still at 244 to 270 ps on the tap nets, where no net was left to try. The
slow corner's table gives the cause: ICGx2 takes 96.6 ps to drive 23 fF at a 20 ps input slew, and the SRAM clock pin
alone is 25 fF. ICGx5 in LVT takes 48.8 ps there, against 62.6 ps for ICGx5 in RVT and 45.2 ps for ICGx4DC in LVT at more
than twice the area. Its enable setup is 46 ps, against 78 ps for ICGx8DC, so the gates instantiate ICGx5 in LVT.

Hang point
----------

With ICGx5 and the same rule, the SRAM pins arrived at 204 to 237 ps, all within their leaves. The trunk report on that
tree (``make power-trunk-report TRUNK_STAGE=4_cts``) missed skew:

::

  all                           169.5      253.7     84.2   insertion met (limit 350 ps), skew MISS (limit 80 ps)
  hist       earliest u_hist.u_hist0.u_ram, latest u_hist.read_lane\[1\]$_DFF_P_

The first histogram bank's nearest leaf was an early one of its tap (its registers arrived at 203 ps against a tap mean
near 237 ps), so the rule lifted its gate onto the tap net and made it the earliest sink of the tree. The tap means are
what the balancing step lines up, so the third run tries each gate on every net from the one above its leaf buffer up to
its tap and keeps the net that brings its SRAM closest to the mean arrival of the registers under the same tap:

::

  Trunk: u_adapt.u_grad1.u_gate on clknet_0_clk_tap_adapt_corner, 2 nets above the leaf buffer that stands 6.6 um from its SRAM; SRAM clock 221.3 ps against  a register mean of 232.2 ps
  Trunk: u_capture.u_snap0.u_gate on clknet_0_clk_tap_capture_north, 2 nets above the leaf buffer that stands 23.6 um from its SRAM; SRAM clock 221.5 ps against  a register mean of 221.7 ps
  Trunk: u_hist.u_hist0.u_gate on clknet_0_clk_tap_hist_east, 1 nets above the leaf buffer that stands 10.4 um from its SRAM; SRAM clock 233.5 ps against  a register mean of 236.9 ps
  Trunk: u_kstore.u_store.u_gate on clknet_0_clk_tap_kstore_corner, 2 nets above the leaf buffer that stands 13.7 um from its SRAM; SRAM clock 222.4 ps against  a register mean of 230.3 ps

The trunk report at global route then met every limit (``make power-trunk-report TRUNK_STAGE=5_1_grt``):

::

  all                           179.7      251.5     71.8   insertion met (limit 350 ps), skew met (limit 80 ps)
  SRAM gate                      region     clock (ps)    SRAM (ps)   setup (ps)    hold (ps)   result
  u_adapt.u_grad0.u_gate         adapt           158.2        218.7        257.0        297.6   met
  u_adapt.u_grad1.u_gate         adapt           157.9        218.2        277.5        306.6   met
  u_capture.u_snap0.u_gate       capture         184.1        244.0        107.1        308.6   met
  u_capture.u_snap1.u_gate       capture         183.9        243.7        112.3        296.9   met
  u_hist.u_hist0.u_gate          hist            176.9        234.5        224.1        249.8   met
  u_hist.u_hist1.u_gate          hist            176.8        234.8        219.1        255.3   met
  u_kstore.u_store.u_gate        kstore          185.5        243.6        174.0        210.0   met

Each gate's enable is timed at the gate's own clock pin, 58 to 60 ps ahead of its SRAM. The worst is the snapshot
banks', +107.1 ps; in 1.4 the same chip enables had +184.5 ps at the SRAM pins, 60 ps later. No SRAM is the latest sink
any more; the latest is a kernel-store register at 251.5 ps.

Timing through the stages
-------------------------

The release run (``make power-handoff`` in a clean clone at ``1597e47``, ``runs/power-signoff.rst``) rebuilt the third
run's flow to a layout byte-identical to the record's. Its stage checks and repair logs give:

===================================  ============  ============  ==============
Stage (flow timer, SS)               Setup WNS     Setup TNS     Hold WNS
===================================  ============  ============  ==============
Global placement, ideal clocks       -17.5 ps      -93.5 ps      +18.4 ps
Detailed placement, ideal clocks     -16.2 ps      -43.8 ps      +18.2 ps
Tree and repair                      +3.0 ps       0             +10.0 ps
Global route and repair              +9.8 ps       0             +10.2 ps
Detailed route (ECO found nothing)   +15.7 ps      0             +9.3 ps
Spare stage                          +15.9 ps      0             +8.5 ps
===================================  ============  ============  ==============

Placement starts 1.6 ps worse than the grade's did (-14.6 ps, ``runs/grade-placement.rst``). The synthesis estimate of
the 1.5 netlist meets 909 ps with 0 ps to spare, against 2 ps for the grade's, and the worst placement paths end at the
equalizer's filter sums, whose RTL 1.5 does not touch. The tree's first repair starts from -268 ps at ``scan_out[2]`` with
propagated clocks and ends at +3.0 ps after its hold pass (1,096 hold buffers). Global routing left 43 gcell edges over
their adjusted capacity by 45 tracks, all with free tracks (85 edges and 86 tracks in the grade), and the detailed
router's last pass found no violation. An earlier version of this table gave -55.4 ps at placement and +8.8 ps after the
tree; neither figure is in the logs of the layout that was signed off, and they are replaced by the release run's.

Power before detailed routing
-----------------------------

The flow's own power report (``make stage-power STAGE_DEF=...``, ``power/stage_power.mk``) runs the bench's workload run
on a stage's netlist, reads its activity and reports the power on placement wires at TT. On the routed 1.4 layout it
gives 42.33 mW against the sign-off's 42.23 mW (``make stage-power-calibrate``: clock +0.07 mW, combinational +0.03 mW,
the SRAM views within 0.01 mW). On the third run's layout:

==========================  =========  =========  =========  =========  ===========  ============
Layout                      Total      Clock      Seq        Comb       SRAM views   Fixed SRAM
==========================  =========  =========  =========  =========  ===========  ============
1.2 global route            42.27 mW   1.794      3.660      4.253      9.468        23.10
1.5 tree                    34.89 mW   1.704      3.662      4.207      2.216        23.10
1.5 global route            34.92 mW   1.704      3.664      4.237      2.216        23.10
==========================  =========  =========  =========  =========  ===========  ============

The SRAM clock pins run at 1.7% (gradient banks), 5.2% (snapshot banks), 19.9% and 8.2% (histogram banks) and 1.6%
(kernel store) of the clk_core edges, against 46.9% and 7.6% in 1.4. Detailed routing of the third run had started
before this report existed, on the estimate from the access shares (``runs/power-breakdown.rst``); the report, run
afterwards on that run's tree and global-route layouts, gave 3.1 mW under the goal, within 0.06 mW of the sign-off's
figure on the routed layout (34.87 mW).

Arrivals of V3
--------------

The review's V3 row asks that the ungated tree, the flops that launch gate enables and the port registers arrive no
later than in 1.4. On the 1.5 layout they arrive 1 to 11 ps later (``make power-margins`` against ``make
stop-arrivals``, ``runs/power-signoff.rst``), though the margins that V3 protects came out wider. ``make
power-tap-arrivals`` and ``make stop-tap-arrivals`` split the arrivals by the tap of the trunk that each flop hangs
under, on the same extracted parasitics as those targets (SS; mean arrival of all flops of the tap, in ps, and the V3
registers under it):

======================  ========  ========  ========  =====================================================
Tap                     1.4       1.5       Run D     V3 registers under it (1.5)
======================  ========  ========  ========  =====================================================
``adapt_corner``        245.2     231.6     230.9     6 launchers
``adapt_north``         238.9     240.4     221.5     6 launchers
``capture_north``       239.3     243.2     218.6     11 launchers
``east_corner``         230.1     232.8     232.6     13 of the 18 ``dec_*`` registers
``east_east``           229.9     227.9     227.5     5 ``dec_*`` registers
``hist_east``           223.8     232.9     232.9     2 launchers
``kstore_corner``       231.3     250.0     226.1     12 launchers
``kstore_east``         226.5     238.8     241.7
``kstore_north``        225.6     242.2     219.0
``north_north``         242.2     243.2     218.9
``root_corner``         228.2     243.2     224.1     227 ungated flops, 22 launchers, 11 ``smp_*`` registers
``root_north``          234.1     229.8     229.3     125 ungated flops, 5 launchers, 39 ``smp_*`` registers
======================  ========  ========  ========  =====================================================

The tree builder balances each tap's tree alone, and the balancing step (``flow/cts_balance.tcl``, from release 1.0)
then puts delay buffers ahead of the early taps until each tap's mean is within about one buffer of the latest tap's.
Its later rounds round the count of buffers to the nearest, so a tap can pass the latest by up to half a buffer, and
more where a buffer gains more than the mean step: on the 1.5 placement the last round left means from 230.3 to 252.6
ps against a target of 237.6 ps, and ``kstore_corner`` and ``root_corner``, which hold 34 launchers, 11 port
registers and 227 ungated flops, came out 15 to 19 ps later than in 1.4. Which taps land late depends on the placement,
not on the SRAM gates.

Run D kept the 1.5 sources but changed that rounding to the count that fits below the latest mean (``int((latest -
mean) / step)`` in the balancing loop), in a scratch clone at ``1597e47`` built with ``make power-layout`` (the patch
was not committed). The last round left means from 220.9 to 243.7 ps against the same target, and on the routed,
extracted layout (``make power-margins``, ``make power-tap-arrivals``, the trunk report):

==========================================  ==============  ==============  ==============
Figure (SS, extracted)                      1.4             1.5             Run D
==========================================  ==============  ==============  ==============
Launchers of the enables, latest and mean   244.7, 234.3    250.9, 242.0    233.4, 224.8
``smp_*`` registers, latest and mean        234.3, 232.8    244.9, 232.7    230.2, 228.0
``dec_*`` registers, latest and mean        231.1, 230.0    232.8, 231.2    232.8, 230.9
Ungated flops, latest and mean              235.1, 229.9    246.1, 238.4    230.3, 225.9
Setup WNS (flow timer)                      +5.8 ps         +15.9 ps        +12.9 ps
FF hold WNS (flow timer)                    +6.3 ps         +8.5 ps         +5.7 ps
Skew, insertion (trunk report)              74.4 ps         71.0 ps         68.6 ps, 175.2 to 243.8 ps
Worst regional, SRAM gate enable setup      +74.7 ps        +87.0, +102.4   +125.2, +152.2
``dec_*``, ``smp_*`` budgets (flow timer)   +97.4, +263.1   +107.5, +280.9  +121.5, +304.5
==========================================  ==============  ==============  ==============

Run D meets V3 for the launchers, the ``smp_*`` registers and the ungated flops, and misses it for the ``dec_*``
registers by 1.7 ps (latest) and 0.9 ps (mean): their tap, ``east_corner``, takes no more buffers in either run, and its
own tree arrives 2.7 ps later than in 1.4 on the new placement. It also moves the thin margins: the worst setup path
(the equalizer's stored sums, whose capture taps came earlier) loses 3.0 ps against 1.5 and FF hold loses 2.8 ps, to
+5.7 ps at a scan input of ``u_resolver.prefix[13]``, 0.6 ps under 1.4's flow-timer figure. V1 forbids spending a thin
margin, and run D still misses V3, so it was not taken; 1.5 keeps the balancing of 1.0 to 1.4. V3 stays open in the
README with these figures. What limits it is that the balancing step aims every tap at the latest tap's mean, not at a
given arrival: holding every V3 register at or before its 1.4 arrival would need a target per tap, and an earlier tap
shortens the setup of paths that it captures.
