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

===================================  ============  ============  ==============
Stage (flow timer, SS)               Setup WNS     Setup TNS     Hold WNS
===================================  ============  ============  ==============
Placement, ideal clocks              -55.4 ps      -1,782 ps     +18.2 ps
Tree and repair                      +8.8 ps       0             repaired
Global route and repair              +9.8 ps       0             +10.2 ps
Detailed route (ECO found nothing)   +15.7 ps      0             +9.3 ps
Spare stage                          +15.9 ps      0             +8.5 ps
===================================  ============  ============  ==============

Placement starts 41 ps worse than the grade's did (-14.6 ps). The synthesis estimate of the 1.5 netlist meets 909 ps
with 0 ps to spare, against 2 ps for the grade's, and the worst placement paths end at the equalizer's filter sums, whose
RTL 1.5 does not touch. Repair after the tree closed them. Global routing left 43 gcell edges over their adjusted
capacity by 45 tracks, all with free tracks (85 edges and 86 tracks in the grade), and the detailed router's last pass
found no violation.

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
